=======================
Peach-XIP Design Review
=======================

1 Review of the plan
====================

This table keeps the result of reviewing the plan before design work. The
plan was reviewed from the requirements and the plan alone, by working
concrete cases through it step by step and by recomputing its budgets, and
only faults with a failing case were kept. Rows DR-01 to DR-13 come from that
review. Rows DR-14 to DR-16 come from a second review of the configuration
and reset paths, rows DR-17 to DR-23 from a review of the range
invalidation of the ECO design, both held to the same rules, row DR-24
from a review of the ECO's goal on rerouted nets, row DR-25 from the
review of the ECO as a netlist patch, and rows DR-26 to DR-35 from the
review of the spare cells and the display priority change. Rows DR-36 to
DR-38 come from the runs of the ECO and the metal change, and row DR-39
from a fault of the symbol read answer that was found after release 1.4,
each held to the same rules. Every fix is part of the Peach-XIP Specification or the
Peach-XIP Interface.

Testbench runs are named by their plusargs (``test=NAME``), the protocol
models by their files, and the project's own scripts by the report that each
produces. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Bank 0 installs line X at one value of the replacement counter and
       displaces line B. Bank 1 installs X three cycles later at another
       value and displaces line A. The tag copies now differ, a read of B
       fetches it again, and bank 1 then holds B in two ways.
     - medium
     - The way is chosen once per line, from tag words that are identical in
       both banks and a counter value sampled when both banks accept, and
       the line is written into both banks in lock step. An install whose
       tag read finds the line rewrites that way.
     - ``test=review``, with both tag copies compared through hits on both
       halves after installs under contention, ``test=protocol``,
       proto/miss_messages.m, proto/bank_pipeline.m
   * - DR-02
     - All six fill buffers are busy, and a miss to line X waits behind a
       miss that is waiting for a buffer. The buffer of X is released and
       reused, then the X miss matches nothing and fetches X into a second
       way.
     - medium
     - A miss is matched against the fill buffers when it enters the miss
       table. An install that finds its line rewrites the same way.
     - proto/miss_messages.m (two buffers), ``test=review`` with every fill
       buffer busy, ``test=protocol``
   * - DR-03
     - The display port streams uncached lines and fills a shared miss queue.
       The bank stops lookups, and the CPU's hits wait on fills that they do
       not need.
     - medium
     - The miss table holds one entry for every port and return slot (32),
       so it always accepts a miss.
     - ``test=review``, with one port streaming misses and another port's
       hit latency held
   * - DR-04
     - Beat 0 of a burst matches a complete fill buffer, and its forward
       reaches the port on the same edge as the bank hit of beat 1. The
       three-input return mux takes one of them, the other slot never fills,
       and R stops for good.
     - high
     - The return slots have two write ports, one for bank results and one
       for the fill forward.
     - ``test=review``, with a burst that starts in a line waiting for
       install, ``test=protocol``, proto/miss_messages.m,
       proto/bank_pipeline.m
   * - DR-05
     - A core reset alone clears the shadow registers, the ports reopen after
       the 256-cycle sweep, and the CPU's first fetch gets SLVERR or uses
       TABLE_BASE 0, which can install wrong bytes as a valid line.
     - high
     - The ports stay closed until the sweep and the reload of every
       register from the ring's master copy have both ended. Symbols are
       kept in the lane tables and are not reloaded.
     - ``test=core_reset``, with an AR held from the first cycle after the
       reset
   * - DR-06
     - Flip-flops behind a clock gate whose enable is cleared by reset never
       see their synchronous reset, so a fill buffer valid bit or a return
       slot can leave reset unknown or stale.
     - high
     - Gated registers hold data only and have no reset. Valid bits and
       state machines run on the free clock.
     - four-state reset simulation (no control output unknown after reset),
       ``test=core_reset``
   * - DR-07
     - Firmware disables the cache during a long miss stream of the 2D
       engine. The write waits for an idle miss path that never comes, and
       the ring, which cannot stall, loses the writes that follow.
     - high
     - The ring keeps a dirty flag for every register, so no register write
       is lost and the latest value wins. A received write closes the ports,
       so the miss path drains and the write is applied (DR-14 replaces the
       plan's stop of fill buffer allocation). A symbol write that finds one
       pending is dropped and flagged in STATUS[8].
     - ``test=config``, with a burst of writes during a long miss burst
   * - DR-08
     - ``core_rst_n`` falls between two edges. At the next edge arready is
       still high from its synchronously reset flip-flop, so an AR is
       accepted and then dropped.
     - medium
     - The ready outputs are ANDed with the reset synchroniser output, which
       asserts asynchronously.
     - ``test=core_reset``, with an AR presented on the edge at which the
       reset asserts and an assertion on arready at every edge in reset
   * - DR-09
     - A header with the raw flag set and an entry length of 20 leaves the
       parser waiting for 14 bytes that never come, and the port stalls for
       good. An erased table entry requests 63 bytes past the top of the
       flash space.
     - medium
     - Entries and headers are checked before dispatch (raw 34 bytes, coded
       6 to 33 with quarters of 1 to 12, inside the 26-bit space). A failure
       answers SLVERR, and every requested byte is still drained.
     - ``test=corrupt`` on the ``corrupt`` case, each fault answered SLVERR
       and the next access correct
   * - DR-10
     - A ring copy of the 256 symbols is 2,048 flip-flops, about 12% of the
       cell area, and too many for the end of one of eight equal scan
       chains.
     - medium
     - Symbols have no ring copy. They are written through to the lane
       tables and read back from lane 0.
     - synthesis cell report, scan chain length report
   * - DR-11
     - A lone hit fills its slot at E4, moves to the R register at E5 and is
       accepted at E6. That is six cycles, with no margin left for the later
       range invalidation change.
     - medium
     - A beat for a port whose head slot is free goes straight into the R
       register at E4.
     - ``test=hits``, whose figure hit_latency_cycles the locked goal holds
       to at most 6 (5 expected)
   * - DR-12
     - With the tree's insertion delay charged to them, the flash outputs'
       500 ps leave no margin.
     - medium
     - Partly taken. Port budgets count from the mean clock arrival at the
       block's registers, so the insertion delay is not charged, and every
       port register must be clocked within 30 ps of that mean. The tree is
       planned at no more than 300 ps of insertion and 30 ps of skew at the
       slow corner, and both are measured at the first clock tree build.
     - clock insertion and skew report at the port registers, sign-off
       clocks check
   * - DR-13
     - The requirements put every pin on M5 and M7, both vertical, while the
       ring, clocks, resets and scan use the west edge.
     - note
     - The west-edge pins are M5 and M7 shapes on the edge, reached by vias.
     - pin side and layer report
   * - DR-14
     - Port 3 has an accepted burst of 32 beats (16 lines), and its first
       lines are in fill buffers. The ring is reset alone, TABLE_BASE returns
       to 0 and is sent to the core, and the waiting write stops allocation
       only until the allocated fills finish. Once it is applied, the later
       lines of the burst read their entries from the wrong flash address or
       decode with cleared counts, and return SLVERR, or wrong bytes with
       OKAY that are also installed. A software disable followed by symbol
       writes has the same fault.
     - high
     - A received write closes the ports to new bursts and is applied only
       after every accepted burst has delivered its last beat and the miss
       path is idle. A disable goes to the core ahead of every other
       transfer, so CONTROL = 0 is applied first after a ring reset, and an
       enable goes after the table registers and any pending symbol write.
     - ``test=ring_reset``, with a ring reset during a long miss burst,
       ``test=config``, with a disable during a long miss burst
   * - DR-15
     - Lines fetched through old offset entries survive an invalidate all.
       The tag sweep runs while lookups and allocation continue, so an old
       offset entry can install a stale line behind the sweep.
     - high
     - Invalidate all is applied with the block idle and closed, sweeps both
       tag copies and the offset tags, and the ports stay closed until the
       sweep ends.
     - ``test=invalidate``, with the offset table moved before the
       invalidate and every later beat checked against the new table
   * - DR-16
     - A reset of one side of the toggle handshake can silently lose a symbol
       write, or with a ring reset invent one.
     - high
     - A four-phase level handshake. A core reset clears the acknowledge, so
       the unfinished write is repeated, which is harmless because writes
       are idempotent. A ring reset clears the request, and the core applies
       a captured write only after four more cycles with the request high,
       so no write is invented.
     - ``test=core_reset``, with core resets while symbol transfers are in
       flight, and ``test=ring_reset``, with ring resets during a TABLE_BASE
       write and a symbol write that are held by a busy core, applied but not
       yet acknowledged at the ring, or acknowledged with the request still
       high, and while an invalidate all is held, applied or acknowledged
   * - DR-17
     - RANGE_CONTROL = 3 is applied and its pass starts. A ring reset at pass
       cycle 80 drops ``request``, and the ring raises it again for
       CONTROL = 0 before the pass ends. If the core acknowledged at the end
       of the pass, the ring would take that as the answer for CONTROL = 0
       and send TABLE_BASE = 0 and the zero counts with the cache still
       enabled, so a miss could return wrong bytes with OKAY.
     - high
     - The core watches the synchronised ``request`` during the whole
       application. Once it has been seen low, the item ends without an
       acknowledge, and a ``request`` that is high then is captured as a new
       item under the four-cycle rule. The handshake is not model-checked.
     - ``test=ring_reset,range=ring_reset`` of the ECO bench
       (peach_xip_eco), with a ring reset in a pass, CONTROL = 0 applied at
       most one cycle after the pass ends and in force on cached lines, and
       the range registers read back. It passed in the last ECO bench run.
   * - DR-18
     - RANGE_CONTROL = 1 is written twice, the first item in transfer, and
       the core is reset. The repeated item runs a pass after the sweep, and
       the second arm runs another in the reload, so the ports open at about
       3.2 us against the stated 2.8 us. An arm not yet sent opens them at
       about 2.3 us against the stated 1.8 us.
     - medium
     - The ring clears the arm flag when the reload begins, because the reset
       sweep has already cleared every line. At most one pass then runs, and
       the bounds of 2.8 us and 1.3 to 1.8 us hold.
     - ``test=core_reset,range=core_reset`` of the ECO bench, with a core
       reset in a pass after a second arm, and one while an arm waits unsent
       behind a held item, the ports opening within 2,800 and 1,800 cycles of
       the release. It passed in the last ECO bench run.
   * - DR-19
     - With START line 0x91A5 and END line 0x91A4 both bounds lie in group
       0x2469, and the group compare S[20:2] <= G <= E[20:2] clears that
       group, although the stated rule clears nothing.
     - low
     - Two comparisons S(n) <= E(n) of 21 bits, formed once from the
       shadows, gate the group compare, and they are counted in the cell
       estimate.
     - ``test=hits,range=directed`` of the ECO bench, in which an arm of
       range 0 from line 401 to line 400 runs a pass and group 100 keeps its
       offset entry for a later miss. It passed in the last ECO bench run, and
       fails on a copy without the gate.
   * - DR-20
     - The ECO's area and utilisation were figured against the first
       synthesis (51.9%) instead of the routed database that the ECO changes
       (about 58% with about 64,000 cells in run B2), and the spare of the new
       paths against the planned 30 ps of skew instead of the measured 51.4 ps.
     - low
     - The area is restated against run B2 with scan flip-flops (about 303
       um2, to about 58.7%), and the spare against the clock arrivals of run
       B2.
     - the ECO's synthesis, placement and timing runs, not yet run
   * - DR-21
     - Adding the new flip-flops leaves the chain length rule of the first
       synthesis untrue, and the 92 ring-domain flip-flops at the end of the
       last chain force about 61 core flip-flops out of it, which the
       specification did not state.
     - low
     - The layout ECO script stitches the chains again, with the new core
       flip-flops in the core part, the ring-domain flip-flops last behind
       the lockup latch, and the lengths within one flip-flop, computed by
       the script.
     - scan chain length report and scan shift simulation of the ECO layout,
       not yet run
   * - DR-22
     - STATUS[0] reads 0 and ``portN_arready`` is low during a pass, but the
       port-level definitions of STATUS[0] and of the arready conditions did
       not say so.
     - low
     - The Peach-XIP Interface, Section 9.2, amends both entries for the ECO
       design.
     - ``test=ring_reset,range=ring_reset`` of the ECO bench, with STATUS read
       during a pass, and ``test=hits,range=directed``, with all four arready
       low for 512 to 530 cycles at each arm of the script on an idle
       block. Both passed in the last ECO bench run.
   * - DR-23
     - With invalidate all and an arm waiting, the ports open for about 50 to
       90 cycles between the two items, so bursts are served and lines can be
       installed in between, which the outcome table denied. An AR after a
       ring reset that ends during a pass waits up to 512 cycles, which the
       table also denied.
     - low
     - Both rows of the outcome table are corrected.
     - ``test=hits,range=directed`` of the ECO bench, with the outcomes of the
       reference model after an invalidate all and an arm that wait together,
       and ``test=ring_reset,range=ring_reset``, with an AR held from the end
       of a ring reset during a pass. Both passed in the last ECO bench run.
       No run serves a burst between the two items.
   * - DR-24
     - The goal of 13,300 rerouted nets was set after 13,003 had been
       measured on run C5, and release 1.1 read 13,208, a quarter of the
       frozen design's signal nets, so the bound did not say what the ECO
       may disturb.
     - low
     - None to the bound, which stays. The count is split by
       ``scripts/eco_rerouted.py``: on release 1.1 (E12) 12,378 nets are
       connected to the ECO (5,634 new, 3,143 removed, 3,601 with changed
       pins) and 830 are untouched neighbours, and on the ECO of run E15
       11,892 and 900. The neighbours come from the router, which moves
       frozen wires aside when it lays the new ones (640 of E12's 741 router
       neighbours keep 75 to 99% of their wire), and 89 from nets the ECO
       script rips up whose pins end unchanged. Congestion-tolerant global
       routing and untouched nets held under dont_touch gave the same layout
       bit for bit, so the neighbours cannot be confined with the router's
       own settings. This stays a weakness: the goal bounds the ECO's own
       nets and its neighbours together. The ECO as a patch (E17) has 5,048
       nets connected to it (2,967 new, 365 removed, 1,716 with changed
       pins) and 693 neighbours, 5,741 in all, against a goal of 7,000 set
       from its estimate before the first patch run.
     - ``scripts/eco_rerouted.py`` on the final DEFs of C6 and E12 and of C9
       and E15 (run record of the clock builds, Section 4), and of C9 and
       E17 (run record of the ECO as a patch, Section 3).
   * - DR-25
     - The patch keeps frozen gates and moves some of their pins to new
       nets. A patched net whose fanout keeps one gate on the old net, or a
       kept gate with one input left unmoved, computes the old function at
       some registers while the layout still looks complete.
     - high
     - The patch stage proves every endpoint whose cone the patch changed
       against the new netlist on the patched netlist, before the layout
       changes, and stops with the endpoint and the rewired pin when one is
       not proved. Every other endpoint must keep its frozen cone
       structure. ``make eco-patch-fault`` leaves one rewired pin of E17's
       patch (``_046017_/A``) on its frozen net, and the stage stops:
       "the patch is not proved at 1 endpoints, first
       u_bank0.install_read$_SDFF_PP0_/D, behind the rewired pin
       _046017_/A".
     - ``make eco-patch-fault``, and the sign-off's equiv and rtl checks on
       the ECO layout (E16, E17 and the release run).
   * - DR-26
     - With display priority set and all four ports streaming to one bank,
       a priority grant that leaves ``last_grant`` at 3 makes the round
       robin start at port 0 every time, the grants run 3, 0, 3, 0, and
       ports 1 and 2 wait without bound.
     - high
     - A priority grant does not move the pointer, each bank keeps one flop
       recording a grant to port 3, and the round robin passes over port 3
       while the bit is set (specification, Section 13.1).
     - ``test=review +priority``: "bit 1, four ports at bank 0", "at bank
       1" and "at both banks" (port 3 at most 1 grant, ports 0 to 2 at most
       5, shares 451, 150, 150, 150 of 901 grants at each single bank).
   * - DR-27
     - The ECO's configuration run writes CONTROL with 0xFFFF_FFFC and
       expects 0 back, which bit 2 breaks on the metal design.
     - low
     - The metal bench patch holds bits 31 to 3 to 0 in that check, reads
       bit 2 back and clears it before the next case. No other ECO check
       changes.
     - ``test=config`` on the metal design, which the ECO's bench fails
       with two reads of 0x4 without the bench patch.
   * - DR-28
     - Display priority written while bursts are in flight, or with a range
       pass armed, or together with invalidate all, could change the grants
       of bursts already accepted.
     - medium
     - The bit is applied in the core like every configuration item, only
       when no burst is outstanding (Peach-XIP Interface, Section 10).
     - ``test=review +priority``: "bit set with bursts in flight", "bit
       cleared with bursts in flight", "bit set with a pass armed", "bit
       cleared during a pass", "invalidate all with the bit set", "core
       reset with the bit set", "ring reset with the bit set".
   * - DR-29
     - Spare flops left off the scan chains fail the floorplan check's
       chain item and the scan shift simulation, and a used spare would need
       a new chain hop in metal.
     - medium
     - Each spare flop joins the chains beside its nearest flop in the base
       layers, with only D tied (specification, Section 14.3).
     - The floorplan check and ``scripts/scan_shift.py`` on the final
       layouts of C10, C12, E18 and E19 (run record C10 onwards, Sections 1,
       2 and 5), of C18 and E26 (Section 6.5), and on the metal design's
       layouts ML8 and ML12 with their sign-offs: 8 chains of 1,573 or
       1,574 flops on C18 and of 1,602 or 1,603 on E26 and ML12.
   * - DR-30
     - A short new path of a metal change, such as the configuration
       capture into the new core copy of CONTROL[2], misses hold at FF, and
       no cell can be added to fix it.
     - medium
     - Spare delay cells (HB1xp67 and HB3xp67) and buffers stand beside the
       spare flops of each clock (specification, Section 14.1).
     - The metal stage's hold round on the routed wires (ML12: no pin under
       3 ps at FF, no delay cell taken) and the metal design's sign-off
       hold at FF on ML12 (+5.3 ps; +3.5 ps on ML8).
   * - DR-31
     - The metal route moves a clock wire, which no cell can then repair,
       with the ECO's SS skew close to its limit.
     - high
     - The metal route keeps every clock net's wires, and the map stage
       stops on any change to a clock net.
     - ``scripts/clock_wires.py`` against E19 in ``make metal``: ML1's
       router moved six clock nets' wires and the stage stopped; ML2, ML8
       and ML12 hold the clock nets as special nets while routing and none
       differs (1,449 clock nets on ML12). ``make metal-clock-fault`` fails
       on a clock wire moved in a copy of ML12's DEF. The clock plan on
       ML12: 293.6 ps and 28.9 ps at SS.
   * - DR-32
     - A mapped spare with one input left on its tie computes the wrong
       function while the layout looks complete.
     - high
     - The mapped netlist is proved against the changed RTL before any wire
       is drawn.
     - ``make metal-map-fault`` on ML12's map: the proof of the mapped
       netlist fails ("not proved at 1 endpoints, first spare_55_4/D") with
       ``spare_27_4/A1`` left on its tie (on ML8's map: spare_29_9/D with
       ``spare_26_3/A``). The proof of ML12's mapped netlist passes (562
       endpoints).
   * - DR-33
     - 101 cells of E17 stand in the channels between facing macro pins.
     - low
     - The ECO's cells that land in a channel or its mouth are legalised
       again with the channels as hard blockages. The frozen design itself
       holds 1,174 cells in the channel boxes (repair buffers and macro pin
       drivers), so the check is held to the ECO's own cells.
     - The floorplan check's channel item with the frozen DEF: it fails on
       E17 (99 cells) and passes on E18 (0).
   * - DR-34
     - The new clock gate's output net is of signal use, where the frozen
       gates' nets are of clock use.
     - low
     - The net has clock use.
     - E18 against E18s, built without it (ECO run record, Section 7): 2.32
       against 2.20 fF on the net, clock arrivals within 2 ps, the same
       skew.
   * - DR-35
     - No cell of C9 or E17 is spare, so a change found after the masks are
       made needs new base layers.
     - medium
     - 732 spare cells and 88 ties in C18, their mix from the measured
       patches, holding the display priority patch twice over, the request
       cells once more in a cluster at the ports' requests, and their
       places by query (specification, Section 14). The change fits them
       (ML12, 82 spares) and meets setup at SS by 3.2 ps (run record C10
       onwards, Section 6.5).
     - ``make check-spares`` (counts, state and reach) on C10, C12, E18,
       E19, C18 and E26, with every spare in use named on ML12, and
       ``make check-spares-fault``.
   * - DR-36
     - The metal route rips up and reroutes nets that the change does not
       need, so that the nets rerouted exceed the goal of 250 (571 on ML2,
       439 on ML6).
     - medium
     - Every net that the map did not change is held as a special net while
       the router works, and only nets in the router's violations are
       freed. The read view and payload bit are patched behind one gate
       each (specification, Sections 13.1 and 13.5).
     - The metal design's sign-off goals: 181 nets rerouted on ML18, 192
       on ML12 (234 on ML8).
   * - DR-37
     - The ECO's new and rerouted wires couple onto frozen clock trunk wires
       that keep their shape, and move the clock plan, which no frozen cell
       may then repair (E25: skew 30.8 ps at SS on C18's 28.7 ps).
     - medium
     - The ECO stage trims the early tail of the tree on the routed wires
       with load cells on the leaf nets, measured on extracted wires after
       each round (specification, Section 12.5).
     - The clock check on E25 (fails, 30.8 ps) and on E26 with the trim
       (28.9 ps at SS, 25.5 ps and 26.3 ps at TT and FF), on E30, which is
       E26 with the symbol read change (28.8 ps at SS), and on ML18, which
       keeps E30's clock wires.
   * - DR-38
     - The display priority change on x1 spares of the grid misses setup at
       SS on the block's tightest loop (ML8: -466.5 ps), and no cell can
       be resized in metal.
     - high
     - The two-gate request form, the request spares in one cluster at the
       request drivers with an offered OA221x2 kind, and 250 ps of margin
       designed into the frozen design's request paths (specification,
       Sections 13.1, 13.5 and 14.1).
     - The metal design's sign-off slack on ML12 (+3.2 ps at SS) and on
       ML18, built on E30 (+17.3 ps at SS), and the equivalence of the
       two-gate form to the split form on the whole crossbar, which fails
       with a planted fault (specification, Section 13.1).
   * - DR-39
     - A core reset whose first edge falls just before the ring first
       samples the acknowledge of a symbol read clears the acknowledge and
       the read answer at one edge. The eight answer bits crossed through
       synchronisers of their own, so the ring could take a cleared or
       partly cleared symbol under a set acknowledge and send it in the
       0x84 response, with no flag and no repeat of the read.
     - high
     - The read answer is left out of the core reset and held from a cycle
       before the acknowledge rises until the next symbol read. The ring
       takes it as a word under its synchronised acknowledge, its bits are
       bounded to half a core period, and the crossing is declared as
       qualified by the acknowledge (specification, Sections 1.3 and 6.2).
     - ``test=symbol_reset`` with the bound checker of ``config_sync``,
       which fails on the RTL of release 1.4, and the sign-off's crossings
       check.
