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

![Placed layout](doc/figures/placed.png)

The picture is the placed layout of run P1, drawn by `make picture` from
`build/peach_xip/3_place.def` and scaled to 900 pixels. The macro row lies
on the south edge, bank 0 west and bank 1 east, with the symbol tables and
the offset cache in the middle, and the logic under the north-edge pins.

## Status

The design is **not signed off**. It has been synthesised, placed and
checked up to placement. The clock tree, routing, GDS and the whole sign-off
run are the next work, and every target that needs them is still open.

## Targets and results

The table gives each target of the specification against its measured
figure, from the run named (records in [runs/](runs/runs.rst)). The figures
come from commit 21f85c8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | placed setup WNS +137.5 ps (func), +479.1 ps (shift), ideal clocks | P1 |
| Hit latency, AR handshake to first R beat | at most 6 cycles | 5 cycles | F1 |
| Peak fill expansion | at least 1.3 bytes per cycle | 3.70 bytes per cycle | F1 |
| Cells | about 48,000 (ceiling 96,000) | 42,279 synthesised, 46,560 placed | T1, P1 |
| SLVT share of cells | at most 32% | 0.8% placed | P1 |
| Outline | 5:2, long side north | die 338.85 x 135.54 um | P1 |
| Starting utilisation | 52% | 51.9% | P1 |
| Port budgets (400, 500 and 4,500 ps) | as specified | set at the mean clock arrival; early sign-off passes sdc | P1 |
| Pins | north-edge order, M5 and M7 | floorplan check passes | P1 |
| Scan | 8 chains, full scan | 8 chains of 1,566 or 1,567 flops; shift simulation passes | P1 |
| Signal layers | M1 to M7 | not yet routed | open |
| Static IR drop | at most 3% per rail | not yet measured | open |
| Sign-off | SIGNOFF PASS | not yet run on a routed layout | open |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference
model's tests, the bench with coverage and mutants through the sign-off
command, the flow through placement with equivalence, the early sign-off and
the floorplan check, the scan shift simulation and the four-state reset
check, each own check also on a planted fault. It takes about 20 minutes on
15 cores. `make model` runs the Murphi models of the miss path (Debian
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
| flow/ | floorplan, pins, grid, scan and placement scripts and settings |
| tools/ | tool commands, synthesis script and equivalence job |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, review table |
| runs/ | run table and run records |
