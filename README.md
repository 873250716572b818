# Peach-XIP

Peach-XIP is the compressed execute-in-place flash cache of a display
microcontroller. Four AXI4 read ports with 128-bit data (CPU instruction, CPU
data, 2D engine, display controller) read a 64 MB flash window through a
32 KB, four-way cache of 32-byte lines, split into two banks by line half
behind a 4x2 crossbar. Lines are stored in flash as Huffman-coded records,
and a miss is expanded by four decode lanes into six fill buffers, with the
requested beat forwarded as soon as its two quarters are decoded. The block
is one flat level, `peach_xip`, in ASAP7 at 1.0 GHz, with 17 SRAM macros.
The specification is [doc/specification.rst](doc/specification.rst) and the
port and register description [doc/interface.rst](doc/interface.rst).

![Routed layout](doc/figures/routed.png)

The picture is the routed layout of run B2, drawn by `make picture-routed`
from `build/peach_xip/6_final.def` and scaled to 900 pixels. The macro row
lies on the south edge, bank 0 west and bank 1 east, with the symbol tables
and the offset cache in the middle, and the logic under the north-edge pins.
The power straps on M8 and M9 cross the whole die.

## Status

The design is **not signed off**. It has been taken to a routed layout and a
GDS, and the whole sign-off has run once on it (run B1): 25 checks passed,
and rtl, drc, routing and record failed. The rtl failure came from a netlist
older than the RTL. On the rebuilt layout of run B2 a whole sign-off, stopped
before drc, routing and electrical reported, passed every check that had
reported, rtl, equiv, gatesim, lvs, power, ir, slack and clocks among them. What is still open stands in
[signoff/pending](signoff/pending), one row each: 158 DRC markers of the M6
width rule at the grid's via stacks, three M4 spacing markers at macro pins,
five pins over the slew limit, the clock plan's insertion delay and skew, and
the first recorded figures. Every RTL unit, the bench, the model and the
Murphi models are in place, and the bench passes all twelve runs.

The RTL is frozen at commit e4e1306, with a die of 338.85 x 135.54 um
(45,928 um2) from 6,961 um2 of synthesised cells and 15,800 um2 of macros at
52% starting utilisation ([runs/r1-rtl-freeze.rst](runs/r1-rtl-freeze.rst)).

## Targets and results

The table gives each target of the specification against its measured
figure, from the run named (records in [runs/](runs/runs.rst)). Runs B1 and
B2 come from commits 9a5d908 and e4e1306 with the flow of commit a1888da.
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup slack +102 ps (func), hold +4.8 ps (FF), extracted | B2 |
| Setup and hold, every mode and corner | no negative slack | slack check passes, func and shift at SS, TT, FF | B1, B2 |
| Hit latency, AR handshake to first R beat | at most 6 cycles | 5 cycles | F1, B1 |
| Peak fill expansion | at least 1.3 bytes per cycle | 3.70 bytes per cycle | F1, B1 |
| Cells | about 48,000 (ceiling 96,000) | 42,262 synthesised, 64,374 routed with hold buffers | B1, B2 |
| SLVT share of cells | at most 32% | 2.2% | B2 |
| Outline | 5:2, long side north | die 338.85 x 135.54 um | B1 |
| Starting utilisation | 52% | 51.9% (routed 58%) | P1, B2 |
| Port budgets (400, 500 and 4,500 ps) | as specified | sdc and slack checks pass | B1 |
| Port registers at the mean clock arrival | within 30 ps | 20.9 ps (sign-off), 31.9 ps at SS (own check) | B1, B2 |
| Pins | north-edge order, M5 and M7 | floorplan check passes | P1 |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | B1 |
| Static IR drop | at most 3% per rail | 1.09% (7.6 mV), estimate | B1 |
| Scan | 8 chains, full scan | 8 chains of 1,566 or 1,567 flops; shift simulation passes | P1 |
| DRC and LVS | no error beyond a stock block's | LVS passes; 158 M6 width markers, 3 router markers | B1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, items in signoff/pending | B1 |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference
model's tests, the bench with coverage and mutants through the sign-off
command, the flow through placement with equivalence, the early sign-off and
the floorplan check, the scan shift simulation and the four-state reset
check, each own check also on a planted fault. It took 13 minutes on 15 cores.
`make signoff` builds the routed layout and the GDS and runs the whole
sign-off. `make model` runs the Murphi models of the miss path (Debian
package rumur), outside CI.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD for pictures,
KLayout, Verilator and Python 3 with pytest. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the kit macros and the clock gate cell |
| tb/ | self-checking testbench |
| model/ | Python reference model and its tests |
| tests/ | generated test cases, scan and reset check harnesses |
| proto/ | Murphi models of the miss path |
| constraints/ | SDC by mode |
| flow/ | floorplan, pins, grid, scan, placement, clock tree, routing and finish scripts and settings |
| tools/ | tool commands, synthesis script and equivalence job |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, review table |
| runs/ | run table and run records |
