===================================================
C1 to C5: closure of the frozen layout by class
===================================================

Runs C1 to C5 take the frozen RTL (commit e4e1306) from the failures of
runs B1 and B2 to a clean layout. Each was a whole flow from synthesis to the
GDS (``make final``, 5 to 7 minutes) on the layout scripts of the commit
named below, and each was judged at the clock tree and global route before
its detailed route. Trials A to E were clock tree builds from the placement
of C1 or C2, judged at the clock tree stage, and trial B was also routed.

====== ========= =============================================================
Run    Commit    What changed
====== ========= =============================================================
C1     4bdd76a   grid, stacked macro gap, west pins, slew limit and margins,
                 repair on extracted wires as a stage, tree settings (skew
                 20 ps, no BUFx4, buffer distance 60 um, clusters of 20)
C2     c5cc547   scan chains stitched again after the tree (2bf8719), tree
                 back to a 30 ps skew limit with the builder's own spacing
C3     ac9492b   the kit's delay cells freed for hold repair
C4     (local)   slew repair behind the held scan ports at global route only
C5     9b9c4aa   the same at the clock tree stage, with the wires estimated
                 again; the layout of the final sign-off
====== ========= =============================================================

The figures are in ps at SS (0.63 V, 100 C, 5% OCV) for setup and at FF for
hold, on extracted wires, from the stage logs of each run.

================== ========== ========== ========== ========== ==========
Figure             B2         C1         C2         C3         C5
================== ========== ========== ========== ========== ==========
setup, func SS     +94.5      +65.9      +94.6      +69.1      +75.4
hold, func FF      +7.0       +8.7       +9.4       +9.9       +6.0
router markers     43         0          0          0          0
hold cells         11,784     14,903     3,658      2,768      2,862
cells              59,591     63,964     52,318     51,425     51,535
================== ========== ========== ========== ========== ==========

Cells are counted in the final netlist without taps and fillers, and hold
cells are the instances named ``hold<N>`` that hold repair inserts.

1 M6 maximum width at the grid's via stacks
===========================================

Run B1's sign-off reported 158 markers of one rule that stock blocks do not
break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 158 of 'Max. vertical width of M6 : 640nm' at (51.06, 112.91) ...

The markers lay under the M8 straps, over the core and over the macros. The
grid reached M8 from the M5 straps by via stacks, and each stack left an M6
pad 54 nm wide and 1.536 um tall (the M8 strap less its via enclosure), while
M6, a horizontal layer, may be at most 640 nm tall. The grid now has M7
straps of 0.544 um every 21.6 um under the M9 straps, and each layer joins
only its neighbours (M5 to M6, M6 to M7, M7 to M8, M8 to M9), in the core and
the macro grids alike (``flow/power_grid.tcl``). The cut pitch of 78 nm above
M6 and 114 nm from M8 to M9 was kept, since the deck passed those vias in B1.

In C1 the drc check passed with nothing under the M6 row, and the IR drop
check passed at 1.78% on VDD (12.4 mV at a memory clock buffer,
``clkbuf_memory_10``) and 1.32% on VSS, against 1.09% with the stacks in B1.
The drop rose because M8 now reaches M6 only every 10.8 um through M7, where
the stacks met every M5 strap. It stays well under the 3% limit.

2 M4 spacing at the stacked macros' pins
========================================

The router left three markers at the boundary of the stacked macros in the
middle of the row (B2, ``5_route_reports/drc_final.rpt``):

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_12538_ inst:u_fill_engine.u_offset_cache.g_way\[0\].u_offset_way_ram.u_macro
     bbox = (152.4520, 44.1600) - (152.4760, 44.2080) on Layer M4

and the same at the two lower symbol tables (x 167.130 and 185.996). The
upper macro of each stack has its lowest pin (``rd_out[0]``) 48 nm above its
bottom edge, and the lower macro's M4 obstruction ended at that edge. The
router's wire onto the pin then lay 24 nm from a wide shape, which needs
72 nm. The floorplan now leaves a gap under each upper macro of a stack,
computed from its lowest pin: the M4 spacing to wide metal (72 nm) and the
end-of-line keep-out (25 nm), less the pin's 48 nm, rounded up to whole M4
tracks, which gives 96 nm (``stack_gap`` in ``flow/floorplan.tcl``,
``MACRO_STACK_CLEARANCE``). The outline and the macros' x positions stay as
frozen. C1 routed with no marker, and the sign-off's routing check passed.

3 West pins past the die edge
=============================

The same report held 40 markers of the kind ``Outside Die``, on M4 and M6
wires at x -0.011 um, one at each west-edge pin. The pins were of minimum
width on the first track, and the router's via enclosure onto them reached
past the edge. Each west pin is now five minimum widths wide (0.12 um on
M5, 0.16 um on M7, widths that both layers' tables allow) and centred on the
second track, so that its west side lies on the edge (``flow/pins.tcl``).
C1 had no such marker.

4 Slew
======

In B2 the sign-off found five pins over the 0.32 ns limit at SS, the worst
at 0.3632 ns (``_43699_/A1``, ``rebuffer23/A``), while the router's own
extraction saw none. The repairs worked to the limit with no margin, so the
difference between the flow's estimates and the sign-off's extraction was
enough. The limit is now also set in the constraints
(``set_max_transition 320``), repair_design keeps 10% of each slew and load
limit in hand at placement, the clock tree and global route, and the repair
on extracted wires keeps 5%. That repair is now a stage of its own on the
routed database (``flow/route_repair.tcl``, ``5_1_route.odb`` to
``5_route.odb``). C1's electrical check passed in both modes at every corner.

The sign-off of C3 found the slew class again, on one net:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 5 pins over; worst _043754_/A1 0.5194 ns (at most 0.32)

The net is the output of the inverter behind the ``scan_mode`` port
(``_043752_``, INVx1), with loads 160 um apart. Case analysis holds
``scan_mode`` in both modes, and the estimate gives a net that it holds
constant no wire capacitance at all (0.000 fF in the timer, 29.7 fF once the
case analysis was lifted and the wires estimated again), so no repair saw
it. In C1 the placement had kept its loads close. The clock tree and the
global route stages now repair the design rules once more with the case
analysis on ``scan_en`` and ``scan_mode`` lifted and the wires estimated
again (``repair_static_nets`` in ``flow/setup.tcl``), and the repair stage
counts slew and load violations with those ports free. C4 had the repair
at global route only, where it fixed the net; C5 has it at the clock tree
stage as well (1 violation found there, 5 buffers in 3 nets), and its
whole sign-off ended in SIGNOFF PASS with every pin under the limit (worst
0.242 ns at SS).

5 Hold buffers on scan hops
===========================

In C1, 14,903 hold cells were a quarter of the routed cells. Three typical
failing paths before repair at FF (func_ff, the same in shift_ff), read from
the clock tree stage, were scan hops from QN to SI between flops on
different branches. All three part at the tree's second level, where the
pessimism removed is 8.6 ps, which leaves 90 to 110 ps of clock path on each
side under the 5% derate:

=========================================================== ======= ====== ======= ====== ======
Path (QN to SI)                                             launch  clk-Q  capture SI     slack
                                                            clock          clock   hold
=========================================================== ======= ====== ======= ====== ======
u_port3.g_slot[3].data[89] to u_port1.slot_count[0]         153.96  30.31  196.61  6.34   -19.96
u_port1.g_slot[7].data[27] to u_offset_cache.fetched[30]    157.78  31.55  186.99  5.30   -4.30
g_quarter[1].data[27] to g_lane[3].result_data[41]          153.98  32.06  181.18  5.79   -2.14
=========================================================== ======= ====== ======= ====== ======

Only 2,916 of the 12,524 hops joined flops on one clock net. The chains are
now stitched again after the tree (``flow/scan_restitch.tcl``, sourced by
``flow/cts.tcl`` before the repair): flops in clock tree order, nearest first
inside a clock net, branches depth first, eight chains within one flop of
each other, the 434 ring_clk flops last behind the lockup latch, no chain
end on a synchroniser's first stage. In C2, 11,792 hops (94.2%) stay on one
clock net, and the hold cells fell to 3,658 (301.5 um2). C3 then freed the
kit's delay cells (HB1xp67 to HB4xp67) for hold repair alone, around each
``repair_timing -hold``, which left 2,768 hold cells of 185.7 um2. Freed for
every repair, the same cells were also taken for port and setup buffering
and cost 19 ps of setup in a trial, so they are barred again after hold
repair. The scan shift simulation passes on the C3 netlist.

6 Clock plan
============

The clock plan asks for at most 300 ps of insertion and 30 ps of skew at SS,
and the project's check (``make check-clocks``) now applies both at SS, TT
and FF, over the registers and the memories together. Three builds of the
tree were routed, each on a different idea, and none met the plan:

============================ ========== ========== ========== ========== ==========
Figure                       B2         C1         C2         C3         C5
============================ ========== ========== ========== ========== ==========
insertion, mean of registers 297.6      368.5      282.3      281.5      281.6
insertion, largest           329.5      395.9      305.5      304.6      311.7
skew SS                      51.4       41.2       40.4       39.6       46.6
skew TT                      37.5       38.6       38.3       31.2       45.9
skew FF                      29.8       39.1       38.8       32.2       47.0
============================ ========== ========== ========== ========== ==========

B2 used the builder with BUFx4 to BUFx16f and a 30 ps limit. Its late tail
came from BUFx4 stages of 48 to 54 ps. C1 dropped BUFx4, lowered the limit
to 20 ps to leave room for routing, and routed the trunks on M5 to M7: the
builder then filled the fast branches with delay buffers, 13 stages deep, and
the mean insertion rose to 368 ps. C2 went back to a 30 ps limit with the
builder's own spacing, which gave the lowest insertion (trial B had shown
252 ps before routing). Trials judged before routing did not do better: a
buffer distance of 150 um with clusters of 30 (trial A, mean 314 ps), a 25 ps
limit (trial D, the same tree as C2) and clusters of 12 (trial E, mean
265 ps against 252 ps). The memories hang on the register tree through their
own buffers and are within 12 ps of their leaf's registers before routing.

Routing adds 30 ps to every arrival, with a spread of 5.5 ps (standard
deviation over the 12,118 pins of C2), on top of the builder's own 33 ps
between the earliest and latest register. The clock enters at one
west-edge pin and must reach the east end of a 339 um die, so the tree has
10 to 12 stages. C5 has C3's tree settings, and a few placement changes
moved one leaf cluster of port 1's return slots to 311.7 ps, so the spread
from build to build is about 7 ps. The targets stay open in the pending
list with C5's figures and C3's best. The plan's trunk rule is applied: 276 trunk nets carry the
double-width, double-spacing rule ``clock_trunk`` in C3's DEF. A hand-built
trunk from the middle of the die was not tried.

7 Worst paths of C5
===================

The three worst setup paths of func at SS all end in the miss unit, from
register to register:

.. code-block:: text

   u_miss_unit.entry_buffer[84] -> u_miss_unit.select_beat       +75.4
   u_miss_unit.entry_valid[27]  -> u_miss_unit.retry_line[15]    +79.0
   u_miss_unit.entry_valid[27]  -> u_miss_unit.retry_line[8]     +83.0

The three worst hold paths at FF are scan hops into
``u_bank1.compare_tag[4]/SI`` (+6.0 ps), ``u_port1.slot_count[3]/SI``
(+10.0 ps) and ``u_port0.g_slot[6].data[92]/SI`` (+10.0 ps). In C3 the worst setup path was 19
gates deep with a fanout of 26 at one gate (80 ps), launched at 295 ps and
captured at 252 ps of clock insertion.
