=============================================
V7: release run of 1.4 from a clean checkout
=============================================

Run V7 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit f424f67, with an empty build folder (16:23 to 17:19, 56 minutes
on 15 cores, CI's run on a clean clone of the same commit beside it for
its first 6 minutes). It built the frozen design from synthesis to GDS,
ran its whole sign-off and the project's own checks, then built the ECO
as a patch of that layout, ran the ECO's sign-off and own checks, then
built the display priority change in metal alone on the ECO's layout and
ran its sign-off and own checks. ``make handoff`` then wrote and checked
the views of the three designs in the same clone. The clone stood beside
the locked limits, so the lock check ran in the three sign-offs.

The frozen design came out bit for bit equal to run C18 (the same
``1_synth.v``, ``3_place.def``, ``4_cts.def``, ``5_route.def``,
``6_final.def`` and ``6_final.v``), the ECO equal to run E26
(``6_final.def`` and ``6_final.v``) and the metal design equal to run
ML12 (``6_mapped.v``, ``6_final.def`` and ``6_final.v``). The three sign-offs:

.. code-block:: text

   SIGNOFF PASS peach_xip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which writes
the figures instead of comparing them. The rows of ``runs/signoff.csv``
for ``peach_xip`` and ``peach_xip_eco`` are written again from C18 and
E26, and those of ``peach_xip_metal`` are new. The following table gives
the main figures, from the sign-off reports.

================================ ============== ============== ==============
Figure                           peach_xip      peach_xip_eco  peach_xip_metal
================================ ============== ============== ==============
setup slack, SS                  +61.4 ps       +58.2 ps       +3.2 ps
hold slack, FF                   +8.2 ps        +5.3 ps        +5.3 ps
worst slew, SS (limit 0.32 ns)   0.262 ns       0.262 ns       0.263 ns
clock slew, TT (limit 60 ps)     36.9 ps        38.8 ps        38.8 ps
IR drop, VDD and VSS (limit 3%)  1.44%, 1.32%   1.44%, 1.32%   1.44%, 1.32%
power on the workload, TT        93.72 mW       94.19 mW       94.20 mW
cell area                        8,902.3 um2    9,239.1 um2    9,239.1 um2
cells (netlist and DEF)          51,996         54,745         54,745
cells added, removed             n/a            3,125, 376     0, 0
nets rerouted                    n/a            5,858 (goals   192
                                                3,700 and      (goal 250)
                                                7,000)
spares used                      0 of 732       0 of 732       82 of 732
DRC deck, LVS                    pass, pass     pass, pass     pass, pass
================================ ============== ============== ==============

Every own check passed on the three designs, and ``make signoff`` ended
with exit status 0 after 56 minutes 24 seconds: the floorplan check (on
the ECO and the metal design against their start layouts, with no new
cell in a channel), the cells and SLVT share check (5.1%, 6.1% and 6.1%),
the spares (all 732 free on C18 and E26, 82 in use on the metal design,
each kind within its reach), the four-state reset check, the scan shift
simulation (8 chains of 1,573 or 1,574 flops, and of 1,602 or 1,603 on
the ECO and the metal design), the clock wires of the metal design against
the ECO's (1,449 clock nets, none differs) and the clock check, whose
figures are given in the following table. The ECO's clock tail trim took
7 load cells in four rounds, as in E26.

============ ========== ========== ========== ==========
Design       Insertion  Skew SS    Skew TT    Skew FF
             SS
============ ========== ========== ========== ==========
peach_xip    289.0 ps   28.7 ps    25.2 ps    25.7 ps
ECO          293.7 ps   28.9 ps    25.5 ps    26.3 ps
metal        293.6 ps   28.9 ps    25.5 ps    26.2 ps
============ ========== ========== ========== ==========

The port registers stay within 16.9 ps of the mean arrival at every
corner on the three designs. The run's figures are recorded in
``runs/signoff.csv``: the rows of the frozen design and the ECO changed
from release 1.3's (setup +73.9 to +61.4 ps and +50.0 to +58.2 ps, cell
area 8,817.2 to 8,902.3 um2 and 9,134.6 to 9,239.1 um2), and the metal
design's 19 rows are new.

``make handoff`` in the same clone (3 minutes 35 seconds) wrote the views
of the three designs, and the hand-off check passed on each. Its sessions
read the figures of the integration notes, Section 10, equal to those of
the builds before the release: setup at SS +46.1 ps, +45.8 ps and
-24.7 ps (the last on the metal design's worst path, which the sign-off
reads at +3.2 ps), and hold at FF in shift mode +2.5 ps, -0.2 ps and
-0.2 ps (the removal check of ``ring_rst_n`` without its port driver).

The following were not run in V7: the planted faults of the checks
(``make metal-map-fault``, ``make metal-clock-fault``,
``make check-spares-fault``, ``make eco-patch-fault`` and the others ran
on the builds of C18, E26 and ML12 before the release, run record of C10
onwards, Section 6.5), and CI ran on a clean clone of the release commit
(10 steps passed, 0 failed, 5 minutes 32 seconds).
