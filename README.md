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
ECO of the signed-off layout, `peach_xip_eco`, and a second one, display
priority for the display controller's port (CONTROL[2]), is built on the
ECO in the metal layers alone, on spare cells of the frozen layout,
`peach_xip_metal`. A fix found after release 1.4, the symbol read answer
held through a core reset and taken whole by the ring, is built as an ECO
on each of release 1.4's layouts. The specification is
[doc/specification.rst](doc/specification.rst), the port and register
description [doc/interface.rst](doc/interface.rst), and the notes for chip
integration [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/figures/routed.png)

The picture is the routed layout of the frozen design (run F3, C18 with
the symbol read change), drawn by `make picture-routed` at 1,200 pixels with the supply nets and the
wiring above M2 left out. The macro row lies on the south edge: bank 0's
data macros and tag copy in the west, bank 1's in the east, and the offset
cache and the symbol tables in the middle, stacked in pairs. The hatched
channels between facing macro pins are kept for the macros' pin wiring
(the placer keeps out of them, while repair buffers and pin drivers stand
in them: 1,132 cells on C18), the dark rows over
the two tag copies are the sparse rows kept for the ECO, and the logic
fills the rows under the north-edge pins.

## Status

**Release 1.6 is commit 2418e5e, with no listed miss.** It keeps release
1.5's RTL, constraints and layouts and adds bench cases: `test=corners`
(a configuration write during a fill's tail, a tag with bit 12 set, a
failing line read again in every fill buffer) and the display priority
case with four ports at bank 1, which answer surviving mutants of a second
mutant draw and of the metal design's default draw
([runs/s1-mutant-draws.rst](runs/s1-mutant-draws.rst)). The release run
V10, one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that
commit, gave **SIGNOFF PASS** for all three designs (30, 30 and 29 checks,
the lock check included), every own check passed, and every layout came
out equal by `cmp` to V9's, so the figures below hold
([runs/v10-release.rst](runs/v10-release.rst)). The metal design's
mutants are now 30 of 30.

**Release 1.5 is commit 738dcd9, with no listed miss.** It carries the symbol
read change: a core reset could clear a symbol read's answer and its
acknowledge at one edge while the eight answer bits crossed to the ring one
by one, so the ring could send a cleared symbol in the 0x84 response
(review table, DR-39). The answer now stays through a core reset and the
ring takes it as one word under the synchronised acknowledge (specification,
Sections 1.3, 6.2 and 15). The change is built as an ECO on each of release
1.4's signed-off layouts, which `make release-base` builds again from their
commit, so the clock tree, the spares and the range ECO's patch stay as they
were signed off. The release run V9, one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of that commit, gave **SIGNOFF PASS** for all three
designs (30, 30 and 29 checks, the lock check included), and every own check
passed on each; the run before it, V8 on commit 8ea76ac, gave the same
layouts ([runs/v8-release.rst](runs/v8-release.rst), figures in
[runs/signoff.csv](runs/signoff.csv)).

- `peach_xip`, run F3: release 1.4's C18 with the change, 27 cells added
  and 45 removed, the 16 answer synchronisers among them. **SIGNOFF PASS**
  (30 checks): setup +61.4 ps at SS, hold +7.5 ps at FF; clock plan 288.9 ps
  and 28.7 ps at SS.
- `peach_xip_eco`, run E30: release 1.4's E26 with the change, 3,145 cells
  added and 421 removed from C18, 5,978 nets rerouted (goals 3,700 and
  7,000). **SIGNOFF PASS** (30 checks): setup +58.1 ps, hold +5.3 ps; clock plan
  293.8 ps and 28.8 ps at SS.
- `peach_xip_metal`, run ML18: the display priority change in metal alone
  on E30, 79 spares (one of them a buffer for a net over the slew limit),
  181 nets rerouted (goal 250). **SIGNOFF PASS** (29 checks): setup
  +17.3 ps at SS, hold +5.2 ps at FF; clock plan 293.9 ps and 28.9 ps at
  SS.

A new layout of the changed RTL (run C19) missed the clock plan (40.9 ps of
skew at SS after three attempts), and the display priority patch did not fit
the spares of a range ECO built on it; a range ECO built again on C18 from
the changed RTL left the metal design 43.6 ps short at SS
([runs/f1-symbol-read.rst](runs/f1-symbol-read.rst)). The frozen design's
flow from the clock tree to GDS (`flow/cts.tcl` to `flow/finish.tcl`) is
therefore not run by `make signoff`: it built release 1.4's layout at
commit f424f67, from which `make release-base` builds it, and CI runs the
flow through placement on the current RTL. `make handoff` writes and checks
the views of the three designs (integration notes, Section 10).
[signoff/pending](signoff/pending) is empty.

![Metal-only change](doc/figures/metal_eco.png)

The picture shows ML18 over E30, drawn by `make metal-picture`: the 78
spares of the change's map, by function, the wires of the 181 rerouted
nets in blue, and the 23 frozen pins that moved to the change's nets as
crosses. The ring node and configuration sync lie in the west, the
crossbar and the ports' requests in the middle of the strip.

![Spare cells](doc/figures/spare_cells.png)

The picture shows the spare cells of F3 (those of C18) by kind over the
layout, drawn by `make spare-picture`: clusters on a 28 x 14 um grid over the logic rows,
twice as dense over the crossbar and bank requests, the ring node and
configuration sync and the ports' accept registers, one more cluster at
the ports' lookup requests, none in the channels (dashed green) or the
rows held beside the tag copies (dashed purple).

**Release 1.4 is commit f424f67.** The release run
V7, one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that
commit, gave **SIGNOFF PASS** for all three designs (28, 30 and 29 checks,
the lock check included), every own check passed on each, and each layout
came out bit for bit equal to its run below
([runs/v7-release.rst](runs/v7-release.rst), figures in
[runs/signoff.csv](runs/signoff.csv)). The frozen
design `peach_xip` holds spare cells for changes after the masks are
made, the range invalidation ECO `peach_xip_eco` is built on it with
every spare free, and the display priority change `peach_xip_metal`
(CONTROL[2]) is built on the ECO in the metal layers alone, on those
spares.

- `peach_xip`, run C18: 732 spares and 88 ties (1.60% of the frozen
  cells), placed after the clock tree on free sites, their mix from the
  measured patches and one cluster at the ports' lookup requests; the
  repairs keep the request paths 250 ps inside the period, for the metal
  change (251.5 ps held). **SIGNOFF PASS** (29 checks, setup +61.4 ps at
  SS, hold +8.2 ps at FF); clock plan 289.0 ps and 28.7 ps at SS. C18
  replaces C9 as the frozen design because a change found after the
  masks are made can then use the spares in the metal layers.
- `peach_xip_eco`, run E26: the ECO as a patch of C18's routed netlist,
  with its cells kept out of the channels between facing macro pins, the
  new clock gate's net of clock use, every spare free, and a trim of the
  clock tree's early tail on the routed wires (7 load cells), because the
  ECO's wires coupled onto the frozen trunk and moved the skew at SS to
  30.8 ps (run E25). **SIGNOFF PASS** (30 checks in V7): setup +58.2 ps, hold
  +5.3 ps, 3,125 cells added, 376 removed, 5,858 nets rerouted (goals
  3,700 and 7,000); clock plan 293.7 ps and 28.9 ps at SS.
- `peach_xip_metal`, run ML12: the display priority change in metal alone
  on E26: 82 spares for 78 cells and 4 flops, 192 nets rerouted (goal
  250), only M1 to M7 and V1 to V6 changed, every clock net's wires kept.
  **SIGNOFF PASS** (29 checks in V7): setup **+3.2 ps** at SS, hold
  +5.3 ps at FF; clock plan 293.6 ps
  and 28.9 ps at SS. Three earlier attempts missed setup at SS by 68.7 to 466.5 ps;
  the fourth meets it with a two-gate form of the request logic, the
  request spares in one cluster and an offered OA221x2 kind, on top of the
  margin designed into the frozen design
  ([runs/c10-spare-cells.rst](runs/c10-spare-cells.rst), Section 6).

The metal design's setup margin at SS is thin (+3.2 ps), and the frozen
tree leaves the ECO 1.3 ps of the clock plan's skew at SS, so that the
ECO needs its clock trim; both are listed as weaknesses in the run record
(Section 7), as is the hand-off sessions' reading of ML12's worst path,
-24.7 ps on the flow's own extraction (integration notes, Section 10).
`make handoff` writes and checks the views of all three designs, and
did so in V7.
[signoff/pending](signoff/pending) is empty.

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

Release 1.6 (commit 2418e5e, release run V10,
[runs/v10-release.rst](runs/v10-release.rst)):

- Bench: `test=corners` in the extra bench of the three designs, and the
  display priority case with four ports at bank 1 in the metal design's
  bench. The second mutant draw (`--seed 2`) on the frozen design's RTL
  goes from 26 to 28 of 30 and from 16 to 17 of 20 with all benches, and
  the metal design's default draw from 29 to 30 of 30. Five survivors of
  the second draw are left, with the evidence that they change no output
  ([runs/s1-mutant-draws.rst](runs/s1-mutant-draws.rst), Section 2).
- Documents: STATUS[1] reads 0 for 4 ring cycles between the reload's last
  register and its reload done (Interface, Section 5.2).
- Layouts, RTL and constraints as in release 1.5.

Release 1.5 (commit 738dcd9, release run V9,
[runs/v8-release.rst](runs/v8-release.rst)):

- The symbol read answer (`response_payload_symbol`) is out of the core
  reset, and the ring takes it as one word under the synchronised
  acknowledge, bounded to 500 ps and declared as a qualified crossing; a
  bench run with a bound checker (`test=symbol_reset`) fails on release
  1.4's RTL and passes now.
- The three designs are ECOs on release 1.4's layouts (`make
  release-base`, `make fix`, `make eco`, `make metal`), the ECO stage takes
  out removed registers and balances the chains for them, and the metal
  route gives a net over the slew limit a spare buffer.
- Documents: the reload time after a core reset (1.0 to 1.4 us, and 1.3
  to 1.8 us in the ECO and metal designs), the ring read response and
  when a read stops being outstanding, STATUS[0] and STATUS[1], return
  slots, the phase of the two clocks in scan shift (within 4 ns) and the
  macro row as built.

Release 1.4 (commit f424f67, release run V7,
[runs/v7-release.rst](runs/v7-release.rst)):

- `peach_xip`: spare cells, 732 and 88 ties (run C18), placed after the
  clock tree on free sites, their mix from the measured patches, with the
  request cells of the display priority change once more as stronger
  spares in one cluster at the ports' lookup requests and an offered
  OA221x2 kind; the repairs keep the request paths 250 ps inside the
  period. Own checks for the spares (`make check-spares`,
  `make spare-picture`).
- `peach_xip_eco`: built again on C18 (run E26) with the channels between
  facing macro pins kept free, the new clock gate's output net of clock
  use, every spare left free, and a trim of the clock tree's early tail on
  the routed wires (load cells), which keeps the clock plan's skew at SS
  (28.9 ps) where the ECO's wiring had moved it to 30.8 ps; the ECO's
  picture names each kind.
- `peach_xip_metal`: the display priority change (CONTROL[2]), specified
  (Peach-XIP Interface, Section 10), with RTL and bench patches over the
  ECO's, a patch in the two-gate request form made at kept modules and
  proved on the spares, a metal-only route that holds every other net and
  every clock wire, its picture (`make metal-picture`) and its hand-off
  views (run ML12).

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
figures of the three designs of release 1.5, from the release run V9
(commit 738dcd9, [runs/v8-release.rst](runs/v8-release.rst)), which
release 1.6's run V10 (commit 2418e5e) gave again with equal layouts: the frozen
design F3 (release 1.4's C18 with the symbol read change), the ECO E30
(release 1.4's E26 with the change) and the metal-only change ML18 on E30.
The columns of release 1.4 (run V7, commit f424f67: C18, E26 and ML12)
stay for comparison. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Limit | peach_xip (F3) | peach_xip_eco (E30) | peach_xip_metal (ML18) | peach_xip (C18) | peach_xip_eco (E26) | peach_xip_metal (ML12) |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | setup +61.4 ps, hold +7.5 ps (FF) | setup +58.1 ps, hold +5.3 ps (FF) | setup +17.3 ps, hold +5.2 ps (FF) | setup +61.4 ps, hold +8.2 ps (FF) | setup +58.2 ps, hold +5.3 ps (FF) | setup +3.2 ps, hold +5.3 ps (FF) |
| Hit latency, AR handshake to first R beat | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| Peak fill expansion | at least 1.3 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle | 3.70 bytes per cycle |
| Cells | 42,351 synthesised (the estimate was 48,000) | 51,978 routed, 820 of them spares and ties | 54,720 routed | 54,720 routed, none added | 51,996 routed, 820 of them spares and ties | 54,745 routed | 54,745 routed, none added |
| SLVT share of cells | at most 32% | 5.1% | 6.1% | 6.1% | 5.1% | 6.1% | 6.1% |
| Outline | 5:2, long side north, 45,900 to 45,930 um2 | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged |
| Starting utilisation | 52% | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged |
| Port budgets (400, 500 and 4,500 ps) | as specified | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass | sdc and slack checks pass |
| Port registers at the mean clock arrival | within 30 ps | 15.8 ps (own check, SS) | 16.7 ps (own check, SS) | 16.7 ps (own check, SS) | 15.8 ps (own check, SS) | 16.7 ps (own check, SS) | 16.9 ps (own check, SS) |
| Clock plan, insertion and skew at SS | 300 ps, 30 ps | 288.9 ps, 28.7 ps | 293.8 ps, 28.8 ps | 293.9 ps, 28.9 ps | 289.0 ps, 28.7 ps | 293.7 ps, 28.9 ps | 293.6 ps, 28.9 ps |
| Clock plan, skew at TT and FF | 30 ps | 25.2 ps, 25.6 ps | 25.4 ps, 26.4 ps | 25.5 ps, 26.2 ps | 25.2 ps, 25.7 ps | 25.5 ps, 26.3 ps | 25.5 ps, 26.2 ps |
| Signal layers | M1 to M7, M8 and M9 for power | routing check passes | routing check passes | routing check passes, M1 to M7 changed | routing check passes | routing check passes | routing check passes, M1 to M7 changed |
| Static IR drop | at most 3% per rail | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate | 1.44% VDD, 1.32% VSS, estimate |
| Scan | 8 chains, full scan | 8 chains of 1,571 or 1,572 flops | 8 chains of 1,600 or 1,601 flops | 8 chains of 1,600 or 1,601 flops | 8 chains of 1,573 or 1,574 flops | 8 chains of 1,602 or 1,603 flops | 8 chains of 1,602 or 1,603 flops |
| DRC and LVS | no error beyond a stock block's | both pass | both pass | both pass | both pass | both pass | both pass |
| ECO size | at most 3,700 cells added and 7,000 nets rerouted, from the patch's estimate (specification 12.6) | 27 cells added, 45 removed, 164 nets rerouted (the symbol read change on C18) | 3,145 cells added, 421 removed, 5,978 nets rerouted from C18 | n/a | n/a | 3,125 cells added, 5,858 nets rerouted | n/a |
| Metal change size | no cell added, moved or resized; at most 250 nets rerouted, from the change's estimate | n/a | n/a | no cell changed, 181 nets rerouted, 79 spares used | n/a | n/a | no cell changed, 192 nets rerouted, 82 spares used |
| Spare cells | 1% to 2% of the frozen cells, every one free on the ECO | 732 and 88 ties, 1.60% (C18's) | 732 of 732 free | 653 of 732 free | 732 and 88 ties, 1.60% | 732 of 732 free | 650 of 732 free |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (30 in V8, V9 and V10) | SIGNOFF PASS (30 in V8, V9 and V10) | SIGNOFF PASS (29 in V8, V9 and V10) | SIGNOFF PASS (28 in V7) | SIGNOFF PASS (30 in V7) | SIGNOFF PASS (29 in V7) |
| Own checks | all pass | all pass | all pass, the clock check with one trim load | all pass, one spare buffer for slew | all pass | all pass, the clock check with the trim | all pass, with 82 spares in use |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference
model's tests, the bench with coverage and mutants through the sign-off
command, the ECO's and the metal change's benches on their patched copies,
the flow through placement
with equivalence, the early sign-off and the floorplan check, the scan shift
simulation and the four-state reset check, each own check also on a planted
fault. `make signoff` builds release 1.4's frozen layout and its ECO again
from commit f424f67 (`make release-base`, with that tree's own Makefile),
builds the symbol read change as an ECO on the frozen layout and runs its
whole sign-off and the project's own checks (floorplan, clocks, cells and
SLVT share, spares, four-state reset, scan shift), then builds the change
on release 1.4's ECO with the range patches and runs its sign-off and own
checks, then builds the metal-only change from that layout and runs its
sign-off and own checks. It needs the clone's history for that commit. `make handoff` writes the views for chip integration of all three
designs. `make model` runs the Murphi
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
| metal/ | the metal-only change's RTL and bench changes as patches over the ECO's, and its design file |
| sim/ | simulation models of the kit macros and the clock gate cell |
| tb/ | self-checking testbench and its bound checkers |
| model/ | Python reference model and its tests |
| tests/ | generated test cases, scan and reset check harnesses |
| proto/ | Murphi models of the miss path |
| constraints/ | SDC by mode |
| flow/ | floorplan, pins, grid, scan, placement, clock tree, routing, repair, finish, ECO and hand-off scripts and settings |
| tools/ | tool commands, synthesis script, router hook and equivalence job |
| scripts/ | the project's own checks, the ECO's patch and its measurements |
| signoff/ | sign-off configurations of the three designs, locked limits, open items |
| doc/ | specification, interface, integration notes, review table, macro placement |
| runs/ | run table, run records and recorded sign-off figures |
