==============================================
E16 onwards: the ECO as a netlist patch
==============================================

1 E15 by cause
==============

Run E15 added 5,369 cells to the database of C9 and removed 2,909, counted
as the instances of one routed netlist that the other lacks, without fillers
and taps, which is the stage's own count and the sign-off figure.
``scripts/eco_breakdown.py`` puts the cells of the stage and of repair under
their cause by name, and counts a cone cell as a rebuilt copy when each of
its outputs, with every new register held at 0, is proved to compute a
non-constant net of the frozen netlists, and as new function otherwise. A
cell goes to the module of the endpoints that it serves or drives, or to the
shared row where there are several, and a removed cell to the modules that
it fed.

The breakdown is given in the following table. The last column counts the
cells of new function whose every endpoint computes its frozen function
with the new registers at 0.

============================ ============ ============ ============ ============ ===== ======= ===============
Module                       New function Rebuilt copy Stage buffer Repair, hold Added Removed Unchanged cones
============================ ============ ============ ============ ============ ===== ======= ===============
u_bank0                               388          198            1          325   912     453              95
u_bank1                               125          201            1          216   543     391             107
u_config_sync                         377           51           22           52   502     126             130
u_crossbar                              1            4            0            0     5       6               1
u_fill_engine.g_lane[0]                 0            0            0            1     1       0               0
u_fill_engine.u_miss_unit             270           74            0           59   403      28             270
u_fill_engine.u_offset_cache          339          189           11          146   685     278             100
u_port0                               137          226            0           42   405     416             137
u_port1                               128          233            0           17   378     372             128
u_port2                               128          230            0           25   383     375             128
u_port3                               116          226            0           11   353     338             116
u_ring_node                           454           42           26           24   546      72             127
shared                                143           37            6           67   253      54              49
total                                2606         1711           67          985  5369    2909            1388
============================ ============ ============ ============ ============ ===== ======= ===============

New function is the 228 new registers and 2,378 of the 4,089 cone cells
left in the netlist. The stage buffers are 39 leaf, 3 branch and 1 gate tap
clock buffers and 24 scan-enable buffers. The stage adds no boundary buffer.
A new load joins the boundary net itself or, for 201 of 8,085 loads, a
frozen buffered copy of it. Repair and hold is 304 repair buffers, 6 cells of
logic that repair rebuilt, 645 hold buffers of repair and 30 delay cells on
the routed wires. Every count matches the stage log
(``build/peach_xip_eco/6_final.log``), the scan-enable and repair buffers
once the 36 buffers that repair took out are counted (44 and 320 were made),
and the script stops where one does not. The table was made by the
following command on the E15 build folder, in 50 s on two cores. ::

   LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM python3 scripts/eco_breakdown.py \
       --frozen-netlist build/peach_xip_eco/frozen/6_final.v \
       --eco-netlist build/peach_xip_eco/6_final.v \
       --cones build/peach_xip_eco/eco_cones.txt \
       --log build/peach_xip_eco/6_final.log \
       --removed build/peach_xip_eco/6_final_removed.txt \
       --frozen-synth build/peach_xip_eco/frozen/1_synth.v

The script stopped with exit 1 on three bad inputs: the cone file without
the cell line of ``eco_2000`` ("eco_2000 has connections but no cell line"),
the same file without its connections and with the summary lowered by one
("cannot classify eco_2000: it is no cell of the cone file"), and the ECO
netlist with ``rebuffer10326`` renamed ("cannot classify patch_buffer10326
(INVx1_ASAP7_75t_L): no rule of the ECO stage or of repair names it").

The split between new function and rebuilt copies depends on the reading.
Every one of the 1,018 changed frozen endpoints computes its frozen function
with the new registers at 0. Synthesis has merged the new terms into complex
gates, so 1,388 cells of new function compute no frozen net and still serve
only such endpoints, among them every one counted in the ports and the miss
unit. Read by endpoints, new function is 990 cone cells and the 228
registers (1,218 cells), against 2,606 read by nets and 1,560 in the
estimate of the specification (Section 12.5). Neither reading was checked
against the RTL.

The following points were not checked or are open:

- A cone output that computes a frozen net only inverted counts as new
  function.
- Repair took out 20 of the 44 scan-enable buffers of the stage, and the
  enable pins of 32 new flops now hang on repair buffers (``rebuffer4232``,
  ``rebuffer4236``). These count under repair. The 6 cells that repair
  rebuilt from 10 cone cells also count under repair.
- The shared row holds 253 added and 54 removed cells. Counting each under
  its first module would move them into the rows above.
- The script read netlists and the log only. The routed database and the
  sign-off reports were not read, and no sign-off check was run.
