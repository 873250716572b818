# Peach-XIP

Peach-XIP is the compressed execute-in-place flash cache of a display
microcontroller. Four AXI4 read ports with 128-bit data (CPU instruction, CPU
data, 2D engine, display controller) read a 64 MB flash window through a
32 KB, four-way cache of 32-byte lines, split into two banks by line half
behind a 4x2 crossbar. Lines are stored in flash as Huffman-coded records,
and a miss is expanded by four decode lanes into six fill buffers, with the
requested beat forwarded as soon as its two quarters are decoded. The block
is one flat level, `peach_xip`, in ASAP7 at 1.0 GHz, with 17 SRAM macros.
A late change, range invalidation for over-the-air updates, is built as an
ECO of the signed-off layout, `peach_xip_eco`. The specification is
[doc/specification.rst](doc/specification.rst), the port and register
description [doc/interface.rst](doc/interface.rst), and the notes for chip
integration [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/figures/routed.png)

The picture is the routed layout of the frozen design (run C5), drawn by
`make picture-routed` with the supply nets and the wiring above M2 left out,
and scaled to 900 pixels. The macro row lies on the south edge: bank 0's
data macros and tag copy in the west, bank 1's in the east, and the offset
cache and the symbol tables in the middle. The hatched channels between
facing macro pins stay free of cells, the two dark gaps beside the tag
copies are the sparse rows kept for the ECO, and the logic fills the rows
under the north-edge pins.

## Status

The frozen design `peach_xip` has passed its whole sign-off: run C5 of
commit 9b9c4aa's scripts ended in **SIGNOFF PASS** (28 checks passed, none
failed), and its figures are recorded in [runs/signoff.csv](runs/signoff.csv).
Of the project's own checks, the floorplan, cells and SLVT share, four-state
reset and scan shift checks pass on it, and the clock check fails: the
clock plan's 300 ps of insertion and 30 ps of skew are missed at SS (311.7 ps
and 46.6 ps in C5; best 304.6 ps and 39.6 ps in C3), after three tree builds
that tried different settings ([runs/c-closure.rst](runs/c-closure.rst),
Section 6). The design is therefore **not signed off by the project's own
checks**, and the miss stands in [signoff/pending](signoff/pending) with its
figures and cause. One more listed miss is a bench run: a ring frame that
starts in the first ring cycle after `ring_rst_n` rises is dropped, where the
interface description says it is taken (`test=ring_release`, outside the
registered runs).

The ECO `peach_xip_eco` (range invalidation) is built from C5's database by
the scripted stage `flow/eco.tcl`: 5,884 cells added, 3,179 removed, setup
+17.7 ps and hold +6.1 ps on its own extraction, no router marker
([runs/e1-eco.rst](runs/e1-eco.rst)). Its bench passes all twelve registered
runs with 20 of 20 control mutants caught. Its whole sign-off runs in the
release run.

## Targets and results

The table gives each target of the specification against the measured
figure of the frozen design (run C5) and of the ECO (run E1), from the runs
named in [runs/](runs/runs.rst). Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | peach_xip (C5) | peach_xip_eco (E1) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +95.1 ps, hold +5.4 ps (FF), sign-off | setup +17.7 ps, hold +6.1 ps (FF), flow's extraction |
| Hit latency, AR handshake to first R beat | at most 6 cycles | 5 cycles | 5 cycles |
| Peak fill expansion | at least 1.3 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle |
| Cells | measured 42,194 synthesised (estimate was 48,000) | 51,535 routed, 2,862 hold cells | 54,240 routed |
| SLVT share of cells | at most 32% | 2.8% | not measured |
| Outline | 5:2, long side north, 45,900 to 45,930 um2 | 338.85 x 135.54 um, 45,928 um2 | unchanged |
| Starting utilisation | 52% | 51.9% (routed 56.4%) | unchanged |
| Port budgets (400, 500 and 4,500 ps) | as specified | sdc and slack checks pass | not yet run |
| Port registers at the mean clock arrival | within 30 ps | 20.9 ps (own check), 20.7 ps (sign-off) | not yet run |
| Clock plan: insertion and skew | 300 ps, 30 ps | 311.7 ps, 46.6 ps at SS (missed) | clock tree frozen |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | routed on M2 to M7 |
| Static IR drop | at most 3% per rail | 1.81% VDD, 1.32% VSS, estimate | not yet run |
| Scan | 8 chains, full scan | 8 chains of 1,566 or 1,567 flops | 8 chains of 1,595 flops |
| DRC and LVS | no error beyond a stock block's | both pass | not yet run |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | release run |

## Release 1.0

Release 1.0 is made by one `make signoff` from a clean checkout, which
builds both designs and runs both sign-offs and the own checks. Its record
is written when that run ends.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference
model's tests, the bench with coverage and mutants through the sign-off
command, the ECO's bench on its patched copies, the flow through placement
with equivalence, the early sign-off and the floorplan check, the scan shift
simulation and the four-state reset check, each own check also on a planted
fault. `make signoff` builds the frozen design from synthesis to GDS, runs
its whole sign-off and the project's own checks (floorplan, clocks, cells
and SLVT share, four-state reset, scan shift), then builds the ECO from the
frozen layout and runs its sign-off and own checks. `make handoff` writes the
views for chip integration of both designs. `make model` runs the Murphi
models of the miss path (Debian package rumur), outside CI.

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD for pictures,
KLayout, Verilator, GNU patch and Python 3 with pytest. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL of the frozen design, one module per file |
| eco/ | the ECO's RTL and bench changes as patches, and its design file |
| sim/ | simulation models of the kit macros and the clock gate cell |
| tb/ | self-checking testbench and its bound checkers |
| model/ | Python reference model and its tests |
| tests/ | generated test cases, scan and reset check harnesses |
| proto/ | Murphi models of the miss path |
| constraints/ | SDC by mode |
| flow/ | floorplan, pins, grid, scan, placement, clock tree, routing, repair, finish, ECO and hand-off scripts and settings |
| tools/ | tool commands, synthesis script, router hook and equivalence job |
| scripts/ | the project's own checks and the ECO's cone comparison |
| signoff/ | sign-off configurations of both designs, locked limits, open items |
| doc/ | specification, interface, integration notes, review table, macro placement |
| runs/ | run table, run records and recorded sign-off figures |
