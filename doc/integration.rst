============================
Peach-XIP Integration Notes
============================

1 Design
========

Peach-XIP is the compressed execute-in-place flash cache of the display
microcontroller, delivered to the chip as one hard block, ``peach_xip``, in
ASAP7. The block is 338.85 x 135.54 um with its long side north. It contains
17 SRAM macros in one row along the south edge and runs at 1.0 GHz on
``core_clk``, with its register ring on ``ring_clk``. Its function and
ports are given in the Peach-XIP Interface, and its structure in the
Peach-XIP Specification.

Release 1.5 hands off three designs, each built as an ECO on its signed-off
layout of release 1.4 to take the symbol read change (specification,
Section 15): the frozen design (run C18 with the change), which holds spare
cells, the range invalidation ECO (run E26 with the change) and the display
priority change built on the ECO in metal alone. Section 10 gives their
hand-off figures. Sections 2 to 8 give those of release 1.3 (runs C9 and
E17), whose floorplan, pins, macro placement, grid and clock plan C18
keeps, where no later figure is named.

1.1 Views
---------

``make handoff`` writes the views of the frozen design into
``build/peach_xip_fix/handoff/``. When ``build/peach_xip_eco/6_final.odb`` exists,
it also writes the views of the ECO into ``build/peach_xip_eco/handoff/``
under the same file names, so the ECO replaces the frozen design file for
file. The views are listed in the following table.

=========================== ============================================ ==============================
File                        Contents                                     Source
=========================== ============================================ ==============================
peach_xip.gds               layout, macros as empty cells                copy of the final GDS
peach_xip.lef               abstract, pins and obstructions              final database
peach_xip.v                 netlist of the final layout                  copy of the final netlist
peach_xip_func_SS.lib       timing model, func mode, SS                  final database, SS parasitics
peach_xip_shift_SS.lib      timing model, shift mode, SS                 final database, SS parasitics
peach_xip_func_FF.lib       timing model, func mode, FF                  final database, FF parasitics
peach_xip_shift_FF.lib      timing model, shift mode, FF                 final database, FF parasitics
peach_xip_SS.spef           parasitics for the SS corner                 extracted from the final database
peach_xip_TT.spef           parasitics for the TT corner                 extracted from the final database
peach_xip_FF.spef           parasitics for the FF corner                 extracted from the final database
peach_xip_func.sdc          constraints of func mode, as timed           written from the final database
peach_xip_shift.sdc         constraints of shift mode, as timed          written from the final database
pin_order.txt               pin order, by edge                           copy of ``flow/pin_order.txt``
pin_placement.txt           edge, layer and centre of every pin shape    final database
macro_placement.txt         instance, master, location and orientation   final database
SHA256SUMS                  digests of the files above                   ``make handoff``
=========================== ============================================ ==============================

The netlist, the SPEF and the constraints name the flat instances of the
layout. The macros are the kit's abstract SRAMs (fakeram), which have a LEF
view and a typical Liberty view only, so the GDS holds them as empty cells and
the chip must supply their layouts. Timing through the macros rests on their
typical-only views, derated by 10%, and is an estimate.

``make handoff-check`` holds the views to the pin order, the layers of
Section 2 and the committed macro placement, and ``make handoff`` runs it
last. ``make handoff-check-fault`` shows that it fails on a copy with one pin
on M4, one macro moved and the slow model in place of the fast one.

2 Pins
======

2.1 Groups and edges
--------------------

Signal pins are on the north and west edges only. The north edge follows
the order of the memory interconnect, and the west edge carries the ring,
the clocks and resets, and scan. The groups are given in the following table,
with the span of their pin centres as placed in run C9, which are those of
run C6 (``pin_placement.txt``).

======== ================== ====== ============== ==========================
Edge     Group              Pins   Layers         Span (um)
======== ================== ====== ============== ==========================
north    port0 AR           45     M5, M7         x 4.332 to 22.572
north    port0 R            137    M5, M7         x 22.992 to 79.504
north    port1 AR           45     M5, M7         x 79.932 to 98.172
north    port1 R            137    M5, M7         x 98.576 to 155.088
north    port2 AR           45     M5, M7         x 155.532 to 173.772
north    port2 R            137    M5, M7         x 174.224 to 230.672
north    port3 AR           45     M5, M7         x 231.084 to 249.372
north    port3 R            137    M5, M7         x 249.808 to 306.256
north    flash request      34     M5, M7         x 306.684 to 320.400
north    flash return       34     M5, M7         x 320.844 to 334.544
west     ring               18     M5, M7         y 131.220 to 113.503
west     clocks and resets  4      M5, M7         y 112.461 to 109.335
west     scan               18     M5, M7         y 108.293 to 90.576
======== ================== ====== ============== ==========================

2.2 Order and shapes
--------------------

The order of every pin is given by ``flow/pin_order.txt``, which
``flow/pin_order.py`` writes from the rule of the Peach-XIP Interface,
Section 2.5. It lists the north edge from west to east and the west edge from
north to south. Within a group the signals follow the tables of the
interface, and every bus has bit 0 westmost. The pins alternate between M5
and M7 along each edge, starting with M5, at an average pitch of 0.415 um on
the north edge and 1.042 um on the west edge.

The pin shapes of run C9, the same as those of C6, are given in the following table. Every shape
touches the die edge. A west pin is five minimum widths wide, so that the
router's via enclosure onto it stays inside the die, and it is reached from
inside by vias, because both layers run north.

====== ====== ========================= ==========================
Edge   Layer  Across the edge (um)      Into the block (um)
====== ====== ========================= ==========================
north  M5     0.024                     0.192
north  M7     0.032                     0.192
west   M5     0.192                     0.120
west   M7     0.192                     0.160
====== ====== ========================= ==========================

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other in function mode, and both
enter on the west edge. In shift mode ``ring_clk`` comes from the same test
clock as ``core_clk``, in phase, with its rising edge within 4 ns of that of
``core_clk`` at the pins (Section 6). Their periods and uncertainties are set by the constraints as given in
the following table.

========== ========== ========== ============= =============
Clock      func       shift      Setup         Hold
           period     period     uncertainty   uncertainty
========== ========== ========== ============= =============
core_clk   1 ns       10 ns      30 ps         10 ps
ring_clk   10 ns      10 ns      300 ps        10 ps
========== ========== ========== ============= =============

The insertion delays of the built trees of the frozen design (run F3, the
tree of release 1.4's C18) are given in the following table. The register
mean, the range and the skew are as ``scripts/check_clocks.py`` reads them
from the clock arrivals report of the layout
(``6_final_reports/clock_arrivals.tsv``). The range and the skew include
the clock pins of the 17 macros.

========== ====== ============== ================== ==========
Clock      Corner Register mean  Range (ps)         Skew (ps)
                  (ps)
========== ====== ============== ================== ==========
core_clk   SS     272.8          260.2 to 288.9     28.7
core_clk   TT     209.2          200.3 to 225.5     25.2
core_clk   FF     175.3          166.8 to 192.3     25.6
ring_clk   SS     102.9          98.0 to 105.5      7.6
ring_clk   TT     74.2           70.8 to 76.5       5.7
ring_clk   FF     58.8           56.3 to 61.0       4.8
========== ====== ============== ================== ==========

The ``core_clk`` tree meets the clock plan, 300 ps of insertion and 30 ps
of skew, at all three corners. Its root buffer stands beside the pin, and
the tree builder's trunk and distribution (on M6 and M7 with double width
and spacing) feed the clock gates, those of the netlist and copies of them
by column of the register area, each placed at the centre of its registers
and driving them directly or through leaf buffers. The memories' clock pins
hang at the depth of the leaves and arrive 264.1 to 288.9 ps after the
``core_clk`` pin at SS. Every port register is clocked within 15.8 ps of the
register mean at SS and 12.7 ps at FF, inside the window of 30 ps that the
port budgets assume. The timing models carry the insertion delays in their
arcs, so the chip balances its own tree against the models and not against
the block's clock pin.

3.2 Resets
----------

Each domain has its own reset synchroniser, which asserts asynchronously and
releases on the second rising edge of its clock. The reset pins are active
low and need no timing relation to the clocks for their release. Their
assertion reaches the synchroniser and the ready gates within one period of
their clock, as the constraints bound it. In shift mode ``scan_mode``
bypasses both synchronisers, and each reset pin acts as a plain synchronous
input of its domain. What each reset does alone is summarised in the
following table from the Peach-XIP Specification, Section 8.

============ ========================== =================================================================
Reset        Synchroniser               Effect alone
============ ========================== =================================================================
core_rst_n   u_core_reset_sync          The host ports and the flash return close at the assertion.
                                        Bursts in progress are abandoned. After release the tags are
                                        swept (256 cycles) and the configuration is reloaded from the
                                        ring, and the ports open 1.0 to 1.4 us after release. The
                                        xSPI controller must be reset with ``core_rst_n``.
ring_rst_n   u_ring_reset_sync          The ring registers return to their reset values, which disables
                                        the cache. The core keeps its contents, bursts already accepted
                                        complete, and later bursts receive SLVERR until software enables
                                        the cache again.
============ ========================== =================================================================

The core reset never reaches the ring domain, and the ring reset never
reaches the core domain. At power-up both are asserted, and the ports open
once the ring has sent its reset values.

4 Power
=======

4.1 Supply pins and straps
--------------------------

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps (15 of VDD and 16 of VSS in run C9), and the chip's grid must connect
to every one of them. The grid that ``flow/power_grid.tcl`` builds is given
in the following table, as the final DEF of run C9 holds it.

=========== =========== =========== ================== =================================
Layer       Direction   Width (um)  Pitch per net (um) Placement
=========== =========== =========== ================== =================================
M1, M2      rails       0.018       0.54               on every row boundary
M5          vertical    0.120       5.4                VDD and VSS 0.192 um apart
M5 (macros) vertical    0.120       2.7                over every macro, onto its M4 pins
M6          horizontal  0.288       5.4                VDD and VSS 0.384 um apart
M7          vertical    0.544       21.6               under every M9 strap
M8          horizontal  1.6         21.6               VDD and VSS 10.8 um apart
M9          vertical    1.6         21.6               VDD and VSS 10.8 um apart, pins
=========== =========== =========== ================== =================================

Each layer joins only the layers next to it, so M8 reaches M6 through the M7
straps. The M9 straps run from y 2.151 to 133.389 um. The first VSS strap is
centred at x 7.16 um and the first VDD strap at x 17.96 um.

4.2 IR drop
-----------

The block is one flat level. Its limit is a static drop of 3% of 0.7 V
(21 mV) on each rail, measured from its own M9 supply pins with ideal
supplies on them. In the chip the drop of the chip's grid, from the bumps to
those pins, adds to the block's own, so the chip's grid must deliver the
supply to every M9 strap of the block within what the block leaves of the 3%.

The drop that the sign-off of run V5 measured is given in the following
table, at the block's total power of 93.65 mW on the sustained workload
(func mode, TT). It is the drop of run C6 to the tenth of a millivolt,
because the memories' loads set it. The last column is 3% less the block's drop, rounded down,
and is the most that the chip's grid may drop on that rail at the block's
supply pins.

====== =========== ======== ============================================== ===================
Rail   Worst drop  Share of Location (um)                                  Left to the chip's
                   0.7 V                                                   grid
====== =========== ======== ============================================== ===================
VDD    10.10 mV    1.44%    symbol table macro of lane 2 at                1.55% (10.8 mV)
                            (181.840, 23.328)
VSS    9.21 mV     1.32%    symbol table macro of lane 0 at                1.68% (11.7 mV)
                            (171.310, 22.944)
====== =========== ======== ============================================== ===================

No document divides the 3% between the two levels in any other way. The
figures are estimates, because the SRAM loads are the specification's
estimates (3 mW per 256x128, 2 mW per 256x64 and 1.2 mW per 256x32) and the
activity comes from a simulation without cell delays. The remainder holds for
this layout alone, and a new layout of the block, the ECO's included, changes
it.

5 Timing
========

5.1 Port budgets
----------------

The constraints set the port delays given in the following table. Every
delay counts from the mean clock arrival at the block's registers, through a
reference pin at a register near that mean (``-reference_pin`` in the written
constraints), so the chip's registers must be clocked at that mean. The inside
budgets are derived in the Peach-XIP Interface, Section 7.

======================================== ====== =========== ============ ============ ============
Ports                                    Mode   Clock       Input max    Output max   Min (both)
======================================== ====== =========== ============ ============ ============
portN inputs and outputs                 func   core_clk    400 ps       400 ps       0 ps
flash inputs and outputs                 func   core_clk    500 ps       500 ps       0 ps
ring_in, ring_out                        func   ring_clk    4.5 ns       4.5 ns       0 ps
scan_in, scan_out                        func   core_clk    450 ps       450 ps       0 ps
portN, flash, scan_in, scan_out[6:0],    shift  core_clk    4.5 ns       4.5 ns       0 ps
core_rst_n
ring_in, ring_out, ring_rst_n,           shift  ring_clk    4.5 ns       4.5 ns       0 ps
scan_out[7]
======================================== ====== =========== ============ ============ ============

In func mode the assertion of ``core_rst_n`` is bounded to 1 ns and that of
``ring_rst_n`` to 10 ns, and neither has a hold check. ``scan_en`` and
``scan_mode`` are held by case analysis in both modes (low in func, high in
shift), so neither the constraints nor the timing models time their
transitions, and the chip must treat them as static test signals. Inputs are
driven by a BUFx2_ASAP7_75t_R cell in the constraints, and every port is
loaded with 5 fF. Times in the constraints and models are in ps and
capacitances in fF.

5.2 Timing models and parasitics
--------------------------------

Each corner is written in a session of its own, with the clock trees
propagated and the parasitics of that corner read, because with several
corners loaded the fast model takes the slow clock-to-output and hides hold.
The models are written from a copy of the constraints without the
``set_driving_cell`` lines, so that the port driver is not counted into every
arc. The chip's own drivers and loads then apply. The models state the
nominal conditions of their corner (0.63 V and 100 C at SS, 0.77 V and 0 C at
FF). They leave out the constraints' exceptions that name a ``-to`` clock,
which are the bounds between ``core_clk`` and ``ring_clk``. Every port is
timed against one clock, so no arc of the models rests on them. The
clock-to-output delays of the models of run C9 reach 621.5 ps at SS and
391.6 ps at FF.

The kit provides one set of extraction rules, with a single model, for every
corner. The three SPEF files therefore hold the same resistances and
capacitances, and the corners differ only in their cell libraries. In the
hand-off of run C9 the net capacitances of the three files were equal (52,886
nets each).

The worst slacks seen in the hand-off sessions of run C9 (written by the
release run V5) are given in the following table. The session of the
constraints as timed reads the original constraints with the port drivers,
and gives the block's own figures. The model sessions have no port drivers,
so an input arrives with an ideal edge. At FF the least hold slack is then
+2.2 ps, from ``ring_in_data[6]`` into ``u_ring_node.in_data[6]``, and the
models carry it as a hold arc on that pin.

=================================== ====== ============ ============
Session                             Mode   Setup WNS    Hold WNS
=================================== ====== ============ ============
SS, constraints as timed            func   +60.5 ps     +33.0 ps
SS, constraints as timed            shift  +377.6 ps    +33.0 ps
SS, models                          func   +60.5 ps     +15.9 ps
SS, models                          shift  +413.4 ps    +15.9 ps
TT, parasitics                      func   +219.0 ps    +7.7 ps
TT, parasitics                      shift  +562.3 ps    +7.6 ps
FF, models                          func   +269.9 ps    +2.2 ps
FF, models                          shift  +645.1 ps    +2.2 ps
=================================== ====== ============ ============

5.3 Sign-off slack
------------------

The sign-off of run V5 timed the layout in both modes at SS, TT and FF,
with its own extraction and 5% OCV, and its timing checks passed. Its
worst slacks are given in the following table. Paths through the macros
rest on their typical-only views and are estimates.

====== ====== ============ ============
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ============
func   SS     +73.9 ps     +30.3 ps
func   TT     +215.5 ps    +17.1 ps
func   FF     +278.5 ps    +7.6 ps
shift  SS     +419.6 ps    +30.3 ps
shift  TT     +569.2 ps    +17.1 ps
shift  FF     +651.8 ps    +7.6 ps
====== ====== ============ ============

The worst setup path in func mode at SS runs from
``u_fill_engine.u_miss_unit.decoded[14]`` to
``u_fill_engine.u_miss_unit.select_beat``, and the worst hold path at FF
from ``u_fill_engine.u_code_table.table_symbol[2]`` into the symbol table
macro of lane 2. In shift mode the worst setup slack is at an output, from
``core_rst_n`` to ``port1_arready``.

6 Scan
======

The block has eight scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the flip-flops are ASAP7 scan flops (SDFHx1), clocked on
the rising edge. In shift mode ``scan_en`` and ``scan_mode`` are high, and
both clocks run at 100 MHz from one test clock, in phase. ``scan_out`` is gated by ``scan_mode`` and is low
while it is low. The reset synchronisers are not on the chains, and
``scan_mode`` bypasses them. The chains are stitched by location after
placement and stitched again after the clock tree
(``flow/scan_restitch.tcl``), so that each hop stays on one clock net where
it can.

The chains of run C9 are given in the following table, as
``scripts/scan_shift.py`` traced them in the final netlist
(``6_final.v``) and then shifted a pattern through every chain in simulation
(pass, 4,733 shift cycles at 10 ns).

======= ========== ======== ============ =========================
Chain   Flops      Latches  Polarity     Clock at scan_out
======= ========== ======== ============ =========================
0 to 5  1,567 each 0        inverting    core_clk
6       1,566      0        direct       core_clk
7       1,566      1        direct       ring_clk
======= ========== ======== ============ =========================

The chains hold 12,534 flops. The four flops of the reset synchronisers are
the only ones left off. Chain 7 ends with the 435 ring-domain flops, behind
the lockup latch ``scan_lockup_7`` (DLLx1), so ``scan_out[7]`` leaves on
``ring_clk``.

The latch is transparent while ``core_clk`` is low. It opens half a period
after the last core flip-flop of chain 7 has launched its bit, and the first
ring-domain flip-flop must take the latch's old bit at its own rising edge
and the new bit at the next. Let d be the delay of the rising edge of
``ring_clk`` after that of ``core_clk`` at the pins, T the shift period of
10 ns, Lc the insertion of ``core_clk`` to the latch, Lr that of ``ring_clk``
to the flip-flop, q the latch's delay with its wire, and ts and th the
flip-flop's setup and hold. The chain then shifts correctly while
Lc + q + ts - Lr - T/2 < d < T/2 + Lc + q - Lr - th. The shift timing of run
F3 (the frozen design) gives the figures in the following table (early to
late arrivals with the derates, the flow's own extraction), and th is at
most 29 ps at SS and 13 ps at FF in the kit's Liberty.

====== ============== ============== ========= ======== =====================
Corner Lc (ps)        Lr (ps)        q (ps)    ts (ps)  Window for d (ns)
====== ============== ============== ========= ======== =====================
SS     258 to 298     91 to 105      57        16       -4.7 to +5.2
FF     169 to 194     52 to 60       29        11       -4.8 to +5.1
====== ============== ============== ========= ======== =====================

With the 300 ps of setup uncertainty of ``ring_clk`` on the lower bound, the
rising edges must lie within 4 ns of each other at the pins. A ``ring_clk``
about half a period late, or with its edge near the falling edge of
``core_clk`` plus the insertion, shifts chain 7 one bit out of step or
corrupts it. The polarity counts the scan flops, which have an inverting
output only, and the inverters on the chain. It follows from the layout and
can change with each run.

7 Macro placement
=================

The macro placement is committed as ``doc/macro_placement.txt``, a copy of the
list that ``flow/handoff.tcl`` writes from the final database of run C5
(``make macro-placement LAYOUT_RUN=C5`` copies it), and the hand-offs of
runs C6 and C9 write the same list. Each line gives the
instance, the master, the lower left corner in um from the die origin and the
DEF orientation. ``make handoff`` fails when the list of a hand-off differs
from the committed copy, which also holds the ECO to the frozen design's
placement. The row has the following contents, from west to east.

======================================== ===================== ========= ===================
Macros                                   Master                Count     Orientation
======================================== ===================== ========= ===================
bank 0 data ways 0 to 3                  fakeram_256x128       4         FN, N, FN, N
bank 0 tag copy                          fakeram_256x64        1         FN
offset ways 0 and 1, stacked             fakeram_256x64        2         FN
symbol tables 0 and 1, stacked           fakeram7_256x32       2         N
symbol tables 2 and 3, stacked           fakeram7_256x32       2         FN
offset tags                              fakeram7_256x32       1         N
bank 1 tag copy                          fakeram_256x64        1         N
bank 1 data ways 3 to 0                  fakeram_256x128       4         FN, N, FN, N
======================================== ===================== ========= ===================

The lower macro of each stack sits at y 2.160 um and the upper one at
y 44.256 um, which leaves a gap of 0.096 um between them. The gap keeps the
router's wire onto the lowest pin of the upper macro clear of the lower
macro's M4 obstruction.

8 ECO
=====

The range invalidation ECO, ``peach_xip_eco``, lets firmware replace part of
the flash image while the cache stays in use. It is built as a change of the
routed database of the frozen design and keeps the top module name
``peach_xip``, so the chip takes it by replacing the block's views. Its
behaviour is specified in the Peach-XIP Specification, Section 12, and what
it shows at the ports and registers in the Peach-XIP Interface, Section 9.

8.1 Registers and firmware
--------------------------

The ECO adds the ring registers given in the following table. Addresses 0x15
to 0x17 stay reserved. Of the existing registers only STATUS[0] changes, and
it also reads 0 while a pass runs.

======= ============== ======== =====================================================
Address Register       Bits     Function
======= ============== ======== =====================================================
0x10    RANGE0_START   [25:5]   first line of range 0, as a window byte address
0x11    RANGE0_END     [25:5]   last line of range 0, included
0x12    RANGE1_START   [25:5]   first line of range 1
0x13    RANGE1_END     [25:5]   last line of range 1, included
0x14    RANGE_CONTROL  [1:0]    enables of range 0 (bit 0) and range 1 (bit 1).
                                A write with an enable set arms a pass.
======= ============== ======== =====================================================

After a firmware update has been programmed into flash, software writes the
bounds so that they cover every changed line and at least one line of every
128-byte group whose offset table entry changed, writes RANGE_CONTROL (3 for
both ranges), and reads STATUS until bit 1 is 0. Every access that the block
accepts after that returns the new image. Until then hosts must stay off the
lines that are being replaced, or discard what they read from them. The
sequence is given in full in the Peach-XIP Interface, Section 9.3.

The pass closes the host ports. With the block idle, each arm holds every
``portN_arready`` low for 512 to 530 core cycles (about 0.5 us), and accepted
bursts add the time that they take to finish. A host with a real-time demand,
such as the display controller, must cover this time from its own buffer.
The reload after a core reset sends five more registers, so the ports open
1.3 to 1.8 us after release instead of 1.0 to 1.4 us, and up to 2.8 us when
an arm was in transfer at the reset. The pass makes no flash request.

8.2 What stays the same
-----------------------

The ECO adds no port, clock or macro. The outline, the pins and their
shapes, the macro placement and the power grid with its M9 supply pins are
those of the frozen design, so Sections 2, 4.1 and 7 hold for it unchanged,
and the chip's floorplan, grid connection and pin routing need no change.
The hand-off check holds the ECO's macro placement to the committed copy of
Section 7, and the sign-off of the ECO holds its ports, pins, pin order,
outline and frozen placement to the frozen database. The constraints, the
port budgets of Section 5.1 and the limits are the same, and so is the hit
latency.

8.3 Views
---------

``make handoff`` writes the views of the ECO into
``build/peach_xip_eco/handoff/`` under the file names of Section 1.1, and the
chip replaces the frozen design's views with them file for file. The GDS, the
netlist, the three SPEF files, the four timing models and the written
constraints all change, because the ECO adds and removes cells and reroutes
their nets. The chip must therefore time again with the ECO's models and
parasitics, and must not mix them with the frozen design's. In the hand-off
of the ECO built on run C9 (run E17, built again by the release run V6),
the pin placement and the macro placement are equal to those of the frozen
design, and the hand-off check passes.

The worst slacks of the ECO's hand-off sessions are given in the following
table, with the sessions of Section 5.2.

=================================== ====== ============ ============
Session                             Mode   Setup WNS    Hold WNS
=================================== ====== ============ ============
SS, constraints as timed            func   +38.6 ps     +23.5 ps
SS, constraints as timed            shift  +345.1 ps    +23.5 ps
SS, models                          func   +38.6 ps     +16.8 ps
SS, models                          shift  +380.9 ps    +13.9 ps
TT, parasitics                      func   +201.6 ps    +12.0 ps
TT, parasitics                      shift  +542.1 ps    +5.0 ps
FF, models                          func   +257.5 ps    +5.0 ps
FF, models                          shift  +629.8 ps    +1.3 ps
=================================== ====== ============ ============

At FF the least hold slack of the models is +5.0 ps in func, from
``u_fill_engine.u_offset_cache.entry[4]`` into the added register
``u_fill_engine.u_offset_cache.pass_word[4]``, and +1.3 ps in shift, from
``ring_rst_n`` into the ring reset synchroniser (+3.7 ps on the frozen
design). The ECO's 92 ring-domain flops load the ring clock tree, and
frozen ring registers' clocks arrive later, by up to 9.8 ps at FF, which
takes hold from input paths like this one. The arrival of the
synchroniser's own clock was not read. The ECO stage keeps 13 ps of hold on paths from
the inputs with the port driver of the constraints, because the models
leave that driver out and it delays an input by about 10 ps at FF. Without
that margin (run E11) the models read -6.6 ps on ``port0_araddr[1]``. The
ECO's models reach 648.7 ps of clock to output at SS and 407.9 ps at FF.

8.4 Scan
--------

The ECO adds 227 flops, 92 of them in the ring domain, and stitches the
chains again. The new core flops join the core part of the chains and the new
ring-domain flops join the ring part of chain 7, behind its lockup latch. Core
flops are then moved from the end of the core part of chain 7 to the other
chains, so that the eight chains differ by at most one flop and the
ring-domain flops stay last. On the ECO built on run C9 (run E17, built
again by the release run V6), ``scripts/scan_shift.py`` traced 12,761 flops
on the chains, 1,595 on chains 0 to 6 and 1,596 on chain 7, chains 0 to 6
inverting and chain 7 direct, and shifted a pattern through every chain in
simulation (pass, 4,820 shift cycles at 10 ns). By this construction chain 7 ends with 527 ring-domain
flops, the 435 of the frozen design and the 92 new ones. The trace does not
count them separately.

8.5 Layout figures
------------------

The ECO was built from the database of run C9, and the frozen database that
it started from is equal to that of Section 1. The ECO is a patch of that
database's netlist: the frozen gates of each changed cone stay where they
are, new logic is added where the function changes, and the pins behind it
are moved onto the new nets. The figures in the following table come from
the stage log and the patch report of run E17, the ECO's final build.

========================================== ===================
Figure                                     ECO E17 on run C9
========================================== ===================
cells added                                2,967
frozen cells removed                       365
nets rerouted, by the stage's count        4,748
changed endpoints, rectification points    1,247, 268
patch cells                                2,331
frozen gates rewired in place, copied      1,765, 527
clock leaf, branch and gate buffers        38, 3, 1
scan-enable buffers                        40 on 34 nets
delay cells on the routed wires            12
router violations at the end               0, none new
========================================== ===================

The slacks before and after the ECO, on the stage's extracted wires, are given
in the following table.

=========== =========== ============ =========== ============
Mode        Setup WNS   Setup WNS    Hold WNS    Hold WNS
            before      after        before      after
=========== =========== ============ =========== ============
func SS     +60.5 ps    +38.6 ps     +33.0 ps    +23.5 ps
shift SS    +378.2 ps   +345.7 ps    +33.0 ps    +23.5 ps
func FF     +269.7 ps   +254.3 ps    +9.4 ps     +5.0 ps
shift FF    +628.2 ps   +613.2 ps    +9.4 ps     +5.0 ps
=========== =========== ============ =========== ============

New flops are clocked from leaf buffers of their own where more than six
would join one leaf, fed from the net ahead of that leaf, and where more
than two such buffers would join one net they hang on a branch buffer fed
one level higher. The ECO's new clock gate in the offset cache stands among
its 32 flops and takes its clock from a buffer of its own beside a tree net
three levels above the register leaves, and its flops hang on buffers
behind it. The frozen tree's nets that gain a pin keep their wires. Where
the ECO changes a clock gate's enable, the gate's copies take the new
enable too, each proved as an endpoint of its own. The chip sees the ECO's
clock arrivals at SS between 257.7 and 287.2 ps, with a register mean of
272.5 ps and a skew of 29.5 ps (run E17), against 255.8 to 284.8 ps and a
mean of 270.4 ps on the frozen design. New
flops and the new gate take the scan enable from buffers of their own,
fed from the input of the enable buffer next to them. The ECO's sign-off
is given in the README with its run.

9 Spare cells
=============

From run C10 on, the frozen design and the ECO built on it hold spare
cells in the base layers, for a change that is found after the masks are
made (Peach-XIP Specification, Section 14). Release 1.4 hands off C18,
E26 and the metal design ML12. C18's plan has 732 spares and 88 tie
cells. A spare drives nothing and has every input tied low to the TIELO
cell of its cluster, so it adds leakage and the clock load of its flops
and nothing else. The 57 spare flops sit on leaves of the clock trees (36
on ``core_clk``, 21 on ``ring_clk`` behind the lockup latch of chain 7)
and on the scan chains, so the chains of C18 hold 1,573 or 1,574 flops.

The spares are named ``spare_<cluster>_<n>`` and their ties
``spare_tie_<cluster>``, with the tie nets ``spare_low_<cluster>``. All 732
are free on C18 and on E26, by ``make check-spares``. They stand in 87
clusters over the logic rows and one more, ``spare_87_*``, at the centre
of the ports' lookup request drivers (133.7 um, 128.9 um), none in a
channel between facing macro pins or in the rows held beside the tag
copies.

The display priority change of the Peach-XIP Interface, Section 10, is
the metal-only layout ML12 on E26. It takes 82 spares: 44 around the
crossbar and the ports' requests in the middle of the strip (14 of them in
the cluster at the requests), 34 around the ring node and configuration
sync in the west and 4 between them, and leaves 650 free, spread over the
grid as on C18. Against E26 it changes the metal layers M1 to M7 and the
cut layers V1 to V6 alone, on 192 nets: no cell, fill, base layer or clock
wire differs (the sign-off's frozen check with the base layers kept, and
``scripts/clock_wires.py``). M8 and M9, which carry the supply straps, do
not change. A later metal change can use the 650 free spares; the
cluster at the requests keeps 18 of its 32.

10 Release 1.5 views
====================

``make handoff`` writes the views of F3 into ``build/peach_xip_fix/handoff/``,
of E30 into ``build/peach_xip_eco/handoff/`` and of ML18 into
``build/peach_xip_metal/handoff/``, under the file names of Section 1.1,
and the hand-off check passes on each (the pin order, the 17 macros'
placement, the abstract's 836 pins and its supply pins on M9, the four
timing models and the three parasitics files). The chip takes one of the
three designs, with all of its views. The pin shapes, the macro placement
and the outline of the three are those of Sections 3 and 7. The figures of
the following table are from ``make handoff`` on the layouts of F3, E30 and
ML18, in the hand-off sessions, whose timing reads the flow's own
extraction and the constraints without the port drivers.

=================================== ============ ============ ============
Figure                              F3           E30          ML18
=================================== ============ ============ ============
nets in the parasitics              52,970       55,703       55,774
clock to output, func, SS and FF    624.1,       651.2,       665.6,
                                    399.4 ps     416.1 ps     426.6 ps
setup WNS, func, SS                 +46.0 ps     +45.8 ps     +1.7 ps
hold WNS, func, FF                  +6.6 ps      +3.8 ps      +3.7 ps
hold WNS, shift, FF                 +2.4 ps      **-0.2 ps**  **-0.2 ps**
=================================== ============ ============ ============

Two figures of the table read below zero, and neither is a miss of the
sign-off, which reads its own extraction with the port drivers of the
constraints. They are the removal check of ``ring_rst_n`` into the ring
reset synchroniser in shift mode at FF (-0.2 ps on E30 and ML18, TNS
-0.3 ps), without the port driver that the constraints give (about
10 ps at FF). The ECO's ring-domain flops load the ring clock tree, so the
chip's driver of ``ring_rst_n`` must add at least 0.2 ps at FF in shift
mode, which any driver does. ML18's setup at SS, +1.7 ps in the hand-off
session, is +17.3 ps in the sign-off on the same path, from
``u_port3.slot_count[3]`` through the display priority change's request
spares to ``u_port3.burst_address[4]``. The timing models carry no
internal path.
