============================================
E1: range invalidation as an ECO of C5
============================================

The ECO takes the frozen design's routed database of run C5 (the layout
signed off by its whole sign-off) and brings the range invalidation change
into it (``make eco``, commit 31065b7, 4 threads on cores 8 to 11). The RTL
and bench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``,
applied to copies under ``build/peach_xip_eco``. The stage:

1. synthesises the patched RTL with the frozen design's synthesis script;
2. compares the fan-in cones of every register, macro input and output port
   of the two netlists by function (``scripts/eco_cones.py``), and writes the
   cones that changed, reusing every frozen gate that it proves equal to a
   new net in the routed database's own netlist;
3. removes the old cones' gates and buffers from a copy of the database,
   builds the new cones by register name, places the new cells by their
   connections with every frozen cell locked, puts the new flops into the
   scan chains beside a flop of their leaf clock net, repairs timing on the
   new logic, and routes incrementally (``flow/eco.tcl``);
4. fills, and writes the GDS with the frozen flow's merge.

The figures below are from the stage's log and reports
(``build/peach_xip_eco/6_final.log``). Slack is in ps, on the stage's own
extraction.

============================== ============ ============
Figure                         Before (C5)  After
============================== ============ ============
setup, func SS                 +75.4        +17.7
setup, shift SS                +465.6       +455.8
hold, func FF                  +6.0         +6.1
router markers                 0            0
cells, without taps, fillers   51,535       54,240
hold cells                     2,862        3,382
scan chains                    1,566-1,567  8 x 1,595
============================== ============ ============

The cone comparison found 1,247 changed endpoints, among them 813 changed
registers and 228 new ones (227 flops and one clock gate), with 4,116 cells
in their new cones. The stage removed 3,179 cells of the old cones, added
5,884 cells (new cones, boundary buffers, repair and hold cells) and
rerouted 9,277 nets by its own count. The sign-off counts rerouted nets by
comparing the wiring of the two DEFs, which also takes in the neighbours
that the router ripped up: 13,003 on the first ECO of C5. Its goals for the
ECO's size are at most 6,400 cells added and 13,300 nets rerouted, derived
in ``signoff/peach_xip_eco.toml``. The 80 core flops that the ring-domain
flops pushed out of the last chain moved to the other chains, so the eight
chains stay equal and the ring-domain flops stay last behind the lockup
latch. The scan shift simulation passes on the ECO's netlist.

The worst path through the new logic at SS runs from the invalidation
pass's set counter to the range compare's clear mask in bank 0:

.. code-block:: text

   Startpoint: u_bank0.sweep_index[2]$_SDFFE_PP0P_
   Endpoint:   u_bank0.g_range_compare.clear_mask[2]$_SDFFE_PP0P_
       323.99   clock network delay (propagated), launch
      1325.36   clock network delay (propagated), capture
        17.66   slack (MET)

It is 13 levels of OA332 cells for the 21-bit bound compares. The worst
hold paths at FF are host-port inputs into ``burst_address`` registers
(+7.9 ps and +8.6 ps), not paths of the new logic.

Two faults of the stage were found on this database and fixed before the
figures above. The trace of the existing chains stopped at an inverter of a
clock-cell type (CKINVDCx20) that repair had put on a chain of C5, and the
first complete ECO hung 64 new flops, the range compare's among them, on the
input net of the clock gate ``u_bank0.u_write_gate``, which arrives 120 ps
ahead of the register leaves, so those flops were clocked 120 ps early
(capture at 202.8 ps against a launch at 322.7 ps on the worst new path).
New flops now take only a register's leaf net.

The ECO's whole sign-off is part of the release run (R1).
