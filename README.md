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

The picture is the routed layout of the frozen design (runs C9, V5 and V6),
drawn by `make picture-routed` at 1,200 pixels with the supply nets and the
wiring above M2 left out. The macro row lies on the south edge: bank 0's
data macros and tag copy in the west, bank 1's in the east, and the offset
cache and the symbol tables in the middle, stacked in pairs. The hatched
channels between facing macro pins are kept for the macros' pin wiring
(the placer keeps out of them, while repair buffers and pin drivers stand
in them: 1,174 cells on C9), the dark rows over
the two tag copies are the sparse rows kept for the ECO, and the logic
fills the rows under the north-edge pins.

## Status

**Main is on its way to release 1.4, which is not made yet.** Since release
1.3 the frozen design holds spare cells, placed after the clock tree on
free sites, so that its placement and tree are those of C9. The current
plan (run C12) has 754 spares and 87 ties, 1.64% of the frozen cells:
`signoff run signoff/peach_xip.toml` gives **SIGNOFF PASS** (29 checks,
setup +60.6 ps, hold +8.0 ps), and the clock plan is met with 287.3 ps of
insertion and 26.2 ps of skew at SS. C12 replaces C9 as the frozen design
because a change found after the masks are made can then use the spares in
the metal layers. The range invalidation ECO built on C12 (run E19) gives
**SIGNOFF PASS** (31 checks; 2,965 cells added, 367 removed, 5,798 nets
rerouted, setup +50.1 ps, hold +4.1 ps), keeps its cells out of the channels
between facing macro pins and leaves every spare free
([runs/c10-spare-cells.rst](runs/c10-spare-cells.rst),
[runs/e16-eco-patch.rst](runs/e16-eco-patch.rst), Section 7).

The display priority change (`peach_xip_metal`, CONTROL[2]) is specified
(Peach-XIP Interface, Section 10; specification, Section 13), its RTL and
bench are patches over the ECO's in `metal/`, and `make metal-bench` passes
all 16 items. The patch is now made at five kept modules that stand on
frozen nets, and the metal route holds every net that the change does not
need. Its metal-only layout on E19 (run ML8) takes 118 spares for 114
cells and 4 flops, reroutes 234 nets (the sign-off's count, under the goal
of 250), changes only M1 to M7 and their vias, keeps every clock net's
wires and meets hold, but its sign-off **misses setup at SS by
466.5 ps** (553 endpoints, and by 32.5 ps at TT) and slew on 49 pins. The change sits on the block's tightest loop, from
the ports through the grant and back, which has 45 to 100 ps to spare at
the request nets, and its terms and holding stage add five spare levels
there. Two attempts through the frozen design are kept on branches and
not on main: stronger spares at the requests (branch `spare-plan-only`,
-315.8 ps, but that ECO missed the clock plan's skew by 1.0 ps), and
250 ps designed into the request paths with those spares (branch
`spare-margin`, -68.7 ps, but that frozen design's setup fell 26 ps below
release 1.3's recorded figure). The metal design is therefore not signed
off: its failing checks stand in [signoff/pending](signoff/pending), and
release 1.4 waits for it ([runs/c10-spare-cells.rst](runs/c10-spare-cells.rst),
Sections 6 and 7). These figures are from runs made by hand outside `make
signoff`, which builds and signs off all three designs; with those rows
the metal design's sign-off ends SIGNOFF OPEN, which is no sign-off.
`make handoff` writes and checks the views of all three designs.

![Metal-only change](doc/figures/metal_eco.png)

The picture shows ML8 over E19, drawn by `make metal-picture`: the 118
spares that the change takes, by function, the wires of the 234 rerouted
nets in blue, and the 22 frozen pins that moved to the change's nets as
crosses. The ring node and configuration sync lie in the west, the
crossbar and the ports' requests in the middle of the strip.

![Spare cells](doc/figures/spare_cells.png)

The picture shows C12's spare cells by kind over the layout, drawn by
`make spare-picture`: clusters on a 28 x 14 um grid over the logic rows,
twice as dense over the crossbar and bank requests, the ring node and
configuration sync and the ports' accept registers, none in the channels
(dashed green) or the rows held beside the tag copies (dashed purple).

**Release 1.3 is commit d0710a9, with no listed miss.** The release run
V6, one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that
commit, gave **SIGNOFF PASS** for both designs: the frozen design
`peach_xip` (28 checks passed) and the ECO `peach_xip_eco`
(30 checks passed). Its figures are recorded in
[runs/signoff.csv](runs/signoff.csv) and
[runs/v6-release.rst](runs/v6-release.rst). On both designs every own
check passes: floorplan, clock plan, cells and SLVT share, four-state
reset and scan shift, and the hand-off views build and pass their check.
[signoff/pending](signoff/pending) is empty.

Release 1.3 changes the ECO alone. The frozen design is that of release
1.2, built again bit for bit (run C9), and the RTL, the ECO's RTL patch and
the bench are unchanged. The ECO is now a patch of the signed-off layout's
netlist: it adds 2,967 cells, removes 365 and reroutes 5,741 nets (run
E17), where release 1.2 rebuilt every changed cone (5,369 cells added,
2,909 removed, 12,792 nets rerouted). The core clock tree of release 1.2
meets the clock plan (300 ps of insertion and 30 ps of skew at SS, TT and
FF) on both designs: 284.8 ps and 29.0 ps at SS on the frozen design, and
287.2 ps and 29.5 ps on the ECO
([runs/c9-clock-tree.rst](runs/c9-clock-tree.rst)).

![Clock tree](doc/figures/clock_tree.png)

The picture shows the routed core clock tree of run C9, drawn by
`make clock-picture` from the tree's cells and their drivers: the root
beside the west pin and the trunk (red), the builder's distribution
(orange, yellow and olive), the clock gates and their copies (dark blue)
with their leaves (light blue), the builder's lower buffers and the leaves
of free registers (grey) and the memories' clock buffers on the top edge of
the macro row (purple). Wires
are drawn from each cell to its driver, horizontal first.

The ECO is built from the frozen database as a patch of its routed
netlist (`scripts/eco_patch.py`, applied by the scripted stage
`flow/eco.tcl`). The patch keeps the frozen gates of every changed cone,
finds the nets where the function changes, adds new logic there and moves
the pins behind them, and proves every changed endpoint against the
resynthesised netlist before the layout changes. The new cells are placed
and routed with every frozen cell locked, and the frozen tree's clock nets
keep their wires when the ECO adds a pin to them
([runs/e16-eco-patch.rst](runs/e16-eco-patch.rst),
[runs/e1-eco.rst](runs/e1-eco.rst) for the cone rebuild of earlier
releases).

![ECO patch](doc/figures/eco_patch.png)

The picture shows the ECO of run E17 over the frozen layout, drawn by
`scripts/eco_picture.py`: patch cells in blue, the added registers in green,
clock buffers in red, scan-enable buffers in orange, repair and hold cells
in cyan and magenta, and removed frozen cells as crosses, with the two
regions held for the ECO outlined.

### Release notes

Release 1.4 is not made: it waits for the metal design's sign-off. Main
holds these changes since release 1.3.

- `peach_xip`: spare cells, 754 and 87 ties on C12's plan, placed after the
  clock tree on free sites (runs C10 and C12), with their own checks
  (`make check-spares`, `make spare-picture`).
- `peach_xip_eco`: built again on C12 (run E19) with the channels between
  facing macro pins kept free, the new clock gate's output net of clock
  use, and every spare left free; the ECO's picture names each kind.
- `peach_xip_metal`: the display priority change (CONTROL[2]), specified,
  with RTL and bench patches, a patch made at kept modules and proved on
  the spares, a metal-only route that holds every other net, its picture
  (`make metal-picture`) and its hand-off views. Its setup at SS and slew
  are not met (run ML8, [signoff/pending](signoff/pending)).

Release 1.3 (commit d0710a9):

- `peach_xip_eco`: the ECO is a patch of the routed netlist (run E17,
  built again bit for bit by the release run V6,
  [runs/e16-eco-patch.rst](runs/e16-eco-patch.rst)). It adds 2,967 cells and
  removes 365, against 5,369 and 2,909 in release 1.2, and reroutes 5,741
  nets, against 12,792. Every changed endpoint is proved against the
  resynthesised netlist before the layout changes, and the proof is seen to
  fail on a planted fault (`make eco-patch-fault`, review table DR-25).
  The goals of the ECO's sign-off are now 3,700 cells and 7,000 nets, set
  from the patch's estimate before its first layout run (specification,
  Section 12.6).
- `peach_xip`: unchanged, built again bit for bit (run C9). The tree
  builder's unused centre-fed mode was taken out of the flow.
- The ECO's added cells are split by cause and module
  (`scripts/eco_breakdown.py`), drawn over the frozen layout
  (`scripts/eco_picture.py`), and its frozen clock sinks that moved are
  counted (`scripts/clock_shift.py`).

Release 1.2 (commit 9f07028):

- `peach_xip`: the core clock tree meets the clock plan at SS, TT and FF
  (run C9, built again bit for bit by the release run V5). Clock gates are
  copied by column (386 gates for 161), hold cells fell from 2,096 to
  1,723, and the worst setup slack at SS went from +97.0 ps to
  +73.9 ps in the sign-off (hold at FF +7.6 ps).
- `peach_xip_eco`: rebuilt on C9 (run E15), within the clock plan too.
- The ECO's rerouted-net count is split into its own nets and the
  router's neighbours by `scripts/eco_rerouted.py` (review table, DR-24).

Release 1.1 (commit d983431): a ring frame in the first ring cycle after a
ring reset is taken, as the interface description says (layout run C6,
ECO run E12, release run V4, [runs/v4-release.rst](runs/v4-release.rst)),
with the clock plan listed as missed.

Release 1.0 (commit d34aa36): the frozen design of the RTL freeze and the
range invalidation ECO (two ring-programmed address ranges, hit latency of
5 cycles), with hand-off views for both, and two listed misses, the clock
plan and the ring frame in the first cycle after a ring reset (run V2,
[runs/v2-release.rst](runs/v2-release.rst)).

## Targets and results

The table gives each target of the specification against the measured
figures of both designs in the release run V6 (commit d0710a9), and of the
three designs as they stand now: the frozen design C12 (commit 376d807),
the ECO E19 built on it (commit ff2fb90, built again equal from the commit
of ML8) and the metal-only change ML8 on E19 (commit 5d77e5e), each run by hand
outside `make signoff`, from the runs named in [runs/](runs/runs.rst). Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | peach_xip (V6) | peach_xip_eco (V6) | peach_xip (C12) | peach_xip_eco (E19) | peach_xip_metal (ML8) |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +73.9 ps, hold +7.6 ps (FF) | setup +50.0 ps, hold +3.3 ps (FF) | setup +60.6 ps, hold +8.0 ps (FF) | setup +50.1 ps, hold +4.1 ps (FF) | **setup -466.5 ps**, hold +3.5 ps (FF) |
| Hit latency, AR handshake to first R beat | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles (bench) |
| Peak fill expansion | at least 1.3 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle (bench) |
| Cells | 42,351 synthesised (the estimate was 48,000) | 51,219 routed, 1,723 of them delay cells | 53,821 routed | 52,249 placed, 841 of them spares and ties | 54,847 placed | 54,847 placed, none added |
| SLVT share of cells | at most 32% | 3.9% | 4.2% | 3.8% | 4.2% | 4.2% |
| Outline | 5:2, long side north, 45,900 to 45,930 um2 | 338.85 x 135.54 um, 45,928 um2 | unchanged | unchanged | unchanged | unchanged |
| Starting utilisation | 52% | 51.9% (routed 56.4%) | unchanged (routed 57.1%) | unchanged | unchanged | unchanged |
| Port budgets (400, 500 and 4,500 ps) | as specified | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | sdc check passes, slack fails |
| Port registers at the mean clock arrival | within 30 ps | 14.4 ps (own check, SS) | 14.3 ps (own check, SS) | 13.7 ps (own check, SS) | 13.9 ps (own check, SS) | 14.2 ps (own check, SS) |
| Clock plan, insertion and skew at SS | 300 ps, 30 ps | 284.8 ps, 29.0 ps | 287.2 ps, 29.5 ps | 287.3 ps, 26.2 ps | 288.9 ps, 27.1 ps | 292.9 ps, 28.0 ps |
| Clock plan, skew at TT and FF | 30 ps | 27.8 ps, 28.0 ps | 28.2 ps, 28.3 ps | 24.7 ps, 26.1 ps | 25.1 ps, 26.4 ps | 24.7 ps, 26.0 ps |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7 | routed on M2 to M7 | routing check passes | routing check passes | routing check passes |
| Static IR drop | at most 3% per rail | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate | 1.44%, estimate | 1.44%, estimate | ir check passes, estimate |
| Scan | 8 chains, full scan | 8 chains of 1,566 or 1,567 flops | 8 chains of 1,595 or 1,596 flops | 8 chains of 1,572 or 1,573 flops | 8 chains of 1,601 or 1,602 flops | 8 chains of 1,601 or 1,602 flops |
| DRC and LVS | no error beyond a stock block's | both pass | both pass | both pass | both pass | both pass |
| ECO size | at most 3,700 cells added and 7,000 nets rerouted, from the patch's estimate (specification 12.6) | n/a | 2,967 cells added, 5,741 nets rerouted | n/a | 2,965 cells added, 5,798 nets rerouted | n/a |
| Metal change size | no cell added, moved or resized; at most 250 nets rerouted, from the change's estimate | n/a | n/a | n/a | n/a | no cell changed, 234 nets rerouted, 118 spares used |
| Spare cells | 1% to 2% of the frozen cells, every one free on the ECO | none | none | 754 and 87 ties, 1.64% | 754 of 754 free | 636 of 754 free |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (29) | SIGNOFF PASS (31) | **SIGNOFF OPEN**: 27 checks pass (goals with 234 nets among them); slack, electrical (slew on 49 pins) and record stand in the pending list |
| Own checks | all pass | all pass | all pass | all pass | all pass, the floorplan check with its channel item | all pass, with 118 spares in use |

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
KLayout, Verilator, GNU patch, Python 3 with pytest and NumPy, and the Z3
solver for the ECO's patch. The synthesis,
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
| scripts/ | the project's own checks, the ECO's patch and its measurements |
| signoff/ | sign-off configurations of both designs, locked limits, open items |
| doc/ | specification, interface, integration notes, review table, macro placement |
| runs/ | run table, run records and recorded sign-off figures |
