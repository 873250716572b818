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

Layout figures are from run C1, the layout that was handed off, and from its
hand-off (``make handoff``). Figures that need the whole sign-off are from its
last whole run, which was made on the layout of run B2.

1.1 Views
---------

``make handoff`` writes the views of the frozen design into
``build/peach_xip/handoff/``. When ``build/peach_xip_eco/6_final.odb`` exists,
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
with their spans as placed in run C1 (``pin_placement.txt``).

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
the north edge and 1.042 um on the west edge. A north pin is 0.192 um long
into the block, and 0.024 um wide on M5 or 0.032 um on M7. A west pin is
0.192 um tall and reaches 0.12 um (M5) or 0.16 um (M7) into the block, and is
reached from inside by vias, because both layers run north.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other, and both enter on the west
edge. Their periods and uncertainties are set by the constraints, and the
insertion delays of the built trees are given in the following table, as
``scripts/check_clocks.py`` reads them from the clock arrivals report of run C1
(``5_route_reports/clock_arrivals.tsv``).

========== ======== ======== ============ ============ ================= ================= =================
Clock      func     shift    Setup        Hold         Insertion SS      Insertion TT      Insertion FF
           period   period   uncertainty  uncertainty  mean (range)      mean (range)      mean (range)
========== ======== ======== ============ ============ ================= ================= =================
core_clk   1 ns     10 ns    30 ps        10 ps        338.0 ps          261.7 ps          221.0 ps
                                                       (316.4 to 378.5)  (243.8 to 299.9)  (204.6 to 258.6)
ring_clk   10 ns    10 ns    300 ps       10 ps        103.8 ps          74.4 ps           58.8 ps
                                                       (102.9 to 104.5)  (73.5 to 75.2)    (57.8 to 59.7)
========== ======== ======== ============ ============ ================= ================= =================

The means are over the registers, and the ranges include the clock pins of
the 17 macros, which arrive 324.9 to 378.5 ps after the core_clk pin at SS.
The timing models carry these delays in their arcs, so the chip balances its
own tree against the models and not against the block's clock pin. Run C1
misses the clock plan's 300 ps of insertion and 30 ps of skew at SS, and the
miss is listed as open in ``signoff/pending``.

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
                                        ring, and the ports open about 1.1 to 1.4 us after release. The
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
straps (15 of VDD and 16 of VSS in run C1), and the chip's grid must connect
to every one of them. The grid that ``flow/power_grid.tcl`` builds is given
in the following table, as the final DEF of run C1 holds it.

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

The M9 straps run from y 2.151 to 133.389 um. The first VSS strap is centred
at x 7.16 um and the first VDD strap at x 17.96 um.

4.2 IR drop
-----------

The static drop on each rail may reach 3% of 0.7 V, or 21 mV, from the bumps
to the cells. In the chip the block's own drop adds to that of the chip's
grid, so the limit is shared between the two levels. The block takes 1.2%
(8.4 mV) of each rail, and the chip's grid must deliver the supply to the
block's M9 straps within the other 1.8% (12.6 mV).

The last whole sign-off run, on the layout of run B2, stopped before its
verdict and wrote no ``report.json``. Its IR-drop check had passed, and its
logs give the drop from ideal supplies on the M9 pins listed in the following
table. These figures are estimates, because the SRAM
loads are the specification's estimates (3 mW per 256x128, 2 mW per 256x64
and 1.2 mW per 256x32) and the activity comes from a simulation without cell
delays. The layout of run C1 has the same M9 straps and adds the M7 straps of
Section 4.1, and its drop has not been measured.

====== ============= =========== ============== ===========
Rail   Total power   Worst drop  Share of 0.7 V Block share
====== ============= =========== ============== ===========
VDD    92.8 mW       7.00 mV     1.00%          1.2%
VSS    92.8 mW       6.76 mV     0.97%          1.2%
====== ============= =========== ============== ===========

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
timed against one clock, so no arc of the models rests on them.

The kit provides one set of extraction rules, with a single model, for every
corner. The three SPEF files therefore hold the same resistances and
capacitances, and the corners differ only in their cell libraries. In the
hand-off of run C1 the net totals of the three files were equal.

The worst slacks seen in the hand-off sessions of run C1 are given in the
following table. The session of the constraints as timed reads the
original constraints with the port drivers, and gives the block's own
figures. The model sessions have no port drivers, so an input arrives with an
ideal edge. At FF the ring inputs into ``u_ring_node.in_data`` and
``ring_rst_n`` then miss hold by up to 1.8 ps, which the models carry as a
hold arc on those pins. With the driver of the constraints they pass.

=================================== ====== ============ ============
Session                             Mode   Setup WNS    Hold WNS
=================================== ====== ============ ============
SS, constraints as timed            func   +56.7 ps     +23.9 ps
SS, constraints as timed            shift  +470.1 ps    +23.9 ps
SS, models                          func   +59.8 ps     +12.9 ps
SS, models                          shift  +506.7 ps    +8.0 ps
TT, parasitics                      func   +238.3 ps    +2.5 ps
TT, parasitics                      shift  +626.0 ps    +1.6 ps
FF, models                          func   +295.9 ps    -1.8 ps
FF, models                          shift  +695.7 ps    -1.8 ps
=================================== ====== ============ ============

6 Scan
======

The block has eight scan chains. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, and the flip-flops are ASAP7 scan flops (SDFHx1), clocked on
the rising edge. In shift mode ``scan_en`` and ``scan_mode`` are high, and
both clocks run at 100 MHz. ``scan_out`` is gated by ``scan_mode`` and is low
while it is low. The reset synchronisers are not on the chains, and
``scan_mode`` bypasses them. The chains of run C1, as ``scripts/scan_shift.py``
traced them in the hand-off netlist and then shifted a pattern through every
chain in simulation (pass, 4,733 shift cycles at 10 ns), are given in the
following table.

======= ========== ======== ============ =========================
Chain   Flops      Latches  Polarity     Clock at scan_out
======= ========== ======== ============ =========================
0 to 4  1,567 each 0        inverting    core_clk
5, 6    1,566 each 0        direct       core_clk
7       1,566      1        direct       ring_clk
======= ========== ======== ============ =========================

Chain 7 ends with the 434 ring-domain flops, behind the lockup latch
``scan_lockup_7`` (DLLx1), so ``scan_out[7]`` leaves on ``ring_clk``. The
polarity counts the scan flops, which have an inverting output only, and the
inverters on the chain. It follows from the layout and can change with each
run.

7 Macro placement
=================

The macro placement is committed as ``doc/macro_placement.txt``, a copy of the
list that ``flow/handoff.tcl`` writes from the final database of run C1 (``make
macro-placement`` copies it). Each line gives the instance, the master, the
lower left corner in um from the die origin and the DEF orientation.
``make handoff`` fails when the list of a hand-off differs from the committed
copy, which also holds the ECO to the frozen design's placement. The row has
the following contents, from west to east.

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

8 ECO
=====

This section is written once the ECO has been built and handed off.
