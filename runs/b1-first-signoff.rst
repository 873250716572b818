==============================================
B1: first whole sign-off on a routed layout
==============================================

The placed design of P1 was taken through the clock tree, routing, fill and
the GDS merge (``make cts route final``, 8 threads), and the whole sign-off
ran on it (``make signoff``, 18:18 to 18:50). Its netlist came from the RTL
of commit 9a5d908, and the layout scripts were those that commit a1888da
holds, in an earlier state. It is the first run of every check in both modes
at SS, TT and FF.

The verdict was SIGNOFF FAIL, with 25 checks passing and four failing:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
         fail registers: 478 of 12527 registers' next states differ from the RTL:
         u_bank0.install_data[0] ... and 473 more
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 158 of 'Max. vertical width of M6 : 640nm' at (51.06, 112.91) ...
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 3 ... u_offset_way_ram ... at 152.464 44.184 um
   ERROR record       runs/signoff.csv has no row for peach_xip

The rtl failure is not a fault of the layout. Commit e4e1306 had made every
read of the fill path in range after the netlist was synthesised, so the
RTL defined values (the install data of buffer numbers 6 and 7) that the
netlist had been free to choose. B2 rebuilds from the current RTL.

The M6 markers lie under the M8 straps, where the M5 to M8 via stacks leave
M6 pads 54 nm wide and 1.536 um tall, so the grid's connection from M5 to M8
must be changed. The three M4 spacing markers sit at ``rd_out`` pins of the
lower macro of three middle pairs, which the router can reach only past a
neighbouring obstruction.

================================ ================
Figure                           B1
================================ ================
Setup slack, SS                  +112 ps
Hold slack, FF                   +4.6 ps
core_clk insertion, SS           300.5 ps mean
Clock skew (sign-off)            41.7 ps
Port register skew (sign-off)    20.9 ps
Power, workload                  93.0 mW (86.1 mW of it in the macros, estimate)
Static IR drop                   1.09% (7.6 mV), limit 3%
Utilisation                      57.9%
Placed cells                     59,737
DRC markers judged               158, on 96 of 476 windows
Router markers                   3
================================ ================

Power and IR drop rest on the typical-only SRAM views and on the macro loads
of the specification, so they are estimates.
