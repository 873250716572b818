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

6.5 Fourth attempt: the two-gate request form, one cluster, C16 to C18, E23 to E26, ML9 to ML12
-----------------------------------------------------------------------------------------------

ML6's worst path ran from port 3's bank bit through three levels of
terms and two of holding. The fourth attempt changes the form of the
patch, the places of its spares and the margin together, each for a cause
that ML6 and ML8 showed.

- Form: the request logic is built so that each port's request passes one
  gate of the change, of the form ``v and (not bank or x1) and (bank or
  x0)``, behind terms that are one gate from the registers or the requests
  (specification, Section 13.1: ``display_terms``, ``display_claim``,
  ``display_busy``, ``display_order``, ``display_defer``). The form is
  proved equal to ML8's by Yosys's equivalence commands on the whole
  crossbar (666 points, none left; the same proof fails with one planted
  fault), and ``make metal-bench`` passes its 16 items.
- Kinds: synthesis of the patch is given OA221x2 (``--offer``), so that
  one OA331 gate builds each held request; the plan holds the request
  cells once more as super-low-threshold spares one drive up, and six
  spare flops beside them for the registers that those modules read
  (``--at-registers``).
- Places: the spares of the at: rows stand in one cluster at the centre
  of the drivers of the ports' four request nets. With four clusters, one
  at each driver (ML9 on E23), gates of one path stood 30 um and more
  apart, and ML9 read -153.6 ps at the stage.
- Margin: the repairs of the frozen design keep the paths through the
  request nets and the bank-bit nets that the modules read 250 ps inside
  the period, as in C13 (Section 6.2).
- Bindings: the patch stage binds a kept module's input that a frozen
  register drives to that register's buffered net, the one with the
  fewest gates from the register and then the strongest driver, so that
  the change does not load the register's own output (trials ML9b to ML9d
  on E23 read -306 to -162 ps at the stage before this rule).

C16, E23, ML9 and C17, E24, ML10 were built on the previous build machine,
whose logs were not kept; their figures below are those that were read
from those runs. C18, E25, E26, ML11 and ML12 were built on this machine:
C18, E25 and ML11 by one ``make signoff`` from commit 98a4e8e (49 minutes
50 seconds), E26 and ML12 from commit 1eaef31.

=================================== ============ ============ ============ ============
Figure                              C17          ML10         C18          ML11
=================================== ============ ============ ============ ============
spares offered OA221x2              2            on E24       8            on E25
sign-off                            not run      partial      PASS (29)    OPEN (29,
                                    whole                                  record)
setup, SS (sign-off)                n/a          +9.4 ps      +61.4 ps     +8.9 ps
hold, FF (sign-off)                 n/a          +0.1 ps      +8.2 ps      +5.3 ps
core_clk insertion, skew, SS        286.1,       290.1,       289.0,       293.6,
                                    29.6 ps      29.5 ps      28.7 ps      **30.8 ps**
spares used                         0            n/a          0            82
nets rerouted (sign-off's count)    n/a          n/a          n/a          193
=================================== ============ ============ ============ ============

C16, with the four clusters and without the offer, gave SIGNOFF PASS with
29 checks, the record among them (setup +58.3 ps, hold +5.6 ps). C17's
own spare check failed: with two OA221x2 spares the kind's reach was
192.6 um, over the target of 150 um, so C18 offers eight. On C18 the
request paths held 251.5 ps of margin after the routed repair, and every
own check passes: the floorplan check (8 chains of 1,573 or 1,574 flops),
the clock plan (289.0 ps and 28.7 ps at SS, 25.2 ps and 25.7 ps of skew
at TT and FF), cells (51,996), the spares (732 and 88 ties, each kind
within its reach, OA331 the farthest at 142.1 um), the reset check and the
scan shift.

E25, the ECO on C18, gave SIGNOFF PASS in every check (29, with the
frozen and rebuilt checks run again after the list of excepted cells was
renewed from it: setup +58.1 ps, hold +5.3 ps; 3,118 cells added, 376
removed, 4,907 nets rerouted by the stage's count), but missed the clock
plan's skew at SS: 30.8 ps of 30. Every sink came 2.6 ps later or more,
with no new load on the trunk; the trunk nets above bank 0's data
memories and port 2's read data took 0.4 to 2.1 fF more coupling from new
and rerouted wires (the root net 2.1 fF from one rerouted frozen net, the
net above the memories 1.7 fF), so those sinks came 4.7 ps later, the
latest of all, against 2.6 ps for the earliest. A trial with the ECO's
signal wires held to M2 to M5 (E25a) left the skew at 30.5 ps and
setup at -23.8 ps at the stage, and was not kept.

E26 adds a clock tail trim to the ECO stage (commit 1eaef31): a leaf net
with a sink more than 29 ps below the latest at SS takes a BUFx4f load
cell a round, its output open, placed among the net's sinks, and only
that connection is routed. Four leaf nets of the decode lanes took 7 load
cells in four rounds, and the skew came to 28.9 ps at SS, 25.5 ps at TT
and 26.3 ps at FF, with insertion at most 293.7 ps; the stage's setup
(+45.8 ps) and hold (+7.5 ps at FF) did not move. It adds 3,125 cells,
removes 376 and reroutes 4,911 nets by the stage's count.

ML12 is the metal layout on E26: 82 spares for 78 cells and 4 flops, 192
nets changed, every clock net's wiring equal to E26's. The stage's own
extraction reads -24.7 ps at SS, on the path from port 3's error flag
through the claim and order spares (``spare_87_11``, ``spare_87_17``) and
the frozen request logic into the pointer hold, which the map put on two
x1 spares of the grid (``spare_43_1``, ``spare_42_6``) ahead of
``u_crossbar.last_grant[1]``; the sign-off's slack check reads +3.2 ps
there, and hold +5.3 ps at FF. ML11 on E25, with the same patch and 193
nets, read -7.5 ps at the stage and +8.9 ps in the sign-off.

ML12's map (``build/peach_xip_metal/spare_map.rpt``) gives the spares used
by kind and place in the following table, with the distance from each
spare to the point that its connections would put it at (mean and
largest, sum of x and y, in um). The new wire is 4,057.8 um by half
perimeter (17,009.5 um with the first free spares), and the longest new
path 296.4 um of wire (1,163.2 um).

=================== ================ ======= ========= =========
Kind                Place            Used    Mean      Largest
=================== ================ ======= ========= =========
INV                 grid             18      9.5       31.3
INV                 at the requests  1       5.2       5.2
AND2                grid             12      8.9       19.2
OR2                 grid             7       18.7      34.2
OR2                 at the requests  2       6.0       6.4
AND3                grid             5       13.9      17.1
OR3                 grid             3       6.1       8.8
OR3                 at the requests  2       19.5      20.2
OR4                 grid             4       23.9      43.3
AO21                grid             3       5.6       8.7
AO32                grid             4       6.9       10.4
AO33                grid             4       14.1      19.6
OA211               grid             2       16.1      24.5
OA331               at the requests  4       12.1      22.3
AOI222              grid             1       14.0      14.0
AOI222              at the requests  2       8.0       9.6
NAND2               grid             1       11.1      11.1
NAND2               at the requests  2       1.9       3.4
NOR2                grid             1       17.6      17.6
flop, core_clk      grid and the     3       7.8       17.1
                    requests (1)
flop, ring_clk      ring node box    1       2.7       2.7
total                                82
=================== ================ ======= ========= =========

The whole sign-offs of E26 and ML12 ran from commit 1eaef31 on the
layouts above. E26 passed 30 checks; its macros check stopped with an
error (no file ``build/peach_xip_eco/rtl/miss_unit.sv``) because a fault
target run beside it rewrote the ECO's patched RTL copies, which that
check reads, and run alone on the same layout it passed its 15 items.
ML12's sign-off ended SIGNOFF OPEN with 29 checks passed and only the
record open, which a release writes: setup +3.2 ps at SS, hold +5.3 ps at
FF, IR drop 1.44% and 1.32%, the deck and LVS clean, 192 nets rerouted
against the goal of 250. Every own check passed on both: the floorplan
check against the frozen DEF (no ECO cell in a channel), cells (54,745,
SLVT 6.1%), the clock plan (E26: 293.7 ps and 28.9 ps at SS, 25.5 ps and
26.3 ps of skew at TT and FF; ML12: 293.6 ps, 28.9, 25.5 and 26.2 ps),
the spares (all 732 free on E26, 82 in use on ML12), the reset check and
the scan shift (8 chains of 1,602 or 1,603 flops). The planted faults
fail as they should on these builds: ``make metal-map-fault`` ("not
proved at 1 endpoints, first spare_55_4/D" with ``spare_27_4/A1`` left on
its tie), ``make metal-clock-fault``, ``make check-spares-fault``,
``make eco-patch-fault`` and ``make eco-cones-fault``; the proof of ML12's
mapped netlist passes at 562 endpoints.

The following table gives the main figures of the three designs that
release 1.4 hands off.

=================================== ============ ============ ============
Figure                              C18          E26          ML12
=================================== ============ ============ ============
sign-off                            PASS (29)    PASS (30 and OPEN (29,
                                                 macros)      record)
setup, SS (sign-off)                +61.4 ps     +58.2 ps     +3.2 ps
hold, FF (sign-off)                 +8.2 ps      +5.3 ps      +5.3 ps
core_clk insertion, SS              289.0 ps     293.7 ps     293.6 ps
core_clk skew, SS, TT, FF           28.7, 25.2,  28.9, 25.5,  28.9, 25.5,
                                    25.7 ps      26.3 ps      26.2 ps
cells (netlist and DEF)             51,996       54,745       54,745
cells added, removed                n/a          3,125, 376   0, 0
nets rerouted (sign-off's count)    n/a          5,858        192
spares used                         0 of 732     0 of 732     82 of 732
=================================== ============ ============ ============

7 Open
======

- The metal design meets setup at SS by a thin margin: +3.2 ps on ML12 in
  the sign-off (+8.9 ps on ML11). Its worst path runs from port 3's error
  flag through the claim and order spares into the pointer hold, which
  the map put on two x1 spares of the grid 12 to 27 um from the cluster
  at the requests (``spare_43_1``, ``spare_42_6``). The plan holds no
  stronger spare for the pointer hold and the record (``display_hold``,
  ``display_record``), and the map does not weigh a spare's drive. The
  stage's own extraction reads this path 28 ps worse than the sign-off
  (-24.7 ps), so the stage does not tell a pass from a miss here.
- The hand-off sessions of ``make handoff``, which time the flow's own
  extraction without the port drivers, read ML12's worst path at -24.7 ps
  at SS (TNS -39.8 ps), where the sign-off reads +3.2 ps; with the
  sign-off's parasitics the flow's timer reads -6.6 ps. The difference
  between the two extractions and between the two timers' settings on
  this path was not traced further (integration notes, Section 10).
- The frozen tree leaves the ECO little of the clock plan: C18's skew at
  SS is 28.7 ps of 30, and the ECO's wires took 2.1 ps of it by coupling
  onto the unchanged trunk (E25). The ECO's clock tail trim brings it back
  to 28.9 ps with 7 load cells (E26); a frozen tree with more margin was
  not tried, and the ECO's coupling onto the trunk is not prevented, only
  made up for.
- The reach target of 150 um is loose for the kinds of few spares (OA331
  142.1 um and AOI222 121.2 um on C18), and the delay of such a
  connection was not estimated.
- C16, C17, E23, E24, ML9 and ML10 were built on the previous build
  machine, and their logs were not kept; their figures in Section 6.5 are
  those read from the runs at the time.
- The plan counts 87 cluster ties, and C18 holds 88, one more for the
  cluster at the requests (``spare_plan.py --clusters 87``).
- C10 was signed off with a plan file whose header named the patches'
  cone files by their machine paths; the committed header names them by
  their build paths, and the rebuilt C10 is equal by ``cmp``.
