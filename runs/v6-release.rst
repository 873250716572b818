=============================================
V6: release run of 1.3 from a clean checkout
=============================================

Run V6 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d0710a9, with an empty build folder (18:06 to 19:48, 102 minutes on
15 cores, part of it beside another sign-off). It built the frozen design
from synthesis to GDS, ran its whole sign-off and the project's own checks,
then built the ECO as a patch of that layout and ran the ECO's sign-off and
own checks. ``make handoff`` then wrote and checked the views of both
designs in the same clone. The clone stood beside the locked limits, so the
lock check ran in both sign-offs.

The frozen design came out bit for bit equal to run C9 (the same
``1_synth.v``, ``3_place.def``, ``4_cts.def``, ``5_route.def`` and
``6_final.def``), and the ECO bit for bit equal to run E17
(``6_final.def``). The two sign-offs:

.. code-block:: text

   SIGNOFF PASS peach_xip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record

The record check is not applicable in a run with ``--record``, which writes
the figures instead of comparing them. The frozen design's rows of
``runs/signoff.csv`` came out equal to those of V5. The following table
gives the main figures, from the sign-off reports.

================================ ================== ==================
Figure                           peach_xip          peach_xip_eco
================================ ================== ==================
setup slack, SS                  +73.9 ps           +50.0 ps
hold slack, FF                   +7.6 ps            +3.3 ps
worst slew, SS (limit 0.32 ns)   0.249 ns           0.249 ns
clock slew, TT (limit 60 ps)     35.0 ps            35.6 ps
IR drop, VDD and VSS (limit 3%)  1.44%, 1.32%       1.44%, 1.32%
power on the workload, TT        93.65 mW           94.15 mW
cell area                        8,817.2 um2        9,134.6 um2
placed cells                     51,219             53,821
cells added, removed             n/a                2,967, 365
nets rerouted                    n/a                5,741
                                                    (goals 3,700 and
                                                    7,000)
DRC deck, LVS                    pass, pass         pass, pass
================================ ================== ==================

Every own check passed on both designs, and ``make signoff`` ended with
exit status 0: the floorplan check, the cells and SLVT share check (3.9%
and 4.2%), the four-state reset check, the scan shift simulation (8 chains
of 1,566 to 1,567 flops, and of 1,595 to 1,596 in the ECO) and the clock
check, whose figures are given in the following table.

============ ========== ========== ========== ==========
Design       Insertion  Skew SS    Skew TT    Skew FF
             SS
============ ========== ========== ========== ==========
peach_xip    284.8 ps   29.0 ps    27.8 ps    28.0 ps
ECO          287.2 ps   29.5 ps    28.2 ps    28.3 ps
============ ========== ========== ========== ==========

The port registers stay within 14.4 ps of the mean arrival at every corner
on both designs. The ECO's SS skew is 0.5 ps under the limit. The run's
figures are recorded in ``runs/signoff.csv``.

``make handoff`` in the same clone (6 minutes) wrote the views of both
designs, and the hand-off check passed on each (23 of 23 items). The least
hold slack of the fast models is +2.2 ps on the frozen design, as in V5,
and +5.0 ps (func) and +1.3 ps (shift, ``ring_rst_n`` into the ring reset
synchroniser) on the ECO, against +4.9 ps and +2.7 ps in V5. The ECO's
figures are in the integration notes, Section 8.3.

The ECO's patch step (``scripts/eco_patch.py``) proved all 1,257 changed
endpoints in six rounds and rebuilt 3 endpoints whole, as in E17. The
following were not run in V6: ``make eco-patch-fault`` and
``make eco-cones-fault`` ran on E17's build (run record of the ECO as a
patch, Section 5), and CI ran on a clean clone of the records commit.
