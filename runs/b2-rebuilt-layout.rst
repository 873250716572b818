===================================================
B2: layout rebuilt from the current RTL
===================================================

After B1 the whole flow was rerun from synthesis on the RTL of commit
e4e1306 with the layout scripts of commit a1888da (``make cts route
final``, which redid synthesis, floorplan and placement because the RTL had
changed). The sign-off was run on the checks that the rebuild can move
(``--only rtl,equiv,slack,electrical,clocks,structure,parasitics``). drc,
lvs, routing, gatesim, power and IR drop were not rerun, and their figures
stand from B1.

================== ============ ============ ============ ==============
Stage              func SS      func FF      func TT      Cells
                   setup/hold   setup/hold   setup/hold
================== ============ ============ ============ ==============
Clock tree         +97.8/+21.1  +268.5/+4.8  +222.2/+11.7 60,553
Global route       +62.7/+18.3  +263.1/+5.7  n/a          n/a
Routed, extracted  +94.5/+25.2  +286.7/+7.0  +229.8/+14.9 64,374 (58%)
================== ============ ============ ============ ==============

Slack is in ps. Shift mode had over +420 ps of setup at every stage and
corner. Before its repair, hold at FF after global routing was -26.4 ps
(TNS -817.6 ps). About 11,900 hold buffers were added in all, most of them
for scan hops between flops on different clock branches at FF. Global
routing had no overflow against the real tracks.

The sign-off passed rtl, equiv, structure, slack, parasitics and clocks
(setup +102 ps, hold +4.8 ps), and failed electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         slew/func/SS, slew/shift/SS: 5 pins over, worst 0.363 ns against 0.32
         (_43699_/A1, rebuffer23/A, _48928_/A1, rebuffer22/A, _43697_/Y)

The router's own extraction saw no pin over its limit, so no slew repair
runs after detailed routing. The project's clock check (``make check-clocks``)
fails the clock plan's targets at SS, while the sign-off's own clocks check
passes:

.. code-block:: text

   FAIL  core_clk SS: insertion 329.5 ps, limit 300
   FAIL  core_clk SS: skew 51.4 ps, limit 30
   FAIL  core_clk SS: 1104 port registers, farthest u_port1.rid[2]$_SDFFE_PP0P_/CLK +31.9 ps from the mean, window 30

After the tree the estimate had been 266 to 292 ps of insertion and
26.7 ps of skew, so routing of the tree added the difference. The SRAM clock
pins arrive at 294 to 348 ps at SS, up to 50 ps after the flops. The SLVT
share is 2.2% and the outline's aspect ratio exactly 2.5 (``make
check-cells``).

A whole sign-off was then started on the same layout and stopped after 30
minutes, before drc, routing, electrical and goals had reported, so it gave
no verdict. Every check that had reported by then passed, among them rtl,
equiv, gatesim, lvs, power, ir, slack and clocks (27 items in the log
``build/signoff_full.log`` of that run).

Open after B2, each in the pending list: the M6 via stacks of the grid, the
M4 spacing at three macro pins, five slew pins, the clock plan's insertion
and skew, and the first recorded figures.
