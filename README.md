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

The picture is the routed layout of the frozen design (runs C6 and V4),
drawn by `make picture-routed` with the supply nets and the wiring above M2
left out, and scaled to 900 pixels. The macro row lies on the south edge:
bank 0's data macros and tag copy in the west, bank 1's in the east, and the
offset cache and the symbol tables in the middle, stacked in pairs. The
hatched channels between facing macro pins stay free of cells, the dark
rows over the two tag copies are the sparse rows kept for the ECO, and the
logic fills the rows under the north-edge pins.

## Status

**Release 1.1 is commit d983431, with one listed miss.** The release run
V4, one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that
commit, gave **SIGNOFF PASS** for both designs: the frozen design
`peach_xip` (27 checks passed) and the ECO `peach_xip_eco`
(29 checks passed). Its figures are recorded in
[runs/signoff.csv](runs/signoff.csv) and
[runs/v4-release.rst](runs/v4-release.rst). On both designs the project's
floorplan, cells and SLVT share, four-state reset and scan shift checks
pass, and the hand-off views build and pass their check.

One target is not met, and it stands in [signoff/pending](signoff/pending)
with its figures and cause: the clock plan. The project's clock check reads
315.2 ps of insertion and 46.7 ps of skew at SS on the frozen design,
against 300 ps and 30 ps (best 304.6 ps and 39.6 ps in run C3), after three
tree builds that tried different settings
([runs/c-closure.rst](runs/c-closure.rst), Section 6). The ECO keeps that
tree and reads 320.0 ps and 49.4 ps. Neither design is therefore signed off
against the clock plan, although the sign-off command's clocks check passes
on both.

Release 1.1 carries the one RTL change after the freeze. A ring frame that
starts in the first ring cycle after `ring_rst_n` rises was dropped on the
frozen RTL of release 1.0, where the interface description says that it is
taken. The ring node's input register now runs on through a ring reset
after its first edge, the registered ring reset run tests the case, and the
frozen design was built again from that RTL in run C6
([runs/c6-ring-release.rst](runs/c6-ring-release.rst)).

The ECO is built from the frozen database by the scripted stage
`flow/eco.tcl`, which compares the two netlists' cones, sweeps the old ones,
and places and routes the new ones with every frozen cell locked
([runs/e1-eco.rst](runs/e1-eco.rst) and
[runs/c6-ring-release.rst](runs/c6-ring-release.rst)). Its new clock gate
takes its clock through a buffer of its own, its delay cells on the routed
wires are chosen again after each round, and paths from the inputs keep the
hold that the hand-off models need without the port driver.

### Release notes

Release 1.1 (commit d983431):

- `peach_xip`: a ring frame in the first ring cycle after a ring reset is
  taken, as the interface description says. Layout run C6, built again bit
  for bit by the release run V4.
- `peach_xip_eco`: rebuilt on C6 (run E12). The new clock gate no longer
  slows the frozen tree net that feeds it, and the fast timing models need
  no more hold at the inputs than an ideal edge gives.
- Open: the clock plan's insertion and skew, as above.

Release 1.0 (commit d34aa36): the frozen design of the RTL freeze and the
range invalidation ECO (two ring-programmed address ranges, hit latency of
5 cycles), with hand-off views for both, and two listed misses, the clock
plan and the ring frame in the first cycle after a ring reset (run V2,
[runs/v2-release.rst](runs/v2-release.rst)).

## Targets and results

The table gives each target of the specification against the measured
figures of both designs in the release run V4 (commit d983431), from the
runs named in [runs/](runs/runs.rst). Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | peach_xip (V4) | peach_xip_eco (V4) |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +97.0 ps, hold +9.3 ps (FF) | setup +62.0 ps, hold +4.1 ps (FF) |
| Hit latency, AR handshake to first R beat | at most 6 cycles | 5 cycles | 5 cycles |
| Peak fill expansion | at least 1.3 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle |
| Cells | 42,351 synthesised (the estimate was 48,000) | 51,144 routed, 2,643 of them hold cells | 53,635 routed |
| SLVT share of cells | at most 32% | 2.9% | 3.3% |
| Outline | 5:2, long side north, 45,900 to 45,930 um2 | 338.85 x 135.54 um, 45,928 um2 | unchanged |
| Starting utilisation | 52% | 51.9% (routed 56.3%) | unchanged (routed 57.0%) |
| Port budgets (400, 500 and 4,500 ps) | as specified | sdc and slack checks pass | sdc and slack checks pass |
| Port registers at the mean clock arrival | within 30 ps | 25.8 ps (own check, FF) | 25.4 ps (own check, FF) |
| Clock plan, insertion and skew at SS | 300 ps, 30 ps | 315.2 ps, 46.7 ps (missed) | 320.0 ps, 49.4 ps (missed) |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | routed on M2 to M7 |
| Static IR drop | at most 3% per rail | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate |
| Scan | 8 chains, full scan | 8 chains of 1,566 or 1,567 flops | 8 chains of 1,595 or 1,596 flops |
| DRC and LVS | no error beyond a stock block's | both pass | both pass |
| ECO size | at most 6,400 cells added, 13,300 nets rerouted | n/a | 5,634 cells added, 13,208 nets rerouted |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Own checks | all pass | clock check fails, the rest pass | clock check fails, the rest pass |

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
