======================================================
V10: release run of 1.6 from a clean checkout
======================================================

Release 1.6 changes the benches and one row of the interface description.
The RTL, the constraints, the flow and every layout are those of release
1.5. The frozen design's extra bench gains ``test=corners``, which the ECO
and metal designs run too, and the metal design's own bench gains the
display priority case with all four ports at bank 1 (``s1-mutant-draws.rst``).
The bench patches of the ECO and the metal change were rebased onto the
new bench. Interface 5.2 now gives STATUS[1] as 0 for 4 ring cycles between
the reload's last register and its reload done.

Run V10 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 2418e5e, with an empty build folder (08:51 to 09:53, 62 minutes on
15 cores, beside CI's run on a clean clone for 10 minutes). The clone stood
beside the locked limits, so the lock check ran in the three sign-offs.

.. code-block:: text

   SIGNOFF PASS peach_xip: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS peach_xip_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed and ``make signoff`` ended with exit status 0.
Every layout came out equal by ``cmp`` to V9's: release 1.4's C18 and E26,
F3 and E30 (``6_final.def`` and ``6_final.v``) and the metal design
(``spare_map.txt``, ``6_mapped.v``, ``6_final.def`` and ``6_final.v``).
The GDS files of F3 and the metal design differ from V9's in the dates of
their library and structure headers alone: record by record, with those
dates left out, they are equal. ``runs/signoff.csv`` as V10 wrote it equals
V9's, so the figures of ``v8-release.rst``, Section 1, hold unchanged.

The function checks of the three sign-offs gave the following figures.

=============== ============ ============ ================ ===========
Design          Mutants,     Control      Coverage,        Gate runs
                all                       lines, branches
=============== ============ ============ ================ ===========
peach_xip       30 of 30     20 of 20     98.7%, 97.7%     24 pass
peach_xip_eco   30 of 30     20 of 20     98.6%, 97.6%     24 pass
peach_xip_metal 30 of 30     20 of 20     98.6%, 97.7%     24 pass
=============== ============ ============ ================ ===========

The metal design's 30 of 30 compares with 29 of 30 in V9, where mutant 21
survived. The gate-level runs cover the designs' own benches, so the bank 1
priority case ran on the metal design's synthesised and final netlists.
The sign-off runs the extra bench on the RTL alone. ``test=corners`` was
run by hand on the six netlists of V10, with the sign-off's own gate-level
builds, from random starts 1 to 3: all 18 runs ended in BENCH PASS. Runs
from an all-ones start were not made.
