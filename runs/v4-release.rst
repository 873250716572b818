=============================================
V4: release run of 1.1 from a clean checkout
=============================================

Run V4 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit d983431, with an empty build folder (08:01 to 09:35, 94 minutes on 15 cores, with the
sign-off of run E12 beside it for its first 45 minutes). It built the frozen
design from synthesis to GDS, ran its whole sign-off and the project's own
checks, then built the ECO from that layout and ran the ECO's sign-off and
own checks. ``make handoff`` then wrote and checked the views of both
designs in the same clone. Run V3, the same from commit 6d155af, was
stopped by hand during its frozen sign-off, so that the release would carry
the ECO's hold margin on the inputs (run E12).

The frozen design came out bit for bit equal to run C6 (the same digests of
``1_synth.v``, ``3_place.def`` and ``6_final.def``), and the ECO bit for bit
equal to run E12 (``6_final.def``). The two sign-offs:

.. code-block:: text

   SIGNOFF PASS peach_xip: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS peach_xip_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check was not applicable in the clone, which had no copy of the
locked limits beside it to compare with. ``signoff run --only lock`` of both
configurations passed in the working checkout of the same commit, whose
limit files the clone holds unchanged.

The following table gives their main figures, from the sign-off reports.

================================ ================== ==================
Figure                           peach_xip          peach_xip_eco
================================ ================== ==================
setup slack, SS                  +97.0 ps           +62.0 ps
hold slack, FF                   +9.3 ps            +4.1 ps
worst slew, SS (limit 0.32 ns)   0.242 ns           0.278 ns
IR drop, VDD and VSS (limit 3%)  1.44%, 1.32%       1.44%, 1.32%
power on the workload, TT        92.98 mW           93.45 mW
cell area                        8,762.5 um2        9,080.2 um2
cells added, nets rerouted       n/a                5,634, 13,208
                                                    (at most 6,400,
                                                    13,300)
DRC deck, LVS                    pass, pass         pass, pass
================================ ================== ==================

Of the own checks, the floorplan check (15 of 15), the cells and SLVT share
check (2.9% and 3.3%), the four-state reset check and the scan shift
simulation (8 chains of 1,566 to 1,567 flops, and of 1,595 to 1,596 in the
ECO) passed on both designs. The clock check failed the clock plan on both,
as the pending list states, and so ``make signoff`` ended with an error:

.. code-block:: text

   peach_xip
   FAIL  core_clk SS: insertion 315.2 ps, limit 300
   FAIL  core_clk SS: skew 46.7 ps, limit 30
   FAIL  core_clk TT: skew 36.9 ps, limit 30
   FAIL  core_clk FF: skew 39.2 ps, limit 30
   peach_xip_eco
   FAIL  core_clk SS: insertion 320.0 ps, limit 300
   FAIL  core_clk SS: skew 49.4 ps, limit 30
   FAIL  core_clk TT: skew 39.7 ps, limit 30
   FAIL  core_clk FF: skew 38.8 ps, limit 30

The port registers stay within the 30 ps window of the mean arrival at all
three corners on both designs (worst +25.8 ps and +25.4 ps, at FF). The
run's figures are recorded in ``runs/signoff.csv``. The registered bench run
``test=ring_reset`` now ends with a frame in the first ring cycle after the
release, and passed in both sign-offs.

``make handoff`` in the same clone (4 minutes) wrote the views of both
designs and passed their check (23 of 23 items on each). Their sessions read
the same slacks as the hand-offs of C6 and E12 in the integration notes. The
fast models' least hold is +0.4 ps on the frozen design and +2.6 ps (func)
and +0.9 ps (shift) on the ECO, so no input asks for more hold than an ideal
edge gives.
