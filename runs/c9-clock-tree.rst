==================================================
D1 to D3, K1 to K10, C7 to C9: the core clock tree
==================================================

The routed frozen layout of run C6 missed the clock plan of the
specification (Section 1.3): 315.2 ps of insertion and 46.7 ps of skew at SS,
36.9 and 39.2 ps at TT and FF. The builds below changed the tree's structure
and nothing else: RTL, bench, constraints and the other stages stayed as in
release 1.1. Run C9 meets the plan at all three corners.

1 Cause
=======

The sinks are 12,101 registers and 17 memory clock pins. 10,195 of the
registers sit behind 161 clock gates, and the 128 or 154 registers of a wide
gate spread over up to 140 um of the strip, so that the builder gave each
such gate a tree of its own of three levels, with a root buffer ahead of it.
Those trees were the latest sinks. The per-level arrivals of the routed C6
tree (``make clock-levels``, SS, mean of early and late) are given in the
following table. The gates sit at levels 4 to 6, and their registers hang
one or two buffers below them.

======= ====== ================= ================= ============================
Level   Cells  Input (ps)        Output (ps)       Cells
======= ====== ================= ================= ============================
1       1      33.8              67.7              BUFx24 (root)
2       1      92.2              127.2             BUFx16f
3       5      135.4 to 142.2    164.0 to 170.5    BUFx12f, BUFx16f
4       29     164.6 to 179.3    185.4 to 203.9    buffers, 3 gates
5       108    186.5 to 210.3    211.2 to 241.2    89 gates, buffers
6       191    211.4 to 249.4    241.6 to 278.6    68 gates, gate root buffers
7       727    242.6 to 279.4    268.9 to 308.2    leaves
8       6      269.2 to 270.2    292.2 to 295.1    leaves
======= ====== ================= ================= ============================

2 Builds at the tree stage
==========================

Each build below ran ``flow/cts.tcl`` up to the scan restitching, without
the timing repair, from the placed database, and was judged with
``scripts/check_clocks.py`` on the placement's estimates. D1 to D3 and K1 to
K4 ran on C6's placement, K5 to K10 on C7's, which differs from C6's only by
the clock layers that the placer reads (M6 and M7 for the tree nets). These
builds were made from the working copy; the committed flow builds K10 with
the sizing at global route added (C9). The mode
``CLOCK_STRUCTURE = designed``, which built the trunk of D3 with the gate
copies of K6, was taken out of the flow, and commit 529452f holds it.

===== ============================================================= ========= ===== ===== =====
Build What changed                                                  Insertion Skew  Skew  Skew
                                                                    SS (ps)   SS    TT    FF
===== ============================================================= ========= ===== ===== =====
D1    trunk from the pin to the centre (BUFx24, one repeater), a    422.4     186.5 143.4 121.7
      spine of three levels to 8 columns, a register tap and a
      gate tap per column, the builder below the taps
D2    one-stage trunk, spine of two levels to 4 taps shared by the  409.7     70.2  62.8  60.7
      registers and gates, the builder in two passes (gates first,
      then the taps, balanced against them)
D3    D2 with the gates copied by column (8 columns), and the trunk 337.2     43.3  37.7  36.1
      and spine nets on the wide rule before the estimate
K1    the builder's own tree from the pin over the gate copies of   300.2     41.8  40.5  41.3
      D3
K2    K1, memories and late leaves to the register mean            288.5     34.4  26.4  25.4
K3    K2, the trees behind the gates by script (gates as ICGx4,     276.9     32.7  26.1  26.3
      BUFx12f leaves of 16 registers), the builder on core_clk with
      the gates' trees standing
K4    K3, leaves sized to the register mean (three rounds)          275.6     28.3  24.9  25.4
K5    K4, every gate at the centre of its registers                 286.5     39.9  34.3  31.9
K6    K5, the registers in the channels below the macro row         275.1     31.7  25.3  25.7
      grouped apart
K7    K6, leaf groups capped at their share: the builder moved its  293.7     34.9  30.9  29.8
      root 18 um from the pin
K8    K7, root beside the pin                                       279.0     34.9  30.9  29.8
K9    K6, root beside the pin (the same at 7 and 8 threads)         275.5     31.7  25.3  25.7
K10   K9, the gates sized before the leaves (two rounds)            274.9     27.6  22.5  24.2
===== ============================================================= ========= ===== ===== =====

The centre-fed trunks missed the budget of Section 11.9 of the specification
before routing. Their trunk and spine reached the taps at 168 ps (D3) to
213 ps (D1), and the per-level arrivals of D3 show where the rest went: the
builder put a root buffer at each tap (168 to 197 ps) and at each gate, one
to three levels fed the gates (201 to 265 ps at the gates' clock pins), and
the gates' own trees ended at 294 to 328 ps. The trees behind the gates set
the insertion, and the gate copies were what narrowed the spread (D2 to D3,
70.2 to 43.3 ps). The builder's own tree from the pin reached the gates at
levels 4 to 6 by 145 to 223 ps in C6, so K1 and later keep it and replace
only what is below the gates.

3 Routed builds
===============

C7 is K4 routed, C8 is K9 routed, and C9 is K10 routed with the gates and
leaves sized again on the global routes (``flow/route.tcl``), since the
global routes foretold C8's routed arrivals within 3 ps on average with a
spread of 2.3 ps, against 26 ps and 2.9 ps for the placement's estimates.
The figures are from each run's clock arrivals report
(``5_route_reports/clock_arrivals.tsv``) and its extracted timing.

================================ ========== ========== ========== ==========
Figure                           C6         C7         C8         C9
================================ ========== ========== ========== ==========
insertion, largest, SS           315.2 ps   305.3 ps   288.4 ps   284.8 ps
register mean, SS                287.4 ps   276.8 ps   270.9 ps   270.4 ps
skew, SS                         46.7 ps    44.3 ps    33.5 ps    29.0 ps
skew, TT                         36.9 ps    35.8 ps    27.3 ps    27.8 ps
skew, FF                         39.2 ps    32.4 ps    26.2 ps    28.0 ps
port registers from the mean, SS 19.8 ps    15.2 ps    14.0 ps    14.4 ps
setup, SS (flow)                 +88.7 ps   +88.1 ps   +98.4 ps   +60.5 ps
hold, FF (flow)                  +9.9 ps    +9.8 ps    +9.7 ps    +9.4 ps
================================ ========== ========== ========== ==========

C7's latest registers were those of one gate placed 59 um from its
registers, whose stage took 51 ps at SS routed, so every gate is now placed
at the centre of its registers (K5). C8's latest group had a builder buffer
of two loads ahead of its gate, which its routed wires made 35 ps later
than estimated (the mean was 26 ps). C9 differs from C8 by the sizing of
the gates (K10) and by the sizing on the global routes, and the two
together took the routed SS skew from 33.5 to 29.0 ps, with 1.0 ps to
spare. Which of the two gained how much was not measured apart. The global
routes' estimate of C9 after its sizing (the database that detailed routing
starts from) reads 253.7 to 288.3 ps at SS, a skew of 34.7 ps, against C8's
34.4 ps there, so on these two runs that estimate did not foretell the
routed difference.

The per-level arrivals of the routed C9 tree are given in the following
table. The builder's levels 1 to 4 are the trunk and the distribution, the
gates sit at levels 5 and 6, and the leaves at level 7.

======= ====== ================= ================= ============================
Level   Cells  Input (ps)        Output (ps)       Cells
======= ====== ================= ================= ============================
1       1      26.1              57.4              BUFx24 (root, beside the pin)
2       1      80.1              110.7             BUFx12f
3       3      116.7 to 122.7    145.2 to 149.9    BUFx8 to BUFx16f
4       7      147.5 to 152.8    174.1 to 180.9    BUFx8 to BUFx16f
5       82     175.8 to 193.5    200.9 to 244.5    gates and buffers
6       455    201.1 to 251.5    230.9 to 271.9    gates and buffers
7       838    231.7 to 259.6    258.5 to 282.3    leaves
======= ====== ================= ================= ============================

The tree has 386 clock gates (161 of the netlist and 225 copies, ICGx2 to
ICGx5) and 1,001 buffers, of which 807 are leaves behind the gates and 17
feed the memories, against 161 gates and 907 buffers in C6. The hold cells
of the final netlist (HB1 to HB4) fell from 2,096 cells (136.8 um2) in C6
to 1,723 (110.0 um2) in C9. The clock tree's cells, gates included, take
3.55 mW of C9's 93.65 mW on the sign-off's workload at TT (3.8%), against
2.87 mW of C6's 92.98 mW (3.1%), from ``signoff run --only power`` on each
final layout.

4 ECO on the new tree
=====================

E13 built the ECO on C9 with the ECO flow of release 1.1. Its cone check
stopped at first on the resized gates, which it now accepts
(``--resized``). The ECO then met timing (+33.8 ps setup, +3.5 ps hold at
FF), but its SS skew was 33.2 ps: the new gate's tap joined
``clknet_leaf_3_core_clk``, the router laid that net again from scratch,
and the new topology put 8 to 14 ps on 546 frozen registers and a memory
behind it. In E14 the frozen tree's clock nets keep their wires when they
gain a pin, and the router adds the new pins to them, which took the skew
to 29.5 ps. The sign-off's equivalence check then failed on E14:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 496 s
           fail registers: 221 of 12766 registers' next states differ from
           the synthesised netlist: u_bank0.install_counter[0], ...

The ECO gave five changed gates their new enable, but not the gates'
copies, which kept the old enable cone. In E15 an endpoint on a gate's
enable or test enable is one on each of its copies too (10 copy pins), and
the old cones go with the sweep (2,909 cells removed, 10 more than E14).
E15's equivalence and RTL checks passed in a partial sign-off, and the
release run V5 built E15 again bit for bit and signed it off whole.

================================ ========== ========== ==========
Figure                           E13        E14        E15
================================ ========== ========== ==========
insertion, largest, SS           291.9 ps   287.9 ps   287.9 ps
skew, SS                         33.2 ps    29.5 ps    28.9 ps
skew, TT                         28.9 ps    27.4 ps    27.8 ps
skew, FF                         28.1 ps    27.7 ps    28.1 ps
frozen sinks 8 ps or more later  547        161        163
setup, SS (flow)                 +33.8 ps   +30.3 ps   +28.0 ps
hold, FF (flow)                  +3.5 ps    +5.1 ps    +7.0 ps
cells added                      5,365      5,368      5,369
equivalence                      not run    failed     passed
================================ ========== ========== ==========

The rerouted nets of the ECO are split by ``scripts/eco_rerouted.py``,
which compares the frozen and the ECO final DEFs net by net and counts the
same nets as the sign-off's figure. The split of release 1.1 (C6 and E12)
and of E15 on C9 is given in the following table.

================================ ========== ==========
Nets whose wiring differs        E12        E15
================================ ========== ==========
new nets                         5,634      5,369
removed nets                     3,143      2,909
frozen nets with changed pins    3,601      3,614
frozen neighbours                830        900
total (the goal's figure)        13,208     12,792
================================ ========== ==========

The neighbours are nets whose pins and cells did not change. 89 of E12's
are nets that the ECO script took up and whose pins ended as before; the
other 741 come from the router, which moves frozen wires aside to lay the
new ones (640 of them keep 75 to 99% of their wire, and 816 of the 830 lie
within about 4 um of the ECO's cells). Two variants of E12's routing,
built once each, gave a DEF identical to E12's: the global route allowed
to leave congestion, and every untouched net held under dont_touch while
routing. The neighbours therefore cannot be confined with the router's own
settings, and they stay in the goal's count (review table, DR-24).

5 What was not done
===================

The trunk net of C9 carries the wide rule, but the router laid all of its
segments at the default width (TAPER in the DEF), and its wire took 22.7 ps
routed against 10.7 ps estimated. A trunk on the wide rule would take about
10 ps off every arrival. The SS skew of C9 is 1.0 ps under the limit and
that of E14 0.5 ps under it, so a small change to the tree can undo it. The
sizing never moves a gate or leaf to another net: feeding a late gate one
level higher was tried in K2 to K9 and never narrowed the spread, so the
code was taken out. The clock tree's share of the power counts the tree's
cells and the wires they drive, not the clock pins inside the registers.
