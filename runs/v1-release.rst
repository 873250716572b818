==========================================
V1: release run from a clean checkout
==========================================

Run V1 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 31065b7, with an empty build folder (23:49 to 00:51, 61 minutes on
15 cores). It built the frozen design from synthesis to GDS, ran its whole
sign-off and the project's own checks, then built the ECO from that layout
and ran the ECO's sign-off and own checks.

The frozen design came out bit for bit equal to run C5 (the same digests of
``1_synth.v``, ``3_place.def`` and ``6_final.def``), so the flow repeats
exactly at its pinned thread counts. Its sign-off:

.. code-block:: text

   SIGNOFF PASS peach_xip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of C5: setup +95.1 ps at SS and hold +5.4 ps at FF,
IR drop 1.81% on VDD and 1.32% on VSS, 92.99 mW on the workload, worst slew
0.242 ns. Of the own checks, the floorplan check (15 of 15), the cells and
SLVT share check (2.8%), the four-state reset check and the scan shift
simulation passed, and the clock check failed the clock plan as the pending
list states:

.. code-block:: text

   FAIL  core_clk SS: insertion 311.7 ps, limit 300
   FAIL  core_clk SS: skew 46.6 ps, limit 30
   FAIL  core_clk TT: skew 45.9 ps, limit 30
   FAIL  core_clk FF: skew 47.0 ps, limit 30

The ECO (the same layout as E1) failed its sign-off:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 76 pins over; worst u_fill_engine.u_offset_cache.pass_word[23]$_DFF_P_/CLK 0.5942 ns
         fail port_buffers: 44 ports meet logic with no buffer or pad between
   FAIL  slack        44 of 45 items passed
         fail pulse_width/func/SS: -0.055652 ns, u_fill_engine.u_offset_cache.pass_word[23]$_DFF_P_/CLK
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 428.12 ps (at most 60), u_fill_engine.u_offset_cache.pass_word[23]$_DFF_P_/CLK
   SIGNOFF FAIL peach_xip_eco (not signed off): 27 passed; failed: slack, clocks, electrical

Its other checks passed, frozen, equiv, rtl, gatesim, lvs, drc, routing, ir
and power among them. The causes and fixes are in the record of E1 to E3,
and the ECO's sign-off after the fixes (E3) is given there and in the
README. A second release run of both designs at the final commit was not
made, so the release of both designs from one clean checkout is still open.
