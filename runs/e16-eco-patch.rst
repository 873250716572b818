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

2 The patch stage
=================

From E16 on, ``make eco`` brings the change in as a patch of the routed
netlist (``scripts/eco_patch.py``, Specification Section 12.6). The script
takes the 1,247 changed endpoints of the cone comparison and, for each of
the 1,028 on frozen pins, walks the frozen cone back from the endpoint. At
each frozen gate it either keeps the gate, with one or more inputs on the
value that the new function needs of them, or drives the net anew from a
net of the new netlist, a frozen net or a two-input patch gate. The plan is
found on 6,144 simulation patterns. The solver then proves every endpoint
of the patched netlist against the new netlist, and each refuted endpoint
gives its counterexample to the patterns of the next round. The layout
stage applies the patch as before: moved pins, new cells placed by their
connections with every frozen cell locked, repair on the touched nets only,
and incremental routing in which the frozen clock nets keep their wires.

E16 was the first layout run of the stage (commit 288f586, goals committed
before it in 8b65a76). Its planner weighed each endpoint alone, so an
endpoint often built a cone of its own rather than reading a chain of kept
gates that an earlier endpoint had already paid for, and 31 endpoints that
were still refuted after five rounds were rebuilt whole. E17 counts the
gates, chains and new nets that earlier endpoints chose as free, and may
drive a net by a gate of two nets that read only the added registers (the
busy flags of both banks, for example). The rounds then converged with 3
endpoints rebuilt whole, and the patch fell from 2,405 to 2,331 new cells.

3 Runs against E15
==================

The figures of E15, E16 and E17 are given in the following table. The cell
and net counts are from ``scripts/eco_rerouted.py`` on the final DEFs of
C9 and each ECO, which count as the sign-off does, and the split of the
added cells by name from ``scripts/eco_picture.py``. Repair took out 30, 35
and 42 of the stage's own cone or patch cells and scan-enable buffers in
E15, E16 and E17, so the split counts the cells that the final netlists
hold. Flow slacks are the
stage's own extraction, sign-off slacks are from ``signoff run`` on the
ECO's configuration, and the clock figures from ``make eco-arrivals`` with
``scripts/check_clocks.py`` and ``scripts/clock_shift.py`` against C9's
arrivals. Times are in ps.

=========================================== ========== ========== ==========
Figure                                      E15        E16        E17
=========================================== ========== ========== ==========
cells added                                 5,369      3,038      2,967
  patch or cone cells                       4,089      2,389      2,308
  added registers and clock gate            228        228        228
  clock buffers                             43         44         42
  scan-enable buffers                       24         20         21
  repair buffers and logic                  310        165        187
  hold cells, repair and routed             675        192        181
cells removed                               2,909      413        365
cells resized or moved                      0          0          0
nets rerouted (the goal's figure)           12,792     6,003      5,741
  new nets                                  5,369      3,038      2,967
  removed nets                              2,909      413        365
  frozen nets with changed pins             3,614      1,842      1,716
  neighbours                                900        710        693
rectification points                        n/a        309        268
frozen gates rewired in place               n/a        1,714      1,765
frozen gates copied                         n/a        463        527
endpoints rebuilt whole                     1,247      31         3
setup, SS (flow)                            +28.0      +40.0      +38.6
hold, FF (flow)                             +7.0       +5.0       +5.0
setup, SS (sign-off)                        +58.1      +59.4      +50.0
hold, FF (sign-off)                         +4.3       +4.1       +3.3
clock insertion, SS                         287.9      286.5      287.2
clock skew, SS, TT, FF                      28.9, 27.8 28.8, 27.6 29.5, 28.2
                                            28.1       27.9       28.3
frozen sinks 8 ps or more later, SS         163        175        175
densest row region beside the tag copies    13.4%      12.8%      12.8%
scan chains                                 7 x 1,595  7 x 1,595  7 x 1,595
                                            1 x 1,596  1 x 1,596  1 x 1,596
sign-off                                    PASS (V5)  PASS (31)  PASS (31)
=========================================== ========== ========== ==========

E17's added cells by module and cause are given in the following table,
made by ``scripts/eco_breakdown.py`` (commit 2bc8f5f) from the two routed
netlists, the stage log and the patch report, as Section 1 made E15's. The
patch cells are split by the kind that the cone file gives them, and the
built cells that reach an added register count as new function. Repair took
out 23 patch cells, 19 scan-enable buffers and 4 of its own buffers, which
the table leaves out.

============================ ============ ==================== ========= ========== ======== ============ ============ ===== =======
Module                       New function For frozen endpoints Gate copy Patch gate Inverter Stage buffer Repair, hold Added Removed
============================ ============ ==================== ========= ========== ======== ============ ============ ===== =======
u_bank0                               296                   70         5          1        0            0           37   409      40
u_bank1                                18                   89        10          3        1            1           19   141      37
u_config_sync                         246                  140         4          0        0           19           48   457      39
u_crossbar                              0                    9         1          0        0            0            0    10       3
u_fill_engine.g_lane[0]                 0                    0         0          0        0            0            1     1       0
u_fill_engine.u_miss_unit               0                    4        10          0        2            0            4    20       0
u_fill_engine.u_offset_cache          240                  108        35          7        1           11          125   527      89
u_port0                                 0                   67        80          0        0            0           26   173      42
u_port1                                 0                   21       145          0        0            0           17   183       4
u_port2                                 0                   52        99          0        0            0           19   170      38
u_port3                                 0                   50       105          0        0            0            5   160      18
u_ring_node                           327                  135         3          1        0           24           20   510      55
shared                                 94                   40        15          1        1            8           47   206       0
total                                1221                  785       512         13        5           63          368  2967     365
============================ ============ ==================== ========= ========== ======== ============ ============ ===== =======

E17 holds 1,221 cells of new function (228 registers and 993 built cells)
and 512 copies of kept frozen gates, 429 of them in the four ports. The
new function of E15 in Section 1 is counted by another rule, by the nets
that a cell computes, so the two columns are not compared.

Both patch runs passed their whole sign-off (31 checks, goals included).
E17's sign-off setup slack is 9.4 ps below E16's and its hold slack 0.8 ps
below, and both stay met. Its least hold at FF (+3.3 ps) ends at an added
register, ``u_bank1.pass_active``.

The patch's own figures, from ``build/peach_xip_eco/eco_patch.rpt``, are
the following for E17: 995 cells in the cones of the added registers, and
for the frozen endpoints 791 cells built from the new netlist, 527 copies
of kept frozen gates, 13 patch gates and 5 inverters. 382 frozen nets are
read by the new cones. The frozen density of those rows is 8.8%.

The largest rectification points of E17 are listed in the following table
(the report names every point). Fanout is that of the frozen net, and the
endpoints are the frozen endpoints whose patch passes through the point.

============ ====== ===================== ========= ==================================================
Frozen net   Fanout Driven by             Endpoints First endpoint
============ ====== ===================== ========= ==================================================
_016089_     5      net of the new design 173       u_crossbar.last_grant[2]
_012285_     2      net of the new design 122       u_port0.burst_address[11]
_012287_     3      net of the new design 117       u_bank0.install_read
net5138      3      net of the new design 100       u_port1.burst_active
net6212      10     net of the new design 79        u_port0.burst_address[0]
_027142_     1      net of the new design 70        u_port2.burst_address[10]
net5136      5      net of the new design 44        u_bank1.lookup_port[0]
net6695      46     net of the new design 43        u_bank0.u_tag_ram.u_macro/wd_in[0]
============ ====== ===================== ========= ==================================================

The changed frozen endpoints of E17 by module and pin, with the points
that serve them, are given in the following table, from the groups of the
patch report (script of commit 22cf745 on E17's netlists, whose patch it
leaves unchanged). The clock gate enables count each gate's copies.

============================= ================== ========= ======
Module                        Endpoint pins      Endpoints Points
============================= ================== ========= ======
u_port0 to u_port3            register inputs    476       81
u_crossbar                    register inputs    4         6
u_bank0, u_bank1              register inputs    202       40
u_bank0, u_bank1              clock gate enables 14        4
u_bank0, u_bank1              tag macro wd_in    128       14
u_bank0, u_bank1              tag macro addr_in  16        14
u_bank0, u_bank1              tag macro ce, we   4         4
u_fill_engine.u_offset_cache  register inputs    36        18
u_fill_engine.u_offset_cache  macro wd_in        32        32
u_fill_engine.u_offset_cache  macro addr_in      24        6
u_fill_engine.u_offset_cache  macro ce, we       6         4
u_fill_engine.u_miss_unit     register inputs    16        8
u_config_sync                 register inputs    41        40
u_ring_node                   register inputs    29        26
============================= ================== ========= ======

The ports' 476 endpoints need 81 points in all, because the pass closes
their address channel through the crossbar's accept and each port's own
accept, which are spread over several frozen nets. The configuration and
ring registers need nearly a point each, because the new items and
addresses change each register's load terms.

These are the places where the pass enters the frozen logic: the
crossbar's and the ports' accept terms, which the pass closes like a
sweep, the banks' install and lookup control, and the tag macro's write
data. Behind them, the kept frozen gates carry the change to the
registers.

4 Paths and picture
===================

The worst setup path through the new cells of E16 and E17 is the new
function's own: from ``u_bank0.sweep_index[3]`` through the 21-bit bound
compares (a chain of 14 OA332 and AO cells) to
``u_bank0.g_range_compare.clear_mask[2]``, +40.0 ps on E16 and +38.6 ps on
E17 on the stage's extraction. E1 met the same path at +17.7 ps. The patch
does not touch it, and the RTL of the compare was not changed. The worst
hold at FF through the new cells is +5.3 ps on E16, and 12 and 12 delay
cells were put on the routed wires of E16 and E17 ahead of scan and ring
inputs.

.. image:: ../doc/figures/eco_patch.png

The picture (``scripts/eco_picture.py``, E17 over C9) shows the patch's
cells in blue, the added registers in green, clock buffers in red,
scan-enable buffers in orange, repair and hold cells in cyan and magenta,
and removed frozen cells as black crosses. The patch sits where the logic
that it changes sits: the ring and configuration registers in the north
west, the port and crossbar logic under the north pins, the compare and
pass control in the upper half of the region beside tag copy 0, and the
offset cache's pass at the mouth of the channel beside its 256x32 macros.
745 of E17's 2,967 cells lie in the two regions held for the ECO (25%,
against 28% of E15's), and 101 in the channels between facing macro pins,
most of them the offset pass's cells and repair buffers ahead of the
offset macros' address and enable pins. The channels are soft blockages
for the placer alone, and the routing of E17 has no router violation.

5 Faults of the stage
=====================

``make eco-patch-fault`` plants a fault in the proved patch of E17: one
rewired pin of a kept frozen gate (``_046017_/A``) is left on its frozen
net. The stage's proof then refutes the patch and stops::

   Planted fault: _046017_/A left on its frozen net
   Proof, fault: 1257 endpoints, 280 over every input pattern, 976 of 976 by the solver, 1 not proved
   ERROR eco_patch: the patch is not proved at 1 endpoints, first u_bank0.install_read$_SDFF_PP0_/D, behind the rewired pin _046017_/A

``make eco-cones-fault`` gives the stage a new netlist with a cell that no
Liberty file defines, and it stops naming the cell (``_045547_ is a
AND2x9_ASAP7_75t_L``). Both targets passed on E17's build.

6 Not done or open
==================

- The aim of 2,500 cells and 5,000 nets is not met. The function itself
  takes 1,223 cells, and the frozen endpoints 1,336, most of them copies of
  kept gates whose frozen output other logic still reads (ports and
  crossbar, 432 of the 527) and the bit-wise write data and held word of
  the tag macros. No RTL rewrite of the ECO was tried to shrink them.
- The planner is greedy in endpoint order and its costs are estimates. No
  bound on the smallest patch was computed.
- The SS skew of E17 is 29.5 ps, 0.5 ps under the limit (E16 28.8 ps).
  The latest sinks are frozen (``u_bank0.g_way[2]`` data macro and
  ``u_port2.rdata``), which the added loads on the frozen tree made about
  2 ps later than in C9.
- The new clock gate's output net is of signal type in the DEF, where the
  frozen gates' are of clock type. The sign-off's clock checks pass, and
  the effect on routing rules was not checked.
- The breakdown by module was made for E15 and E17, not for E16. Its
  removal bookkeeping on E17 is bounded rather than exact: the log counts
  29 buffers taken out by repair, and 28 of the cells gone can be traced by
  name.
- 101 cells of E17 (102 of E16) stand in the channels between facing
  macro pins, which the frozen design keeps free.

7 E18: the ECO on C10
=====================

E18 is the ECO stage run on C10, the frozen design with spare cells (record
c10-spare-cells.rst), from commit bde9a8e, with two fixes of the review of
release 1.3 at their cause:

- C9 itself holds 1,174 cells in the channel boxes between facing macro
  pins, repair buffers and the drivers of the macro pins, because the
  channels are soft blockages for the placer alone. The ECO's own cells are
  now kept out: those that land in a channel or its mouth are legalised
  again with the channels as hard blockages. The floorplan check has an
  item for cells that the frozen DEF does not hold in a channel; it fails
  on E17's DEF (99 cells below the macro row's top, by their outlines) and
  passes on E18's (0 and 0).
- The new clock gate's output net has clock use. E18 was built a second
  time from the same commit without that line (E18s), to see what it
  changes. The net's extracted capacitance is 2.32 fF against 2.20 fF, its
  resistance 683 ohm in both, and the router laid it differently. The
  stage's setup at SS was +26.4 ps against +28.0 ps and its hold at FF
  +5.9 ps against +5.7 ps; the clock arrivals of E18 differ from E18s by
  -1.3 to +2.0 ps at SS, and the SS skew is 27.5 ps in both. Clock use is
  kept because the net carries a clock, as the frozen gates' nets do, and
  the metal change's clock wire comparison then holds it with them.
- The ECO picture names each kind in the image (doc/figures/eco_patch.png
  of E17; E18's is not drawn).

The figures of E18 are given beside E17's in the following table. The
cell and net counts are the sign-off's figures, the clock plan is from
``make eco-arrivals`` with ``scripts/check_clocks.py``.

=========================================== ========== ==========
Figure                                      E17        E18
=========================================== ========== ==========
cells added                                 2,967      2,953
cells removed                               365        368
cells resized or moved                      0          0
nets rerouted (the goal's figure)           5,741      5,730
  new nets                                  2,967      2,953
  removed nets                              365        368
  frozen nets with changed pins             1,716      1,717
  neighbours                                693        692
setup, SS (flow)                            +38.6      +26.4
hold, FF (flow)                             +5.0       +5.9
setup, SS (sign-off)                        +50.0      +54.2
hold, FF (sign-off)                         +3.3       +1.5
clock insertion, SS                         287.2      289.2
clock skew, SS, TT, FF                      29.5, 28.2 27.5, 25.7
                                            28.3       27.0
ECO cells in the channels and mouths        101        0
spares free and unmoved                     n/a        683 of 683
sign-off                                    PASS (31)  PASS (31)
=========================================== ========== ==========

E18's sign-off gives SIGNOFF PASS with 31 checks (``signoff run
signoff/peach_xip_eco.toml`` in a clean worktree of bde9a8e, 15 minutes).
``make check-spares`` on E18's DEF finds every spare free and in place.
The hold at FF fell from +3.3 to +1.5 ps. The worst hold path at FF is a
scan hop, from the new register ``u_fill_engine.u_offset_cache.pass_word[28]``
behind the new clock gate (clock at 165.4 ps) into the scan input of the
frozen ``u_bank1.result_data[6]`` (clock at 188.2 ps), whose data arrives
30.3 ps after its clock edge.

E19 is the same stage run on C12, the frozen design with the spare plan
that holds the display priority patch (record c10-spare-cells.rst,
Section 5). It gives SIGNOFF PASS with 31 checks: 2,965 cells added, 367
removed, 5,798 nets rerouted, setup +50.1 ps at SS and hold +4.1 ps at FF
by the sign-off, the clock plan at 288.9 ps and 27.1, 25.1 and 26.4 ps of
skew at SS, TT and FF, 27 and 70 cells moved out of the channels and none
left, and all 754 spares free.
