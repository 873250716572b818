==================================================
C10 onwards: spare cells and the metal-only change
==================================================

1 Spare cells in the frozen layout (C10)
========================================

C10 is C9 with 683 spare cells and 87 cluster ties (specification, Section
14). The spares are placed at the end of the clock tree stage, on free
sites, after the tree and its repair stand. Three earlier trials placed
them sooner, and each moved the clock plan, which C9 meets with about 1 ps
to spare at SS:

- C10a put them after the first global placement, fixed while the placer
  spread the rest. The placement changed throughout, and at route the core
  clock reached 320.0 ps at SS with 47.1 ps of skew (lane 1's symbol table
  and the offset cache's owner registers late, lane 0's early).
- C10b put them on free sites of the finished placement, with their flops
  on the clock ports through the tree builder. The placement was C9's, but
  the builder took the spares for obstructions and the spare flops for
  sinks, and the tree came out unlike C9's (an extra level above the miss
  unit's buffer 1 gates): 38.6 ps of skew at SS, 32.2 ps at TT.
- C10c held the spare flops off the tree and the spares unfixed while the
  builder ran. Its tree was still not C9's (180 buffers against 177, a
  latency of 238 to 261 ps against 226 to 252 ps before routing), since
  the input buffer of ``scan_en`` and the legalisation around the spares
  differed.

In C10 the placement and the tree builder's input are C9's bit for bit,
and the spares are added after repair. Each spare flop hangs on the nearest
leaf of its clock and joins the chains beside its nearest flop. The C10
final DEF was built twice, the second time from commit 4142542 with the
plan's header changed only, and the two are equal by ``cmp``.

The figures are given in the following table. C9's are from its sign-off
record (runs/signoff.csv) and, for the clock plan, from
``scripts/check_clocks.py`` on its routed arrivals rebuilt this session.

======================================= =============== ===============
Figure                                  C9              C10
======================================= =============== ===============
sign-off                                PASS (V6)       PASS, 29 checks
setup, SS (sign-off)                    +73.9 ps        +72.4 ps
hold, FF (sign-off)                     +7.6 ps         +7.7 ps
power                                   93.65 mW        93.70 mW
IR drop                                 1.44%           1.44%
core_clk insertion, SS                  284.8 ps        286.0 ps
core_clk skew, SS, TT, FF               29.0, 27.8,     26.3, 25.1,
                                        28.0 ps         26.6 ps
registers on core_clk                   12,101          12,125
scan chains                             8 x 1,566-1,567 8 x 1,571-1,572
spares (and ties)                       none            683 (87)
======================================= =============== ===============

The own checks on C10's final layout: the floorplan check passes its 16
items, with 12,574 of 12,574 scan flops on the chains; the scan shift
simulation passes through the 8 chains; ``make check-spares`` passes, with
every spare free and every kind within its reach target, and fails on the
planted input moved to another tie. The reach of each kind on C10 is given
in the following table (sum of x and y distances between cell origins, in
um, over the 48,062 logic cells outside the keep-outs, and for ring flops
from the ring node's registers).

==================== ============= ======== ======= =======
Cell                 Clock         Spares   Reach   95%
==================== ============= ======== ======= =======
AND2x2               -             40       63.0    27.9
AND3x1               -             19       76.8    39.9
AO21x1               -             19       78.5    43.9
AO32x1               -             98       55.7    17.4
AO332x1              -             20       80.2    35.3
BUFx2                -             43       90.4    36.8
HB1xp67              -             28       91.9    39.3
HB3xp67              -             14       123.7   65.8
INVx1                -             151      55.8    17.4
NAND2x1              -             15       80.6    47.9
NOR2x1               -             15       88.3    41.1
OA211x2              -             14       92.8    57.6
OA332x1              -             70       56.9    24.0
OR2x2                -             38       69.8    24.8
OR3x1                -             30       78.6    45.1
OR4x1                -             14       92.2    50.8
SDFHx1               core_clk      24       91.1    36.2
SDFHx1               ring_clk      16       10.2    9.2
TIEHIx1              -             15       87.9    43.3
==================== ============= ======== ======= =======

``doc/figures/spare_cells.png`` (``make spare-picture``) shows the spares
by kind over C10.

``make handoff`` in the worktree of E18's sign-off (commit bde9a8e) wrote
and checked the views of C10 and E18 (23 of 23 items each). The hold of
the hand-off timing models at FF is +1.9 ps in both modes on C10 (C9:
+3.7 ps in shift) and +4.5 ps in function and +2.9 ps in shift on E18. The
models leave out the port drivers, which delay an input by about 10 ps at
FF.

2 The range invalidation ECO on C10 (E18)
=========================================

E18 is the ECO stage of E17 run on C10, with two fixes at their cause. The
new cells that land in a channel between facing macro pins, or in its
mouth, are legalised again with the channels as hard blockages (34 cells
after the first legalisation, 67 after repair, none after the routed hold
cells), and the new clock gate's output net has clock use. The patch is the
same as on C9 (2,331 cells, 268 points), and it keeps every spare out. Its
figures are given beside E17's in the ECO's run record (e16-eco-patch.rst,
Section 6).

3 The display priority change on spares
=======================================

The patch of the display priority change was looked for on the ECO's
routed netlists by the ECO's patch stage. Four trials were made before any
metal-only layout, with the figures of the following table. MT is the
prefix of these trials, because M1 names the protocol models.

===== ===================== ========================= ========= =========================
Trial Layout                Patch built from          Cells     Outcome
===== ===================== ========================= ========= =========================
MT1   E17 on C9             every cell kind           776       proved, 303 points
MT2   E17 on C9             the 18 spare kinds        1,839     proved
MT3   E18 on C10            the spare kinds, at the   1,835     proved; the map stops on
                            crossbar's outputs                  metal_132, AND2x2: 280
                                                                needed, 40 free
MT4   the ECO on C11        the spare kinds, at the   1,957     proved
      (Section 4)           crossbar's first changed
                            nets
===== ===================== ========================= ========= =========================

The change itself is 4 flops and about 24 cells (specification, Section
13.3), but the patch is 30 to 70 times that, because the frozen layouts
hold no net for a port's grant. The patch report of MT1 gives 53 to 71
rectification points for each port (119 changed registers each), each
driven by a net built anew. MT3 asked for the crossbar's outputs in a
synthesis that keeps the crossbar whole: 46 of its 587 outputs change
function, and for 44 of them no net of E18 computes the output's function
while the new registers are idle. Flat synthesis merged the grants and
the request selects into the ports' and the banks' logic, at some 60 gates
in each port, and a metal-only change must then reach every one of them.
The 4 new flops, 24 and 16 spare flops free, were never the limit.

MT3 is ``make metal`` as committed in 6ad3288, run on E18 by hand in a
worktree, which stopped at the spare map with the message above. The
metal-only layout stage itself (map, proof, incremental route, clock wire
comparison) was run once on E18 with one spare inverter hung on a frozen
net, to try its mechanics: 2 nets rerouted, no router violation, every
clock net's wiring equal to E18's, and the flow slacks of E18 (+26.4 ps
setup at SS, +5.9 ps hold at FF). That test is no layout of the change.

4 The crossbar kept whole (C11)
===============================

C11 is C10 with the crossbar synthesized whole (``SYNTH_KEEP_MODULES =
bank_crossbar``), so that its outputs stand as nets of the layout. Its
placement and tree are new, and its clock plan fails: core_clk reaches
301.9 ps at SS with 46.7 ps of skew (36.3 ps at TT, 32.0 ps at FF), the
port 1 return slots and the offset cache's entries late, port 3 and the
configuration counts early. Its flow slacks were +81.4 ps setup at SS and
+9.5 ps hold at FF. The range invalidation ECO on C11 took 2,578 patch
cells (2,331 on C10) and 3,313 cells in all, with +9.9 ps of setup in the
stage's extraction.

On the ECO of C11 every changed output of the crossbar has frozen nets,
but the patch is no smaller (MT4): 208 of the crossbar's 1,410 nets change,
102 of them have frozen nets while idle, 5 come first on their paths, and
moving the loads of their 80 frozen nets leaves 418 changed endpoints to
be driven anew, because the frozen logic between those nets and the ports'
registers does not compute the new function from them. C11 was not taken
further: its clock plan fails, and the patch would not fit the spares.

5 The request form, C12, E19 and the metal layout
=================================================

The patch can be small where the frozen layout has the nets that the
change acts on. It has nets for the ports' requests (all 378 inputs of the
crossbar of the ECO's synthesis have frozen nets of equal function on E18),
and the grant rule can be formed on the requests: the RTL holds back the
requests of ports 0 to 2 where port 3 has priority, and port 3's where it
had the bank's last grant and another port waits (specification, Section
13.1). The ECO's bench passes on that RTL, with all the priority cases. The
patch stage, at the outputs of the request module kept whole in the
synthesis from the spare kinds, moves the 16 loads of the 4 frozen request
nets, proves 532 changed endpoints behind them and 24 unchanged ones whose
cones it reached, and builds 189 cells and 4 flops on E18 (MT5). Its map
stopped once more on the spare plan: it needs 37 AO21x1, of which C10 holds
19.

The spare plan was then made to hold this patch twice over (``--reserve
2``): 754 spares and 87 ties, 1.64% of the frozen cells, AO21x1 74. C12 is
the frozen design with that plan, E19 the ECO on it, and ML1 and ML2 the
metal-only layouts of the change on E19, from the commits named in the run
table. Their figures are given in the following table, with sign-off
figures for C12 and E19 and the stage's own for ML1 and ML2.

=================================== =========== =========== =========== ===========
Figure                              C12         E19         ML1         ML2
=================================== =========== =========== =========== ===========
sign-off                            PASS (29)   PASS (31)   not run     FAIL, see
                                                                        below
setup, SS                           +60.6 ps    +50.1 ps    -719.3 ps   -741.2 ps
hold, FF                            +8.0 ps     +4.1 ps     +5.5 ps     +5.4 ps
core_clk insertion, SS              287.3 ps    288.9 ps    n/a         289.8 ps
core_clk skew, SS, TT, FF           26.2, 24.7, 27.1, 25.1, n/a         27.5, 25.1,
                                    26.1 ps     26.4 ps                 26.1 ps
clock nets whose wires changed      n/a         n/a         6           0
cells added, removed                n/a         2,965, 367  0, 0        0, 0
spares used                         0 of 754    0 of 754    193         193
nets rerouted                       n/a         5,798       383         383
=================================== =========== =========== =========== ===========

The map put the 189 cells and 4 flops on spares with 8,606 um of new wire
by half perimeter and a longest new path of 448 um, against 46,841 um and
2,752 um on the first free spares. ``make metal`` proves the mapped netlist
with the patch stage's prover (``--prove-mapped``): 562 endpoints, 40,864
endpoints with their frozen cones, the 4 registers on spare flops. ML1's
router moved the wires of six clock nets; ML2 holds every clock net as a
special net while the router works, and ``scripts/clock_wires.py`` finds
the 1,451 clock nets of E19 unchanged. No pin fell under the hold margin
at FF, so no spare delay cell was used.

ML2's sign-off (``signoff run signoff/peach_xip_metal.toml``, 26 checks
passed) fails slack, electrical, goals and record. It passes frozen with
the base layers kept, equiv, rtl, lvs, drc, clocks, the bench, coverage and
mutants. Setup misses by 682.1 ps at SS (558 endpoints) and by 183.2 ps at
TT. The slew is over 0.32 ns at 51 pins, where x1 spares drive long wires
(worst 0.435 ns). The nets rerouted are 571 by the sign-off's count, against
the goal of 250, and the record check wants figures that only a release
writes. These four stand in signoff/pending. The own checks on ML2 pass:
the floorplan check with the channel item against E19, clocks, cells, the
spares (193 in use), the reset check and the scan shift.

ML2 misses setup at SS by 741 ps in the stage's own extraction. The worst path runs from a port's burst
register through the new request logic and the frozen grant logic into the
crossbar's pointer (``u_crossbar.last_grant[0]``): 18 spare cells of x1
drive, each 40 to 110 ps, where E19's worst path has 50 ps to spare. The
request logic lies on the path from the ports' burst registers through the
grant and back into the ports, the block's tightest loop, and built from
spares far from their logic it adds some 700 ps to it. The pointer's
next-state logic is built anew from the spare kinds, 18 levels deep. This
is the first attempt at the metal layout's timing. Its cause is the
spares' drive and places and the depth of the rebuilt pointer logic, not
the clock tree or the routing.

6 Second and third attempts at the metal layout's timing
========================================================

6.1 The patch's form (ML3, ML4 on E19)
--------------------------------------

ML2's worst path showed two causes in the patch itself. The pointer's next
state was rebuilt from the spare kinds, 18 levels deep, where the frozen
next state had 330 to 440 ps to spare at SS on E19. The request logic also
read a frozen net behind the nets whose loads it took (``_045879_``, port
3's request at bank 0), so that two layers of it stood in series. The
patch stage now makes the patch at kept modules that stand on frozen nets
as a buffer would (``scripts/eco_patch.py``, rectify_at): each kept
module's inputs take the frozen nets of their function while the added
registers are idle, its outputs take over only nets of those inputs'
buffer and inverter trees, and a kept module is built whole, without
frozen nets inside it. ``display_hold`` holds the pointer with one gate
behind the frozen next state, and ``display_record`` reads the bank's
frozen request.

The probe of E19 before the change (scratch timing session on E19's
database and parasitics) gave the ports' four lookup request nets 45 to 75
ps of slack at SS, and the eight per-bank request nets 45 to 101 ps. The
forms tried are given in the following table. Figures are the stage's own
extraction.

============================== ========== ======== =========== ============
Form                           Run        Cells    Nets        Setup, SS
============================== ========== ======== =========== ============
ports' requests, pointer       ML2        189      383         -741.2 ps
rebuilt
ports' requests, pointer held  ML3        145      325         -487.4 ps
held at each bank's requests   ML3a       902      not routed  n/a
split: terms and holding       ML4        130      287         -485.8 ps
stage, pointer held, record
split, view modules, held      ML8        114      234         -495.9 ps
route (Section 6.4)
============================== ========== ======== =========== ============

ML3a's first proof failed at 264 endpoints of ports 2 and 3 and bank 0,
because frozen logic also reads the ports' requests directly (cells of
E19's patch among it), and the later rounds rebuilt those cones. On ML4
the worst path runs from port 3's bank bit through the terms and the
holding stage, six x1 spares of 50 to 120 ps on the grid, into the frozen
request logic. The form no longer limits the path; the drive and places of
the spares and the loop's 45 ps do.

6.2 Margin and stronger spares (C13, E20, ML5, ML6)
---------------------------------------------------

The third attempt went back to the frozen design, as the plan of this
change asks. Two causes remained, and C13 was built with a fix for each.

- Spare drive and places: the 33 cells of the request modules are held
  twice over once more as stronger spares of the super-low threshold, one
  drive up, in four clusters at the drivers of the ports' lookup requests
  (plan rows ``at:requests``, 66 spares, 783 spares and 91 ties in all,
  1.71%). A patch cell may take a spare of its function at any drive or
  threshold, and the map gives those spares to the cells they were
  planned for.
- The loop's margin: the repairs after the clock tree, at global route, on
  extracted wires and in the ECO stage keep every path through the four
  request nets and the four bank-bit nets 250 ps inside the period
  (``repair_with_change_margin``, a set_max_delay put on for the repair
  and taken off after it). A scratch probe of C12's tree database showed
  that repair reaches about 300 ps there in 15 to 25 s, for 74 um2.

These runs were made from commit fc4dd8d, branch ``spare-margin``. Their
figures are given in the following table.

=================================== ============ ============ ============ ============
Figure                              C13          E20          ML5          ML6
=================================== ============ ============ ============ ============
requests' margin held               253 ps       233 to 262   n/a          n/a
                                                 ps
setup, SS (stage)                   +30.8 ps     +27.1 ps     -212.4 ps    -88.0 ps
setup, SS (sign-off)                +47.8 ps     not run      not run      -68.7 ps
hold, FF (sign-off or stage)        +9.1 ps      +5.8 ps      +5.7 ps      +2.5 ps
core_clk insertion and skew, SS     289.3,       n/a          n/a          n/a
                                    27.3 ps
nets rerouted                       n/a          4,881        289          439
                                                 (stage)      (stage)      (sign-off)
=================================== ============ ============ ============ ============

C13's sign-off passes every check but record: its setup, +47.8 ps on the
miss unit's buffer select, is 26 ps below release 1.3's recorded +73.9 ps,
where the record check allows 20 ps. The miss unit does not touch the
requests; its paths came out of repair differently. ML5 took the first
free spare of each function and put the request cells on x1 spares of the
grid (-212.4 ps). ML6 gives them the stronger spares, and its worst path
runs from port 3's bank bit through five spares of 20 to 69 ps: the terms
stage is three levels deep in the spare kinds (an inverter, AO32 and
OA211), and the holding stage two. ML6's partial sign-off (parasitics,
slack, electrical) gave -68.7 ps at SS on 203 endpoints and no slew or
load fault. C14, the same with 350 ps, held 314 ps after routed repair but
its setup fell to +7.1 ps at the stage, and it was not taken further.

6.3 Stronger spares without the margin (C15, E22, ML7)
------------------------------------------------------

The margin moves the frozen design's sign-off figures beyond the record
check's window, which only a release records again, and release 1.4 waits
for the metal design. The stronger spares alone were therefore tried
without it: C15 is C12's placement and tree with the plan of Section 6.2,
E22 the ECO on it and ML7 the metal layout on E22, from commit 4eef73a,
branch ``spare-plan-only``. ML7 was routed with every unchanged net held
(Section 6.4). Their figures are given in the
following table.

=================================== ============ ============ ============
Figure                              C15          E22          ML7
=================================== ============ ============ ============
sign-off                            PASS (29)    PASS (31)    FAIL (26
                                                              passed)
setup, SS (sign-off)                +80.4 ps     +60.6 ps     -315.8 ps
hold, FF (sign-off)                 +8.3 ps      +2.1 ps      +2.1 ps
core_clk insertion, SS              285.0 ps     289.1 ps     n/a
core_clk skew, SS, TT, FF           28.8, 27.5,  **31.0**,    n/a
                                    27.5 ps      27.8, 27.8
                                                 ps
cells added, removed                n/a          2,963, 365   0, 0
spares used                         0 of 783     0 of 783     134
nets rerouted (sign-off's count)    n/a          5,766        329
=================================== ============ ============ ============

E22 misses the clock plan at SS by 1.0 ps: the ECO moved the frozen sinks
``u_bank0.install_data[124]`` and ``[126]`` from 283.9 to 289.1 ps, where
C15's tree had 1.2 ps less to spare than C12's (28.8 ps of skew against
26.2 ps). ML7 misses setup at SS by 315.8 ps (536 endpoints; +55.1 ps at
TT) and slew on 8 pins, all on the net of the frozen x1 inverter
``_045402_``, which the change's pointer hold and record read. C15, E22
and ML7 were not kept: main stays on C12 and E19.

6.4 The read view and payload bit, and held routing (ML8 on E19)
----------------------------------------------------------------

The ring node's CONTROL read and the configuration payload were rebuilt in
ML2 to ML7 as wide multiplexers, some 55 cells, because flat synthesis left
no net for bit 2 alone. The RTL now loads the ECO's value there, with
CONTROL[2] read as 0, and adds the bit behind one more kept module on each
of the two registers' bit 2 (``display_view``, specification, Section
13.1). The patch stage binds that module's input to the frozen register's
D net, as it binds ``display_hold``'s.

The metal route now holds every net that the map did not change, not only
the clock nets. A violation between a changed net and a held one frees
that held net for the next call; violations among changed nets alone that
the held wires leave no room to mend free every signal net for one more
call, the clock nets staying held. A trial on ML6's map (ML6h) rerouted
290 nets by the sign-off's count against 439, and read setup 19 ps worse
at the stage (-107.3 ps).

ML8 is the metal layout on E19 with both, from commit 5d77e5e. Its patch
is 114 cells and 4 flops on 118 spares (the two view modules one cell each, the cones of the added registers 55 cells), 231
nets change their connections, and the route freed one held net, then the
signal nets for one call, and rerouted three nets more: 234 by the
sign-off's count, under the goal of 250. Setup at SS reads -495.9 ps at
the stage, and hold at FF +5.2 ps; no clock net's wiring changed. Before
it, E19 was built again from that commit (the ECO's stage stamp now reads
``flow/eco.mk``) and its DEF and netlist are equal by ``cmp`` to those
signed off. ML8's sign-off ends SIGNOFF OPEN: 27 checks pass, goals,
frozen with the base layers kept, equiv, rtl, bench, coverage and mutants
among them, and slack (-466.5 ps at SS on 553 endpoints, -32.5 ps at TT),
electrical (slew over 0.32 ns on 49 pins at SS) and record stand in the
pending list. Its own checks pass: the floorplan check against E19, cells,
the clock plan (292.9 ps and 28.0 ps at SS, 24.7 ps and 26.0 ps of skew at
TT and FF), the spares with 118 in use, the reset check and the scan
shift, and both planted faults fail as they should.

One ``make signoff`` from a clean clone of commit e5e5fdd, outside the
workspace (so that the sign-off's lock check did not apply), rebuilt C12,
E19 and ML8 equal by ``cmp`` to the layouts above and gave SIGNOFF PASS for
``peach_xip`` (28 checks), SIGNOFF PASS for ``peach_xip_eco`` (30) and
SIGNOFF OPEN for ``peach_xip_metal`` (26 passed; slack, electrical and
record open), with every own check passing, in 63 minutes.

7 Open
======

- The metal design misses setup at SS on main: ML8, -466.5 ps on 553
  endpoints, and -32.5 ps at TT. Its worst path starts at the bank 1
  record, which the map put on a spare flop of the grid, and runs through
  the terms and the holding stage into the ports. The best figure is
  ML6's -68.7 ps on branch ``spare-margin`` (commit fc4dd8d), with stronger
  spares at the requests and 250 ps designed into the request paths of the
  frozen design. What limits it there is the depth of the change on the
  loop: the terms from the bank bits take three levels of the spare kinds
  (no XNOR among them) and the holding stage two, behind bank bits that
  arrive about 490 ps into the cycle. The margin moved C13's setup 26 ps
  below the figure recorded at release 1.3, beyond the record check's
  window, which only a release records again, and the stronger spares
  alone (branch ``spare-plan-only``) left an ECO whose skew at SS missed
  the clock plan by 1.0 ps. Main keeps C12 and E19.
- Slew on ML8 is over 0.32 ns at 49 pins at SS (worst 0.529 ns at
  ``spare_10_3/A``), where x1 spares of the grid and frozen x1 drivers
  drive the change's long wires. ML6, with the stronger spares, had none.
- The nets rerouted now meet the goal of 250 (234 on ML8), with every
  unchanged net held while routing and the read view and payload bit
  behind one gate each.
- The spare flops are few (29 on ``core_clk``) and follow the grid, so
  the records land where a spare flop is free: the bank 1 record stands
  some 35 um below the request logic, at the start of ML8's worst path.
  The plan holds the flops by the patches' counts, not by where their
  loads are.
- The reach target of 150 um is loose for the kinds of few spares (HB3xp67
  123.7 um on C12, 14 spares), and the delay of such a connection was not
  estimated.
- C10 was signed off with a plan file whose header named the patches'
  cone files by their machine paths; the committed header names them by
  their build paths, and the rebuilt C10 is equal by ``cmp``.
