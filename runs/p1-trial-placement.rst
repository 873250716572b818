==================================
P1: placement of the trial netlist
==================================

``make flow-ci`` (6 threads) took the netlist of T1 through floorplan, pins,
grid, scan and timing-driven placement in 7 min 21 s, then proved the placed
netlist equal to the RTL, ran the early sign-off on the placed DEF and the
floorplan check. The RTL and flow are those of commit 21f85c8.

================================== ==========================================
Figure                             Value
================================== ==========================================
Die                                338.85 x 135.54 um (5:2)
Core                               334.53 x 131.22 um
Placed cells (no taps, macros)     46,560
Design area                        24,212 um2, 55% of the core
Scan                               8 chains of 1,566 or 1,567 flops
SLVT share                         0.8% of cells
Setup WNS / TNS, func              +137.5 ps / 0
Setup WNS / TNS, shift             +479.1 ps / 0
Hold WNS, func / shift             +7.4 ps / +8.7 ps (ideal clocks)
Equivalence                        proved, 19 s
Early sign-off                     lock, placement, exceptions, constrained
                                   and sdc pass
Floorplan check                    15 checks pass
================================== ==========================================

The worst func paths end in the miss unit, for example
``u_miss_unit.g_bank[1].line[8]`` to ``entry_buffer[53]`` (+137.5 ps, 18
levels) and ``decoded[0]`` to ``select_buffer[0]`` (+140.2 ps, 32 levels).
An earlier netlist had the code table's step counter to ``first_code[12]`` at
+66.8 ps. Both modes meet the aim of -50 ps with margin, so no RTL change was
made for timing.

A global route outside the flow used 19.5% of the tracks, with 33 gcell
edges over their derated capacity, all with free tracks left. The tightest
spot is at (134.5, 93.5) um, just above the macro row.

Not run at this stage: the clock tree, hold with propagated clocks, routing,
DRC and IR drop. The illegal-macro and unconnected-supply stops of the flow
are in place but were not seen to fail.
