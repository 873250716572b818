=============================================
V5: release run of 1.2 from a clean checkout
=============================================

Run V5 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 9f07028, with an empty build folder (14:13 to 15:29, 76 minutes on
15 cores). It built the frozen design from synthesis to GDS, ran its whole
sign-off and the project's own checks, then built the ECO from that layout
and ran the ECO's sign-off and own checks. ``make handoff`` then wrote and
checked the views of both designs in the same clone. The clone stood beside
the locked limits, so the lock check ran in both sign-offs.

The frozen design came out bit for bit equal to run C9 (the same
``1_synth.v``, ``3_place.def``, ``5_route.def`` and ``6_final.def``), and
the ECO bit for bit equal to run E15 (``6_final.def``). The two sign-offs:

.. code-block:: text

   SIGNOFF PASS peach_xip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record

The record check is not applicable in a run with ``--record``, which writes
the figures instead of comparing them. The following table gives the main
figures, from the sign-off reports.

================================ ================== ==================
Figure                           peach_xip          peach_xip_eco
================================ ================== ==================
setup slack, SS                  +73.9 ps           +58.1 ps
hold slack, FF                   +7.6 ps            +4.3 ps
worst slew, SS (limit 0.32 ns)   0.249 ns           0.290 ns
clock slew, TT (limit 60 ps)     35.0 ps            35.8 ps
IR drop, VDD and VSS (limit 3%)  1.44%, 1.32%       1.44%, 1.32%
power on the workload, TT        93.65 mW           94.13 mW
cell area                        8,817.2 um2        9,142.4 um2
placed cells                     51,219             53,679
cells added, nets rerouted       n/a                5,369, 12,792
                                                    (at most 6,400,
                                                    13,300)
DRC deck, LVS                    pass, pass         pass, pass
================================ ================== ==================

Every own check passed on both designs, and ``make signoff`` ended with
exit status 0: the floorplan check (15 of 15), the cells and SLVT share
check (3.9% and 4.0%), the four-state reset check, the scan shift
simulation (8 chains of 1,566 to 1,567 flops, and of 1,595 to 1,596 in the
ECO) and the clock check, whose figures are given in the following table.

============ ========== ========== ========== ==========
Design       Insertion  Skew SS    Skew TT    Skew FF
             SS
============ ========== ========== ========== ==========
peach_xip    284.8 ps   29.0 ps    27.8 ps    28.0 ps
ECO          287.9 ps   28.9 ps    27.8 ps    28.1 ps
============ ========== ========== ========== ==========

The port registers stay within 15.2 ps of the mean arrival at every corner
on both designs. The run's figures are recorded in ``runs/signoff.csv``.

``make handoff`` in the same clone (6 minutes) wrote the views of both
designs and passed their check (23 of 23 items on each). The models' clock
to output reaches 621.5 ps at SS and 391.6 ps at FF on the frozen design,
and 651.0 ps and 398.8 ps on the ECO. The fast models' least hold is
+2.2 ps on the frozen design (``ring_in_data[6]``) and +4.9 ps (func) and
+2.7 ps (shift) on the ECO, so no input asks for more hold than an ideal
edge gives. The integration notes give these sessions in full.

The layout picture (``doc/figures/routed.png``) was drawn again from the
working build of C9, whose final DEF equals V5's, and the clock tree picture
(``doc/figures/clock_tree.png``) from the same build by ``make
clock-picture``.
