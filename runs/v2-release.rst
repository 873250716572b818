=============================================
V2: release run of 1.0 from a clean checkout
=============================================

Run V2 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d34aa36, with an empty build folder (04:05 to 05:14, 69 minutes on
15 cores, with the CI job of the same commit beside it for its first 14
minutes). It built the frozen design from synthesis to GDS, ran its whole
sign-off and the project's own checks, then built the ECO from that layout
and ran the ECO's sign-off and own checks. ``make handoff`` then wrote and
checked the views of both designs in the same clone.

The frozen design came out bit for bit equal to runs C5 and V1 (the same
digests of ``1_synth.v``, ``3_place.def`` and ``6_final.def``), and the ECO
bit for bit equal to run E9 (``6_final.def``). The two sign-offs:

.. code-block:: text

   SIGNOFF PASS peach_xip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 30 passed; not applicable: antenna, levels, faults, record

The following table gives their main figures, from the sign-off reports.

================================ ================== ==================
Figure                           peach_xip          peach_xip_eco
================================ ================== ==================
setup slack, SS                  +95.1 ps           +80.4 ps
hold slack, FF                   +5.4 ps            +2.0 ps
worst slew, SS (limit 0.32 ns)   0.242 ns           0.245 ns
IR drop, VDD and VSS (limit 3%)  1.81%, 1.32%       1.81%, 1.32%
power on the workload, TT        92.99 mW           93.39 mW
cell area                        8,813.7 um2        9,119.2 um2
cells added, nets rerouted       n/a                5,556, 12,783
                                                    (at most 6,400,
                                                    13,300)
DRC deck, LVS                    pass, pass         pass, pass
================================ ================== ==================

Of the own checks, the floorplan check (15 of 15), the cells and SLVT share
check (2.8% and 3.0%), the four-state reset check and the scan shift
simulation (8 chains of 1,566 to 1,567 flops, and of 1,595 in the ECO)
passed on both designs. The clock check failed the clock plan on both, as
the pending list states, and so ``make signoff`` ended with an error:

.. code-block:: text

   peach_xip
   FAIL  core_clk SS: insertion 311.7 ps, limit 300
   FAIL  core_clk SS: skew 46.6 ps, limit 30
   FAIL  core_clk TT: skew 45.9 ps, limit 30
   FAIL  core_clk FF: skew 47.0 ps, limit 30
   peach_xip_eco
   FAIL  core_clk SS: insertion 318.0 ps, limit 300
   FAIL  core_clk SS: skew 52.5 ps, limit 30
   FAIL  core_clk TT: skew 46.4 ps, limit 30
   FAIL  core_clk FF: skew 47.8 ps, limit 30

The port registers stay within the 30 ps window of the mean arrival at all
three corners on both designs (worst +20.9 ps and +24.1 ps at SS). The run's
figures are recorded in ``runs/signoff.csv``. The bench run
``test=ring_release`` is not part of the sign-off and was not run here; it
fails on the frozen RTL, as the pending list states.
