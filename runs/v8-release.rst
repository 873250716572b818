===================================================
V8 and V9: release runs of 1.5 from clean checkouts
===================================================

Run V8 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 8ea76ac, with an empty build folder (04:08 to 05:27, 79 minutes on
15 cores, beside other work of the session). It built release 1.4's
frozen layout and range invalidation ECO again from commit f424f67
(``make release-base``), built the symbol read change as an ECO on the
first (F3) and ran its whole sign-off and the project's own checks, built
it on the second with the range patches (E30) and ran the ECO's sign-off
and own checks, then built the display priority change in metal alone on
E30 and ran its sign-off and own checks. The clone stood beside the locked
limits, so the lock check ran in the three sign-offs.

.. code-block:: text

   SIGNOFF PASS peach_xip: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, and ``make signoff`` ended with exit status 0.
Release 1.4's C18 and E26 came out equal by ``cmp`` to the session's
builds of them (``6_final.def`` and ``6_final.v``), and F3 and E30 equal to
the session's F3 and E30. The metal design's spare map differed from the
session's ML17 in four cells, because the map then summed a cell's nets in
Python's set order. Commit 738dcd9 sorts them, and the metal layout built
from it (ML18) equals V8's by ``cmp`` (``spare_map.txt``, ``6_mapped.v``,
``6_final.def`` and ``6_final.v``). Run V9 is the same command on a fresh
clone of 738dcd9 (Section 2).

1 Figures
=========

The record check is not applicable in a run with ``--record``, which writes
the figures instead of comparing them. The following table gives the main
figures, from the sign-off reports of V8. The cells added and removed and
the nets rerouted count from release 1.4's frozen layout C18.

================================ ============== ============== ==============
Figure                           peach_xip      peach_xip_eco  peach_xip_metal
================================ ============== ============== ==============
run                              F3             E30            ML18
setup slack, SS                  +61.4 ps       +58.1 ps       +17.3 ps
hold slack, FF                   +7.5 ps        +5.3 ps        +5.2 ps
worst slew, SS (limit 0.32 ns)   0.262 ns       0.262 ns       0.264 ns
clock slew, TT                   36.9 ps        38.8 ps        38.8 ps
IR drop, VDD and VSS (limit 3%)  1.44%, 1.32%   1.44%, 1.32%   1.44%, 1.32%
power on the workload, TT        93.72 mW       94.19 mW       94.20 mW
cell area                        8,895.5 um2    9,231.9 um2    9,231.9 um2
cells (netlist and DEF)          51,978         54,720         54,720
cells added, removed             27, 45         3,145, 421     0, 0 (on E30)
nets rerouted                    164            5,978 (goals   181 on E30
                                                3,700 and      (goal 250)
                                                7,000)
spares used                      0 of 732       0 of 732       79 of 732
DRC deck, LVS                    pass, pass     pass, pass     pass, pass
================================ ============== ============== ==============

The own checks: the floorplan check (16 checks on each, the ECO and the
metal design against their start layouts, with no new cell in a channel),
the cells and SLVT share check (5.1%, 6.1% and 6.1%), the spares (all 732
free on F3 and E30, 79 in use on the metal design, one of them the slew
buffer, each kind within its reach), the four-state reset check, the scan
shift simulation (8 chains of 1,571 or 1,572 flops on F3, and of 1,600 or
1,601 on E30 and ML18), the clock wires of the metal design against E30's
(1,449 clock nets, none differs) and the clock check, whose figures are
given in the following table. The ECO's clock tail trim took one load cell
on E30.

============ ========== ========== ========== ==========
Design       Insertion  Skew SS    Skew TT    Skew FF
             SS
============ ========== ========== ========== ==========
peach_xip    288.9 ps   28.7 ps    25.2 ps    25.6 ps
ECO          293.8 ps   28.8 ps    25.4 ps    26.4 ps
metal        293.9 ps   28.9 ps    25.5 ps    26.2 ps
============ ========== ========== ========== ==========

The port registers stay within 16.7 ps of the mean arrival at every corner
on the three designs. ``make handoff`` on the same layouts wrote and
checked the views of the three designs (integration notes, Section 10).

2 V9
====

Run V9 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 738dcd9 (05:11 to 06:31, 79 minutes, beside CI's run on a clean clone for
11 minutes). Every own check passed and ``make signoff`` ended with exit
status 0. Every layout came out equal by ``cmp`` to V8's: release 1.4's
C18 and E26, F3 and E30 (``6_final.def`` and ``6_final.v``) and the metal
design (``spare_map.txt``, ``6_mapped.v``, ``6_final.def`` and
``6_final.v``), and so are the figures of Section 1.

.. code-block:: text

   SIGNOFF PASS peach_xip: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds V9's figures. Its rows for the frozen design and
the ECO are written again (setup +61.4 ps and +58.1 ps at SS, hold +7.5 ps
and +5.3 ps at FF, cell area 8,895.5 um2 and 9,231.9 um2, against release
1.4's +61.4 and +58.2 ps, +8.2 and +5.3 ps, 8,902.3 and 9,239.1 um2), and
the metal design's from +3.2 to +17.3 ps of setup at SS.
