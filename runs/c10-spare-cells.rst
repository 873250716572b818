=================================================
C10 onwards: spare cells and the metal-only change
=================================================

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
================================================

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

6 Open
======

- The metal-only layout of the change (ML2) misses setup at SS by 741 ps
  and its nets rerouted (383) exceed the goal of 250, which was set from
  the change's size before the first layout run. The next attempt is in
  the spare plan: spares of stronger drive and low threshold beside the
  crossbar and the ports' accept logic, and a patch of the pointer that
  holds it with one gate instead of rebuilding its next state.
- The reach target of 150 um is loose for the kinds of few spares (HB3xp67
  123.7 um, 14 spares), and the delay of such a connection was not
  estimated.
- C10 was signed off with a plan file whose header named the patches'
  cone files by their machine paths; the committed header names them by
  their build paths, and the rebuilt C10 is equal by ``cmp``.
