=======================================================
C19 to F3, E27 to E30, ML13 to ML18: symbol read change
=======================================================

A symbol read's answer crossed from ``core_clk`` to ``ring_clk`` one bit at
a time, and a core reset cleared it in the same edge as its acknowledge.
The mend (commit 20228a2) keeps the answer out of the core reset and takes
it in the ring as one word under the synchronised acknowledge. This record
covers the layouts of the three designs that the change reached. The RTL,
its test and the documents are described in the specification, Sections
1.3, 6.2 and 15, and in review row DR-39.

1 Cause
=======

``response_payload_symbol`` was written at core edge C0 and ``acknowledge``
rose at C1. Both were in the core reset branch of ``config_sync``, and the
eight answer bits crossed through eight ``bit_sync`` chains beside the
acknowledge's. A core reset whose first edge fell just before the ring's
first sample of the acknowledge cleared both at one edge, and flip-flops
caught in that change resolve independently, so the acknowledge's first
stage could keep its 1 while answer bits took 0. The ring then sent a 0x84
response with 0x00 or a part of the symbol, with no flag, and did not repeat
the read. The core-to-ring bound of 1000 ps was the whole lead of the symbol
over the acknowledge, and the crossing list declared the word as eight
synchronisers.

The new bench run ``test=symbol_reset`` with the bound checker
``tb/config_sync_bounds.sv`` shows it on the RTL of release 1.4 (the
checker fired 275 times, ``read-back symbol changed from ff to 00 with the
acknowledge high``) and passes on the mended RTL (450 rounds, 355 answered
at the first acknowledge and 95 sent again). Zero-delay simulation shows no
torn word itself, so the checker holds the cause: the answer must not
change while the acknowledge is high or rising.

The other crossings were read for the same cause. The ring-to-core payload
is cleared by a ring reset at the edge that clears ``request``. The core may
capture a torn payload there, but it applies an item only after four more
samples of ``request_synced`` high, and ``request`` reaches the first
synchroniser stage within one core period, so such a capture is dropped
unapplied. Every other crossing is a single level.

2 A new layout of the frozen design: C19 and E27
================================================

C19 is the flow of release 1.4 run on the mended RTL. The sign-off on it
(every check but the bench-based ones and record) passed, crossings 8 of 8
and slack 45 of 45, with +54.1 ps of setup at SS and +8.1 ps of hold at FF in
the flow's extraction. The new placement gave the clock tree 46.3 ps of skew
at SS, against C18's 28.7 ps and the clock plan's 30 ps:

.. code-block:: text

   INFO  core_clk SS: 12137 registers and 17 memories, insertion 249.9 to 296.2 ps, register mean 269.5 ps, skew 46.3 ps
   FAIL  core_clk SS: skew 46.3 ps, limit 30
   FAIL  core_clk TT: skew 38.4 ps, limit 30
   FAIL  core_clk FF: skew 34.6 ps, limit 30

Whole subtrees of the builder's distribution sat 11.6 ps early
(``clkbuf_leaf_25_core_clk``, 605 registers) to 8.6 ps late on the routed
wires, and one group of gates had a builder buffer more than the rest
(``clkbuf_leaf_38_core_clk``, gates at 249 ps against 198 ps). Three
attempts on C19's placement missed the plan:

====== ================================================ =========== ===========
Build  Change                                           Skew SS     Skew TT, FF
====== ================================================ =========== ===========
C19    flow of release 1.4                              46.3 ps     38.4, 34.6
C19b   distribution buffers sized to their subtrees'    40.9 ps     34.0, 34.4
       mean, at the tree stage and at global route
C19c   C19b, then gates and leaves sized on the         65.9 ps     not measured
       extracted wires, their nets routed again
C19d   C19b with a builder skew limit of 42 ps          40.9 ps     34.0, 34.4
====== ================================================ =========== ===========

In C19c each change rerouted the distribution net that fed the cell, and
the new topology moved whole groups by up to 20 ps. In C19d the builder
built the same tree. The range invalidation ECO on C19b (E27) ended at
44.5 ps of skew at SS, with its clock trim aimed at C19b's own skew, and the
display priority patch on E27 found no frozen nets that carry the request
function behind the ECO's port logic:

.. code-block:: text

   Patch: 1162 new cells (built 1065, copy 82, inverter 5, patch 10)
   ERROR spare_map: patch cell metal_159 (AND2) has no free spare of its kind (112 needed, 38 free)

The spares of a new frozen layout cannot take the metal change, and its
tree misses the plan, so C19 and E27 were dropped. Their flow changes were
taken out again (commit de77db7).

3 A range ECO rebuilt on C18: E28 and E29
=========================================

Release 1.4's frozen layout and its range invalidation ECO were built
again from their commit by that tree's own Makefile (``make
release-base``): C18r with C18's clock figures (28.7, 25.2 and 25.7 ps at
SS, TT and FF) and E26r with E26's (3,125 cells added, 376 removed, 28.9 ps
at SS), its list of excepted cells equal by ``cmp`` to release 1.4's.

E28 is the range ECO built on C18r from the mended RTL and the rebased
patches. Its patch took the ports' accept logic apart differently from
E26's, with seven endpoints rebuilt whole, among them
``u_port1.burst_address[24]``, and the metal change on it (ML14) missed
setup at SS by 60.5 ps in the stage's timing, on a path from port 3's
slot count through the request spares and four of E28's new cells into
port 1's burst address. With ten rounds of the patch's planning and proof
in place of six, no endpoint was rebuilt whole (E29), but the metal change
on it (ML15) still missed, by 43.6 ps at SS in the sign-off (52
endpoints), with 7 pins over the slew limit. E26's own patch, made again
on C18r from the RTL of release 1.4, had rebuilt five endpoints of port 2,
which the change does not lengthen, so the patch of the same change on the
same layout falls differently with the synthesis of a slightly different
RTL.

4 The change as an ECO on each released layout: F1 to F3, E30, ML16 to ML18
===========================================================================

The change is built instead as an ECO on each signed-off layout, so that
C18's tree and E26's patch stay: on C18r with no patch (F, the frozen
design) and on E26r with the range patches (E30, the ECO design), and the
metal change follows on E30. The ECO's patch script had refused a register
that the new netlist no longer holds, and the stage had balanced the chains
only where new flops made the last one long. Both now take the other case:
removed registers are listed in the patch and taken out by the stage, and
core flops of the longest chains join the last chain's core part when
removed ring flops leave it short. F1's sign-off failed its structure check
on a hold buffer left with an undriven input behind a removed flop:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 59 s
           fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold10592.A

The bypass now hands the net after the old hop's buffers to the sweep (F2,
structure 7 of 7, every check but record passed). On E26 the patch met
E26's own names (``the layout already holds eco_0``), so the stage's cells
and nets take the prefix ``fix`` (F3 and E30). The ECO design's frozen
check counts from C18, and its first list of excepted cells named four
cells that E26 had added and the change removed, which C18 never held; the
list now holds only the removed cells of C18 (421). The metal change on
E30 (ML16) passed slack in the sign-off (45 of 45) and failed electrical on
one net: the map put ``spare_19_4`` 83 um from the weak frozen AND5x1 that
drives one of its inputs.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 617 s
           fail slew/func/SS: 7 pins over; worst spare_19_4/A 0.3271 ns (at most 0.32), _062561_/A 0.321 ns (at most 0.32)

The metal route now hands a net's spare loads to the free spare buffer
nearest its driver when the net is over the slew limit on the extracted
wires (ML17: ``spare_16_10``, 31.6 um from the driver). ML17's whole
sign-off passed every check but record (setup +16.6 ps at SS, hold +5.2 ps
at FF). The first release run then mapped four of the change's cells to
other spares than ML17: the spare map summed each cell's nets in set
order, which changes from one process to the next, so near-ties fell
differently. With the nets in sorted order (commit 738dcd9) the map is the
same under every hash seed tried and equal to that release run's, and the
metal layout built from it (ML18) equals the release run's by ``cmp``
(``spare_map.txt``, ``6_mapped.v``, ``6_final.def``, ``6_final.v``).

The figures of the layouts are given in the following table, from each
stage's own log (cells and nets by the stage's count, timing on its own
extraction).

=========================== ========== ========== ========== ========== ==========
Figure                      F3         E30        ML14       ML15       ML18
=========================== ========== ========== ========== ========== ==========
start                       C18r       E26r       E28        E29        E30
cells added                 27         24         0          0          0
cells removed               45         49         0          0          0
nets rerouted               107        96         185        186        182
setup at SS (stage)         +46.0 ps   +45.8 ps   -60.5 ps   -62.1 ps   +1.7 ps
hold at FF (stage)          +7.7 ps    +7.6 ps    +7.7 ps    +7.8 ps    +7.5 ps
skew of core_clk at SS      28.7 ps    28.8 ps    n/a        n/a        n/a
=========================== ========== ========== ========== ========== ==========

5 Open
======

- The figures above are the stages' own. The sign-off figures of F3, E30
  and ML18 are those of the release runs (runs/v8-release.rst).
- C19, E27 and ML13 are recorded from this machine's logs, which are not
  kept. Their flow changes were taken out again (commit de77db7).
