=============================================================
C6 and E10 to E12: the ring node change and its layouts
=============================================================

The interface description says that a ring frame starting in the first ring
cycle after ``ring_rst_n`` rises is taken. On the frozen RTL it was dropped,
and the bench run ``test=ring_release`` failed:

.. code-block:: text

   ERROR ring cycle 330 no response to a read
   ERROR cycle 4648 register 0d reads 00000000, expected 0000005a
   BENCH FAIL

The reset synchroniser holds the ring node in reset for two edges after the
pin rises, and the node's input register was cleared on every edge of the
reset, so the frame's first byte was lost and the rest of the frame was
taken as the tail of a cut frame. The input register is now cleared on the
first edge of a reset only (one new flop, ``reset_seen``) and samples the
ring for the rest of it, so the first byte is at position 0 when the node
leaves reset (commit 9eb04ef, the one RTL change after the freeze). The
sign-off allows 12 bench runs, so the case joined the registered run
``test=ring_reset``, which ends with it, and the ECO's ring reset run repeats
its range case with the range writes in that first cycle (commit 494cda1).

========================================== ============ ============
Bench run                                  Frozen RTL   Changed RTL
========================================== ============ ============
``test=ring_release``                      FAIL (2)     PASS
``test=ring_reset``, with the case         FAIL (2)     PASS
ECO ``test=ring_reset +range=ring_reset``  n/a          PASS
========================================== ============ ============

The bench, coverage and mutant runs of the sign-off pass on the changed RTL
(98.7% of lines and 97.7% of branches, every mutant killed).

C6: the frozen design built again
=================================

Run C6 is the frozen flow of C5 on the changed RTL, unchanged in every
script and setting. Synthesis gave 42,351 cells (12,538 registers). The
flow's extracted timing came out at +88.7 ps of setup at SS and +9.9 ps of
hold at FF, with no router marker, and the whole sign-off passed every check
but the recorded figures, which the release run renews:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 4904, recorded as 4902 (within 0.02)

================================ ========== ==========
Figure                           C5         C6
================================ ========== ==========
sign-off setup, SS               +95.1 ps   +97.0 ps
sign-off hold, FF                +5.4 ps    +9.3 ps
cells, without taps and fillers  51,535     51,144
hold cells                       2,862      2,643
SLVT share                       2.8%       2.9%
IR drop, VDD and VSS             1.81%,     1.44%,
                                 1.32%      1.32%
clock insertion, SS              311.7 ps   315.2 ps
clock skew, SS, TT, FF           46.6,      46.7,
                                 45.9,      36.9,
                                 47.0 ps    39.2 ps
================================ ========== ==========

The tree differs from C5's, as any small change of the netlist moves the
placement. Its latest and earliest sinks at SS are both memories (the
symbol table of lane 0 at 315.2 ps, an offset way at 268.5 ps); the
registers alone span 269.6 to 308.0 ps, and their middle 98% spans 34 ps.
The clock plan therefore stays in the pending list with these figures.

E10: the ECO on C6
==================

Run E10 was built twice. The ECO stage of run E9, run unchanged on C6,
ended at -7.3 ps of hold at FF:

.. code-block:: text

   ECO hold endpoints under 3 ps on the routed wires: 100
   ECO timing after (func_ff): setup WNS 267.6 ps, hold WNS -7.3 ps
   HOLD -7.31 u_fill_engine.g_lane[2].u_decode_lane.u_symbol_ram.u_macro/wd_in[3]
   HOLD -6.77 u_fill_engine.g_lane[2].u_decode_lane.u_symbol_ram.u_macro/wd_in[6]

Both endpoints were above the 3 ps margin when the delay cells were chosen,
and fell below it when the cells' nets were routed again next to them. The
memory is clocked 56 ps after the launching register at FF, and 20 ps of
that came from the ECO: the new clock gate of the offset cache's pass, fed
two levels above its flops' leaves from ``clknet_4_0_0_core_clk``, put a
long wire on that net, which slowed its buffer's stage by 20 ps, and with
it about 1,200 registers and the five memories behind it (the symbol table
of lane 0 from 315.2 to 337.5 ps at SS). Built again with the check
repeated after each round (up to three), E10 took 108 delay cells and then
4 more, and its whole sign-off passed every check but the recorded figures,
at +65.4 ps of setup and +1.2 ps of hold. Its clock check read 337.5 ps and
65.9 ps of skew at SS.

E11: the gate on a buffer of its own
====================================

In E11 the new gate takes its clock from a ``BUFx12f`` placed beside the
nearest load of the net one level higher (``clknet_leaf_20_core_clk``,
28.6 um from the gate), so that the long wire hangs on that buffer, and the
frozen net takes only a short stub. The buffer's delay takes the place of
the level that was given up.

================================== ========== ========== ==========
Figure                             E9 (C5)    E10 (C6)   E11 (C6)
================================== ========== ========== ==========
setup, func SS, stage              +57.4      +49.8      +50.4
hold, func FF, stage               +3.5       +3.2       +3.1
delay cells on the routed wires    0          112        12
cells added                        5,556      5,677      5,599
ECO clock insertion, SS            318.0      337.5      320.0
ECO clock skew, SS                 52.5       65.9       49.4
ECO clock skew, TT and FF          46.4, 47.8 56.9, 54.2 39.7, 38.8
================================== ========== ========== ==========

E11's whole sign-off passed every check but the recorded figures, at
+62.3 ps of setup at SS and +2.5 ps of hold at FF.

E12: hold on the inputs for the hand-off models
===============================================

The hand-off of E11 wrote fast models whose hold on six host inputs fell
short of an ideal input edge, by up to 6.6 ps and 38.3 ps in all:

.. code-block:: text

   Hand-off timing func FF: setup WNS 279.2 ps, TNS 0.0 ps, hold WNS -6.6 ps, TNS -38.3 ps
   -6.61 port0_araddr[1] -> u_port0.burst_address[1]$_SDFFE_PP0P_
   -5.89 port0_araddr[7] -> u_port0.burst_address[7]$_SDFFE_PP0P_

The models are written without the port driver of the constraints, which
delays an input by about 10 ps at FF: the same endpoint read +3.1 ps with
it, and on C6 ``ring_in_frame`` read +9.9 ps with it and +0.4 ps in the
model. In E12 the routed hold check keeps 13 ps on paths from the inputs,
the routed margin of 3 ps and the driver's 10 ps. It put 37 delay cells in,
then 10 more, and the fast models' least hold is +2.6 ps in func and +0.9 ps
in shift, with setup unchanged at +50.4 ps and the clock figures of E11.

================================== ========== ==========
Figure                             E11        E12
================================== ========== ==========
setup, func SS, stage              +50.4      +50.4
hold, func FF, stage               +3.1       +4.4
delay cells on the routed wires    12         47
cells added                        5,599      5,634
fast models' hold, func and shift  -6.6, -6.6 +2.6, +0.9
================================== ========== ==========

E12's sign-off figures are those of the release run V4
(``v4-release.rst``), which built it again bit for bit.
