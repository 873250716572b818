====================
Peach-XIP Interface
====================

1 Overview
==========

Peach-XIP is seen from outside through four AXI4 read-only host ports, a
flash request port to the xSPI controller, a daisy-chained register ring, two
clocks with their resets, and scan. The host, flash and scan ports are timed
on ``core_clk`` (1.0 GHz), and the ring ports on ``ring_clk`` (100 MHz,
asynchronous to the core). In the tables below N is 0 to 3, for the CPU
instruction, CPU data, 2D engine and display controller ports in that order.
Formats, the pipelines and the sizes are given in the Peach-XIP
Specification, to which the section numbers marked "specification" refer.

2 Ports
=======

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan pins are listed in the following table.

=============== ====== ===== ================================================
Signal          Width  Dir   Description
=============== ====== ===== ================================================
core_clk        1      in    core clock, 1.0 GHz, 100 MHz in scan shift
core_rst_n      1      in    core reset, active low, asynchronous assertion
ring_clk        1      in    ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n      1      in    ring reset, active low, asynchronous assertion
scan_en         1      in    scan shift enable, test enable of the clock gates
scan_mode       1      in    scan mode, bypasses the reset synchronisers
scan_in         8      in    scan chain inputs
scan_out        8      out   scan chain outputs, low while scan_mode is low
=============== ====== ===== ================================================

``ring_clk`` is asynchronous to ``core_clk`` in function mode. In shift mode
``ring_clk`` comes from the same test clock as ``core_clk``, in phase, with
its rising edge within 4 ns of that of ``core_clk`` at the pins, because the
last chain passes from the core flip-flops into the ring domain through a
lockup latch (the integration notes, Section 6).

2.2 Host ports
--------------

Each host port carries an AR group and an R group, listed below. The address
is the byte offset into the 64 MB window.

=============== ====== ===== =====================================================
Signal          Width  Dir   Description
=============== ====== ===== =====================================================
portN_arvalid   1      in    address valid
portN_arready   1      out   address ready
portN_arid      4      in    burst ID, returned on portN_rid
portN_araddr    26     in    byte address in the window
portN_arlen     8      in    beats minus one (0 to 255)
portN_arsize    3      in    bytes per beat is 2^arsize, 0 to 4 legal
portN_arburst   2      in    0 FIXED, 1 INCR, 2 WRAP, 3 reserved
portN_rvalid    1      out   read data valid
portN_rready    1      in    read data ready
portN_rid       4      out   ID of the burst
portN_rdata     128    out   the 16-byte block that holds the beat address
portN_rresp     2      out   0 OKAY, 2 SLVERR
portN_rlast     1      out   last beat of the burst
=============== ====== ===== =====================================================

2.3 Flash port
--------------

The flash port, listed below, leads to the xSPI controller and runs on
``core_clk``.

================ ====== ===== ====================================================
Signal           Width  Dir   Description
================ ====== ===== ====================================================
flash_req_valid  1      out   request valid
flash_req_ready  1      in    request ready
flash_req_addr   26     out   first byte address in flash
flash_req_bytes  6      out   byte count, 8 for an entry, 6 to 34 for a record
flash_rsp_valid  1      in    return word valid
flash_rsp_ready  1      out   return word ready
flash_rsp_data   32     in    four bytes of the stream, first byte in bits 7:0
================ ====== ===== ====================================================

2.4 Ring
--------

The ring ports are listed below.

================ ====== ===== ====================================================
Signal           Width  Dir   Description
================ ====== ===== ====================================================
ring_in_data     8      in    byte from the previous node
ring_in_frame    1      in    high on every byte of a frame
ring_out_data    8      out   byte to the next node
ring_out_frame   1      out   high on every byte of a frame
================ ====== ===== ====================================================

2.5 Pin placement
-----------------

The north edge follows the order of the memory interconnect, whose pins are
already placed. The groups run west to east as the following table gives,
each group lists its signals in the order of the tables above, and every bus
has bit 0 westmost.

======== ======================================================================
Edge     Groups from west to east, or from south to north
======== ======================================================================
north    port0 AR, port0 R, port1 AR, port1 R, port2 AR, port2 R, port3 AR,
         port3 R, flash request, flash return
west     ring, clocks, resets and scan, in the order of the floorplan's pin
         order file
======== ======================================================================

Signal pins are on M5 and M7 on every edge. Supply pins are the M9 straps.

3 Host ports
============

3.1 Address acceptance
----------------------

``portN_arready`` is a flip-flop ANDed with the core reset synchroniser
output, and it may be high without ``portN_arvalid``. The flip-flop is set for
the next cycle only while all of the following hold:

- the reset sweep and the reload of the configuration have finished
  (STATUS[0]),
- no invalidate-all sweep is running,
- no configuration item is waiting to be applied (specification, Section
  6.2),
- the port's AR skid register will be free.

The AND gate takes ``portN_arready`` low as soon as a core reset asserts, so
no burst is taken on the edge at which the reset begins. Because the
flip-flop follows the other conditions one cycle late, a burst can be accepted
in the cycle in which a configuration item arrives. Such a burst counts as
accepted before the item, and the item waits for it.

A port holds at most two accepted bursts that have not been issued in full,
one in its burst sequencer and one in its skid register. The AR fields must
stay stable while ``portN_arvalid`` is high and ``portN_arready`` low, as AXI
requires.

3.2 Beat addresses
------------------

Beat n of a burst has the address given in the following table, with
S = 2^arsize. Addresses are taken modulo 2^26, and the 4 KB boundary rule is
not checked.

=========== ===================================================================
Burst       Address of beat n
=========== ===================================================================
FIXED       araddr for every beat
INCR        araddr for beat 0, then (araddr aligned down to S) + n x S
WRAP        the boundary is araddr aligned down to (arlen + 1) x S, and beat n
            is boundary + ((araddr - boundary + n x S) mod ((arlen + 1) x S))
=========== ===================================================================

A WRAP burst is legal only with arlen 1, 3, 7 or 15 and araddr aligned to S.

3.3 Beat data
-------------

Every beat returns the whole 16-byte aligned block that holds its address,
whatever arsize is. Byte k of ``portN_rdata`` (bits 8k+7:8k) is window byte
(beat address with bits 3:0 cleared) + k. A narrow burst therefore receives
the same block on every beat that falls into it, and the host takes its own
byte lanes. Each beat is a separate lookup, so a FIXED burst to one line
looks the line up once for every beat.

3.4 Responses
-------------

Every beat carries ``portN_rid`` equal to the burst's arid and
``portN_rresp`` of OKAY (0) or SLVERR (2), and ``portN_rlast`` is high on
beat arlen only. On SLVERR ``portN_rdata`` is zero. Responses are given per
beat, so one burst can mix OKAY and SLVERR beats when it crosses a line with
an error. The specification lists the conditions for SLVERR in its Section 9.
Once ``portN_rvalid`` is high it stays high, with rid, rdata, rresp and rlast
stable, until ``portN_rready`` is high.

A failed table entry or record header gives SLVERR on every beat of the line.
A quarter that fails to decode gives SLVERR only on the beats of its own half
of the line, which is bytes 0 to 15 for quarters 0 and 1 and bytes 16 to 31
for quarters 2 and 3. The beats of the other half receive OKAY with correct
data when its quarters decode, whatever the timing of the beats and the lane
count. Such a line is not cached, and every later access to it fetches the
record again and receives the same responses.

3.5 Ordering
------------

Each port answers its bursts in AR order and the beats of a burst in order,
whatever the IDs are. The order between ports is free. A miss on one port
delays the other ports only through the shared bank arbitration, the single
forward path and the fill buffers. Each bank grants the four ports in
round-robin order, the port after the last one granted first, so a port that
wants a bank waits for at most three grants to other ports.

3.6 Illegal bursts and the disabled cache
-----------------------------------------

A burst with arburst 3, with arsize above 4, or an illegal WRAP burst is
accepted and answered with SLVERR on each of its arlen + 1 beats, with rdata 0
and rlast on the last beat. It makes no lookup and no flash request. While
CONTROL.enable is 0 every burst is answered in the same way, including bursts
to lines that are cached. The enable in force is the one applied when the
burst enters the burst sequencer, which is also the one in force at its AR
handshake, because a configuration item is applied only when no burst is
outstanding.

3.7 Latency and throughput
--------------------------

The first beat of a burst that hits is available five cycles after the AR
handshake, so with ``portN_rready`` high the first R handshake comes five
cycles after the AR handshake. A port issues one beat per cycle while it has a
free return slot, and the two banks each deliver one beat per cycle, so two
ports that use different banks stream at one beat per cycle each. A miss adds
the time of the offset lookup, the flash fetch and the decode. Its beats are
forwarded as their halves complete, and a port's later hits wait behind them
in AR order.

4 Flash port
============

4.1 Requests
------------

The block makes the two kinds of request listed below, and no other. The
formats are given in the specification, Section 4.

=============== ======================================== ===============
Request         flash_req_addr                            flash_req_bytes
=============== ======================================== ===============
offset entry    (TABLE_BASE + 8 x A[25:7]) mod 2^26       8
line record     base + len0 + ... + len(k-1)              lenk, 6 to 34
=============== ======================================== ===============

A request is made when ``flash_req_valid`` and ``flash_req_ready`` are both
high on a ``core_clk`` edge. The address and count stay stable while
``flash_req_valid`` is high and ``flash_req_ready`` low. A record is
requested only after its entry has passed its check, and a record whose
header later fails is still read in full. The block has at most four
requests outstanding.

4.2 Returns
-----------

The controller returns ceil(flash_req_bytes / 4) words for every request, in
request order, without gaps between the words of one request that the block
relies on. Word j of a request holds the bytes at flash_req_addr + 4j to
flash_req_addr + 4j + 3, in bits 7:0, 15:8, 23:16 and 31:24 in that order,
whatever the alignment of the address. The bytes of the last word beyond the
byte count are ignored.

A word is taken when ``flash_rsp_valid`` and ``flash_rsp_ready`` are both
high on a ``core_clk`` edge, and the controller holds the word while
``flash_rsp_ready`` is low. The block reserves room for every word that it
requests, so ``flash_rsp_ready`` is low only during a core reset and in the
first cycle after it.

5 Register ring
===============

5.1 Frames and timing
---------------------

The frame layout and the commands are given in the specification, Section 5.
The ring ports are sampled and driven on the rising edge of ``ring_clk``, one
byte per cycle. ``ring_in_frame`` is high on every byte of a frame, and at
least one idle cycle separates two frames. A frame that is passed on appears
on ``ring_out`` two cycles after it entered, with its hop count decremented,
or unchanged if it is a response. A consumed frame leaves ``ring_out`` idle
for its bytes.

A read is answered with a response frame of 7 bytes (hop count 0, command
0x82 or 0x84, the read's address, and the data in little-endian order with
the unused upper bits 0). A register read is ready in the cycle after the
read frame ends. A symbol read is ready after its transfer to the core
(specification, Section 6.2). The response starts once ``ring_out`` has been
idle for one cycle and no delayed byte waits, so while passing frames are
delayed it waits until idle runs longer than one cycle have worked the delay
off. Bytes that arrive while it goes out are held in an 8-byte
buffer, and idle runs between later frames shrink to one cycle until the delay
is worked off. A passing frame is therefore delayed by at most 8 cycles, and
no frame is lost, cut or merged.

5.2 Registers
-------------

The registers are 32 bits wide. Bits not listed read 0 and ignore writes,
addresses without a register read 0 and ignore writes, and addresses 0x10 to
0x17 are reserved for the range invalidation change (the ECO design defines
0x10 to 0x14 in Section 9.1). A read returns the ring
domain's copy, which may not yet be applied in the core (STATUS[1]). The
registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 8 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - [0]
     - read, write
     - 0
     - enable. While 0 every burst is answered with SLVERR and no flash
       request is made.
   * -
     -
     - [1]
     - write
     - 0
     - invalidate all. Writing 1 clears every line and offset entry by a
       sweep of 256 cycles, with the ports closed. Reads 0.
   * - 0x01
     - TABLE_BASE
     - [25:0]
     - read, write
     - 0
     - flash byte address of the offset table
   * - 0x02 to 0x0D
     - COUNT1 to COUNT12
     - [8:0]
     - read, write
     - 0
     - COUNT[L] for L = address - 1, the number of codes of length L
   * - 0x0E
     - STATUS
     - [0]
     - read
     - 0
     - core ready. The core is out of reset, its sweep and reload have
       ended, and no sweep is running, the invalidate-all sweep included.
       Synchronised to the ring clock.
   * -
     -
     - [1]
     - read
     - 0
     - configuration pending. A register or symbol write has been received
       and not yet applied in the core (a dirty register, the pending symbol
       write or an unfinished transfer). It also reads 1 while the reset
       values after a ring reset, or the registers of the reload after a
       core reset, are being sent, and while the reload done is in transfer.
       Between the reload's last register and its reload done it reads 0 for
       4 ring cycles.
   * -
     -
     - [8]
     - read, write 1 to clear
     - 0
     - symbol write overrun. A symbol write found the pending symbol
       register occupied and was dropped.
   * -
     -
     - [9]
     - read, write 1 to clear
     - 0
     - dropped frame. A consumed frame had the wrong length or an unknown
       command.
   * -
     -
     - [10]
     - read, write 1 to clear
     - 0
     - dropped read. A read arrived while another read was outstanding.
   * - 0x10 to 0x17
     - reserved
     -
     -
     -
     - read 0, writes ignored in peach_xip. Section 9.1 gives 0x10 to 0x14
       of peach_xip_eco.

The symbols have no register. A symbol write frame (command 0x03) sets
SYM[address] to data[7:0] in every lane, and a symbol read frame (command
0x04) returns SYM[address] from lane 0. The symbol tables have no reset value.

5.3 Configuration sequence
--------------------------

Register writes reach the core one at a time under the rule of the
specification, Section 6.2. Software configures the block as follows.

1. Write TABLE_BASE and COUNT1 to COUNT12.
2. Write one symbol for each code, SYM[0] onward, with symbol write frames at
   least 16 ``ring_clk`` cycles apart, or check STATUS[8] afterwards.
3. Read STATUS until bit 1 is 0.
4. Write CONTROL with enable set, and with invalidate all set if lines or
   offset entries were cached under another configuration.

A later change of TABLE_BASE, a count or a symbol while the cache is enabled
is applied between bursts, but lines and entries cached before it stay valid
until software invalidates all.

6 Reset behaviour at the ports
==============================

The ports behave during and after a reset as the following table gives. A
reset of one domain does not reach the other (specification, Section 8).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - core reset
     - ring reset
   * - portN AR
     - arready low from the assertion, with no burst taken on that edge, and
       low after release until the sweep and the reload end (1.0 to 1.4 us
       with the ring running, longer while the ring is in reset)
     - arready low while a configuration item from the ring's reset values
       waits to be applied, otherwise unaffected
   * - portN R
     - rvalid low from the first core_clk edge in reset. Bursts accepted
       before the reset receive no further beats.
     - bursts accepted before the reset complete with the old
       configuration. Bursts accepted after CONTROL = 0 is applied receive
       SLVERR.
   * - flash
     - flash_req_valid low from the first core_clk edge in reset,
       flash_rsp_ready low from the assertion. The xSPI controller is reset
       with the block, so no return is outstanding afterwards.
     - unaffected. Fills in progress complete.
   * - ring
     - unaffected. Frames are passed, and register reads and writes are
       served. STATUS[0] reads 0 until the ports open.
     - ring_out_frame low from the first ring_clk edge in reset. Frames
       arriving in reset are ignored, as is the tail of a frame that the
       reset cut. A frame starting in the first cycle after release is
       taken. Registers return to their reset values, and a pending symbol
       write or outstanding read is lost.
   * - scan_out
     - low while scan_mode is low
     - low while scan_mode is low

7 Timing budgets at the ports
=============================

Port budgets count from the mean clock arrival at the block's registers, and
every port register is clocked within 30 ps of that mean. Every input goes
into a flip-flop within a few gates. Every output comes straight from a
flip-flop, except the ready outputs (a flip-flop ANDed with the reset
synchroniser output) and ``scan_out`` (gated by ``scan_mode``). Inputs are
driven by a BUFx2 cell, and every port is loaded with 5 fF. The budgets are
given in the following table, where the inside budget is the period less the
outside delay and the setup uncertainty.

=============================== ====== ========= ========== ===========
Ports                           Mode   Period    Outside    Inside
=============================== ====== ========= ========== ===========
portN inputs and outputs        func   1 ns      400 ps     570 ps
flash inputs and outputs        func   1 ns      500 ps     470 ps
ring inputs and outputs         func   10 ns     4.5 ns     5.2 ns
scan inputs and outputs         func   1 ns      450 ps     520 ps
every port on core_clk          shift  10 ns     4.5 ns     5.47 ns
ring ports                      shift  10 ns     4.5 ns     5.2 ns
=============================== ====== ========= ========== ===========

The reset inputs are asynchronous. Their assertion reaches the synchroniser
and the ready gates within one period of their clock, and their release is
retimed by the synchroniser.

8 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as the
following table gives. Where the order is free, every order given is a
correct result.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two ports miss on one line
     - The later miss attaches to the fill buffer of the earlier one, and the
       line is fetched once. Each port receives its beats with the line's
       data, or for a line whose record fails, with the response of the
       beat's own half (Section 3.4). The order of the two ports' beats is
       free.
   * - The two banks miss on one line in one cycle
     - Both misses share one fill buffer, and the line is fetched once.
   * - Two lines of one 128-byte group miss
     - They share one entry fetch, then each line's record is fetched.
   * - A hit against an install in one set
     - No lookup drives the macros in the install's tag read or write cycle.
       A lookup that read the set before the write sees the old tags. It
       either hits a line that is still there, with that line's correct
       data, or misses on the line being installed and is forwarded from the
       fill buffer. A lookup after the write sees the new tags. The beat
       carries the window's data in every case.
   * - A forward and a hit for one port in one cycle
     - Both are written, through the two write ports of the return slots,
       and the port returns them in AR order.
   * - A miss against a full set of fill buffers
     - The miss waits in the miss table, which always has room, and is
       answered once a buffer frees and its line has been fetched. Lookups
       continue meanwhile, and the port keeps issuing while it has free
       slots. A line never occupies two ways.
   * - Bursts of two ports
     - The order between ports is free. Within a port the bursts complete in
       AR order.
   * - A ring write against a fill
     - The write closes the ports to new bursts. Fills and every accepted
       burst complete with the old configuration, including lines not yet
       requested, and the write is applied when the miss path is idle.
   * - A ring write against a core reset
     - A write that the core had not acknowledged is applied again after the
       reset, and the reload then sends every register again. A symbol write
       is repeated in the same way. No write is lost.
   * - A ring reset against a ring write
     - A pending symbol write is lost. A transfer that the core had captured
       but not started to apply is dropped, and one already being applied
       completes. No write appears that the ring did not receive.
   * - A register write while the same register is waiting or in transfer
     - The latest value wins and is sent after the transfer under way.
   * - A symbol write while another is pending
     - The later one is dropped, and STATUS[8] is set.
   * - A symbol write while the cache is enabled
     - It is accepted. The ports close, accepted bursts finish with the old
       symbol, the symbol is written, and later bursts decode with it. Lines
       already cached keep their bytes until software invalidates all.
   * - Invalidate all under traffic
     - It is applied with the block idle and closed. The ports stay closed
       for the 256-cycle sweep of the line tags and the offset tags, and no
       line fetched before it stays valid.
   * - A read while another read is outstanding
     - The later one is dropped, and STATUS[10] is set.
   * - A read response against a passing frame
     - The response waits for one idle output cycle with no delayed byte
       waiting. Passing bytes that arrive meanwhile are delayed by up to
       8 cycles, and no frame is lost.
   * - An AR on the edge at which a core reset asserts
     - It is not accepted, because arready falls with the reset.
   * - An AR in the first cycle after a reset ends
     - A core reset keeps arready low until the sweep and the reload end, so
       the AR waits. A ring reset does not affect it.
   * - A frame in the first ring cycle after a ring reset ends
     - It is taken.

9 Range invalidation (ECO)
==========================

This section applies to the ECO design, ``peach_xip_eco``, alone. In the
frozen design ``peach_xip`` the addresses 0x10 to 0x17 stay reserved as
Section 5.2 gives. The rest of this document holds for both designs, with the
changes given below. The behaviour, the pass and its timing are specified in
the specification, Section 12.

9.1 Registers
-------------

The ECO defines the ring registers listed in the following table. Like the
other registers they are 32 bits wide, bits not listed read 0 and ignore
writes, and they are reset by ``ring_rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 8 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x10
     - RANGE0_START
     - [25:5]
     - read, write
     - 0
     - first line of range 0, as bits 25:5 of a window byte address. Bits
       4:0 are ignored on write and read 0.
   * - 0x11
     - RANGE0_END
     - [25:5]
     - read, write
     - 0
     - last line of range 0, inclusive, in the same form
   * - 0x12
     - RANGE1_START
     - [25:5]
     - read, write
     - 0
     - first line of range 1
   * - 0x13
     - RANGE1_END
     - [25:5]
     - read, write
     - 0
     - last line of range 1, inclusive
   * - 0x14
     - RANGE_CONTROL
     - [0]
     - read, write
     - 0
     - enable of range 0. A write with bit 0 or bit 1 set arms a pass over
       the ranges whose enable the written value sets, and writing 1 again
       arms again. A write with both bits clear starts no pass.
   * -
     -
     - [1]
     - read, write
     - 0
     - enable of range 1
   * - 0x15 to 0x17
     - reserved
     -
     -
     -
     - read 0, writes ignored

A read returns the ring domain's copy, which may not yet be applied in the
core (STATUS[1]), and RANGE_CONTROL reads the value last written. The arm
itself cannot be read back. It is complete when STATUS[1] reads 0. A core
reset leaves the registers unchanged.

A range holds the lines from its START to its END, both included, and a
range whose START is above its END is empty. A pass clears every cached line
in an enabled range and every offset entry whose 128-byte group holds such a
line. The enables do not affect lookups.

9.2 Behaviour at the ports
--------------------------

The hit latency and the throughput of Section 3.7 are unchanged. An arm
holds every ``portN_arready`` low for about 0.5 us when the block is idle
(the specification, Section 12.3, gives the bounds), and longer by the time
that accepted bursts take to deliver their last beats. A host with a
real-time demand, such as the display controller, must cover this time from
its buffer. The pass makes no flash request.

In the ECO design two entries of this document read differently, as the
following table gives.

=================== ==============================================================
Entry               Text in the ECO design
=================== ==============================================================
Section 3.1, the    The list of conditions for setting the ``portN_arready``
first condition     flip-flop begins with: the reset sweep and the reload of the
                    configuration have finished (STATUS[0]), and no invalidation
                    pass is running.
Section 5.2,        core ready. The core is out of reset, its sweep and reload
STATUS[0]           have ended, no sweep is running, the invalidate-all sweep
                    included, and no invalidation pass is running. Synchronised
                    to the ring clock, so it follows the pass with up to 3 ring
                    cycles of delay at each end.
=================== ==============================================================

After the pass, the first access to a covered line misses. It requests the
line's record from flash, and the first miss in each cleared group requests
the 8-byte table entry before it. The refill installs the line, and later
accesses hit. A line outside the ranges that is still cached hits without a
flash request, even when its group's entry was cleared, and a later miss on it
fetches the entry again.

9.3 Update sequence
-------------------

A firmware update that keeps TABLE_BASE and the code table proceeds as
follows.

1. Program the new line records and the changed offset table entries in
   flash, through the xSPI controller.
2. Write RANGE0_START and RANGE0_END, and RANGE1_START and RANGE1_END if
   needed, so that the ranges cover every line whose bytes changed and at
   least one line of every 128-byte group whose table entry changed. Rounding
   the updated window out to whole 128-byte groups covers both.
3. Write RANGE_CONTROL with the enable of each range to be cleared, 3 for
   both.
4. Read STATUS until bit 1 reads 0. The pass has then ended, and every access
   that the block accepts afterwards returns the new image.

From the start of step 1 until step 4 ends, a read of a line that is being
replaced can return the old bytes from the cache, the new bytes, or, for a
record read while it was being programmed, SLVERR or wrong bytes with OKAY.
Such a line can be installed, and the pass of step 3 clears it. Hosts must
therefore stay off those lines, or discard what they read, until step 4 ends.
A change of TABLE_BASE or of the code table still needs the disable, the new
table and invalidate all of Section 5.3.

9.4 Resets
----------

The ports behave during and after a reset as Section 6 gives, with the
following changes. After a core reset the reload sends 20 items, and the ports
open when the last of them is applied, so they open 1.3 to 1.8 us after
release with the ring running. When an arm item was
in transfer at the reset, its pass runs once after the reset sweep, and the
ports open up to 2.8 us after release. An arm that was written but not yet
sent runs no pass, because the reset sweep has already cleared every line.
Both times count no range write that arrives after the reload has begun. The
specification, Section 12.4, gives the range state that each reset leaves.

After a ring reset the range registers read 0, and the core is sent 19 items
from the reset values, during each of which the ports close as in Section
3.1. A ring reset during a pass does not shorten it. The ports stay closed
until the pass ends, and the arm item is then not acknowledged. The ring's
first item, CONTROL = 0, is captured in the next cycle and applied after it,
so the ports open for at most one cycle in between.

9.5 Requests that meet
----------------------

Where a range request meets another request, the outcome is as the following
table gives. The rows of Section 8 hold for the range registers as for every
other register. Where the order is free, every order given is a correct
result.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A bound written during traffic
     - The write closes the ports, accepted bursts complete, and the bound is
       applied. Nothing is cleared, and lookups are not affected until the
       next arm.
   * - RANGE_CONTROL armed during traffic
     - The ports close, and accepted bursts complete. Their beats to covered
       lines can still hit the old bytes. The miss path drains, the pass
       runs, and the ports open. Every covered line and entry then misses at
       its next access.
   * - An arm while a miss or fill to a covered line is outstanding
     - The fill completes, its beats are forwarded with the bytes that it
       read from flash, and the line is installed. The pass then clears it,
       and the next access fetches it again.
   * - Overlapping ranges
     - The pass clears every line that either range covers, once.
   * - START above END
     - The range is empty and clears nothing, even in a group that holds
       both bounds. An arm still runs the full pass.
   * - A range rewritten before its cleared lines were refilled
     - Lines cleared by the earlier pass stay invalid until each is refilled,
       whatever the new bounds. The new bounds take effect at the next arm,
       which clears the lines then covered, including lines refilled since
       the earlier pass.
   * - An enable cleared
     - No pass runs for that range, and nothing is cleared. Lines that an
       earlier pass cleared stay invalid until refilled, and refilled lines
       stay valid. A write that clears one enable and sets the other arms a
       pass over the other range alone.
   * - Two RANGE_CONTROL writes in a row, the second before STATUS[1] reads
       0
     - Either one pass runs, over the ranges that the later value enables, or
       a pass runs for each value in turn, and the order is free. The lines
       that the later value covers are cleared in both cases. A later write
       of 0 gives either no pass or one pass over the earlier value.
   * - A RANGE_CONTROL write while a pass runs
     - It is applied after the pass. If it arms, a second pass follows.
   * - A bound written after RANGE_CONTROL and before STATUS[1] reads 0
     - The pass uses either the old or the new bound, and the order is free.
       The new bound is in force at the next arm.
   * - Range writes while the cache is disabled
     - They are applied as usual. An arm runs its pass on the lines that the
       disabled cache still holds, and covered lines miss after the enable.
   * - Invalidate all and an arm waiting together
     - Both are applied as separate items, a disabling CONTROL before the
       range registers and an enabling CONTROL after them. Between two items
       the ports open for about 50 to 90 core cycles, and bursts accepted then
       are served with the configuration then in force. With a disabling
       CONTROL they receive SLVERR and install nothing. With an enabling
       CONTROL the range items go first, bursts accepted after the pass can
       install lines, and the sweep then clears them. Every line and entry
       cached before the first of the two items is invalid once both have
       ended, in either order. A line installed between the items stays valid
       only when the item after it is a pass that does not cover it, which
       happens only when the arm is written after CONTROL was taken. A pass
       applied during the sweep starts when the sweep ends.
   * - A core reset with ranges armed or a pass running
     - The ring keeps the range registers. The pass is abandoned and the
       reset sweep clears every line. An arm that the core had not
       acknowledged runs again after the sweep and clears nothing more. An
       arm that was written but not yet sent is dropped when the reload
       begins, because the sweep has already done its work. No bound or
       enable write is lost.
   * - A ring reset with ranges armed or a pass running
     - The range registers and a waiting arm are lost, and they read 0. A
       pass that had started runs to its end, and one that had not is
       dropped. Cached lines are kept, and cleared lines stay invalid until
       refilled.
   * - An AR in the first cycle after a reset ends
     - After a core reset it waits until the sweep, any repeated pass and the
       reload have ended. After a ring reset that ends while a pass runs it
       waits until the pass has ended, up to 512 cycles, and then for the
       items of the ring's reset values as Section 9.4 gives. After a ring
       reset with no pass running it is accepted as in Section 8.
   * - A range write in the first ring cycle after a ring reset ends
     - It is taken. Its register is sent after CONTROL = 0, in address order
       with the other reset values, and an arm runs its pass.
   * - A symbol write and an arm
     - Both are applied, the range registers first. A symbol does not change
       cached lines.
   * - A read of a range register during a pass
     - It is answered at once with the ring's copy.
   * - A covered group whose entry failed its check (an erased table)
     - The entry is cleared. The next miss in the group fetches the entry
       again and checks the new one.
   * - A host read of a covered line during the update
     - Before STATUS[1] reads 0 it may return any of the results that
       Section 9.3 lists. After it, the new bytes.

10 Display priority (metal change)
==================================

This section applies to the metal change design, ``peach_xip_metal``, alone.
That design is the ECO design with CONTROL[2] added, so Sections 1 to 9 hold
for it as for ``peach_xip_eco``, with the changes given below. While
CONTROL[2] is 0 it behaves exactly as ``peach_xip_eco``. The construction is
given in the specification, Section 13.

10.1 Registers
--------------

CONTROL keeps its address, and bit 2 is added as the following table gives.
Like the other bits of CONTROL it is reset by ``ring_rst_n`` alone. Bits 31:3
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 8 46

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - CONTROL
     - [0]
     - read, write
     - 0
     - enable, as in Section 5.2
   * -
     -
     - [1]
     - write
     - 0
     - invalidate all, as in Section 5.2. Reads 0.
   * -
     -
     - [2]
     - read, write
     - 0
     - display priority. While 1, each bank grants port 3 ahead of the
       round-robin order by the rule of Section 10.2.

A read returns the ring domain's copy, which may not yet be applied in the
core (STATUS[1]). A write of 0xFFFF_FFFC therefore reads back as 0x4.

10.2 Behaviour at the ports
---------------------------

While CONTROL[2] is 0, each bank grants by the round robin of Section 3.5.
While it is 1, each bank grants port 3 when port 3 wants the bank, unless
the bank's last grant went to port 3 while the bit was 1 and another port
wants the bank. In that
case the round-robin order of Section 3.5 grants among the waiting ports
other than port 3. A grant to port 3 under this rule does not move the
round-robin pointer, so the order among ports 0 to 2 goes on where it
stopped. With all four ports waiting at one bank, the grants run 3, a, 3, b,
3, c, 3, a and so on, where a, b and c are ports 0 to 2 in round-robin order.
Port 3 then receives half of the bank's grants and each other port a sixth.

A beat waits at a bank in every cycle in which its port presents it to that
bank and it is not granted. A port presents its next beat in every cycle in
which it has a beat to issue and a free return slot, and it presents the same
beat until the beat is granted. Each cycle of wait adds one cycle to the hit
latency of Section 3.7. The hit latency without contention, the fill rate and
the data and responses of every beat are the same at both values of the bit.

A bank takes one cycle for each grant. During traffic it grants nothing in one
kind of cycle only, the tag macro access of an install. An install accesses
the tag macro twice, to read the set and then to write it (specification,
Section 7.5). Each access first gives way to waiting lookups for up to three
cycles and then takes one cycle in which the bank grants no lookup. The next
such cycle comes at least five cycles later, so of any five consecutive cycles
with lookups waiting, a bank grants in at least four. Sweeps, the invalidation
pass and invalidate all also stop the grants, but they start only while no
burst is outstanding and keep the ports closed (Section 10.3), so no beat
waits through them.

The wait of one beat at one bank is bounded as the following table gives. The
bound in grants counts the grants to other ports before the beat's own grant,
and holds whatever the bank's stalls. The bound in cycles adds the install
cycles that can fall among those grants at one in five cycles. It assumes the
install timing above and counts every cycle from the first in which the beat
is presented to the last before its grant.

========= =================== =================== ==========================
Port      CONTROL[2] = 0      CONTROL[2] = 1      Worst order at 1
========= =================== =================== ==========================
0, 1, 2   3 grants, 4 cycles  5 grants, 7 cycles  3, a, 3, b, 3, the port
3         3 grants, 4 cycles  1 grant, 2 cycles   another port, port 3
========= =================== =================== ==========================

With the bit at 0 a port that waits sees each other port granted at most once
before itself (Section 3.5). With the bit at 1, a port of 0 to 2 sees each of
the two other ports of 0 to 2 granted at most once, because only those grants
move the pointer, and port 3 granted at most once before each of them and
once before its own grant, which gives 5. Port 3 waits only when the bank's
last grant went to port 3, and then for one grant. Six grant cycles (five
others and the beat's own) leave room for at most two install cycles, and
four leave room for one, which gives the cycle bounds.

10.3 When the bit takes effect
------------------------------

A CONTROL write sends the whole register to the core as one configuration
item, and the core copy of bit 2 is loaded when that item is applied, in the
same cycle as the enable and any invalidate all. Like every configuration
item it is applied only when no burst is outstanding and the ports are closed
(specification, Section 6.2). Bursts accepted before the item arrived
complete under the old rule, bursts accepted after it under the new one, and
no beat waits at a bank while the rule changes. STATUS[1] reads 1 until the
item has been applied. Bit 2 does not change the place of CONTROL in the
transfer order, which depends on the enable alone. The round-robin pointer
and the record of a grant to port 3 keep their values across a change, and
the bounds of Section 10.2 hold from any value of them. While CONTROL[0] is 0
no burst makes a lookup, so the bit has no effect until the cache is enabled.

In the metal change design two entries of this document read differently, as
the following table gives.

=================== ==============================================================
Entry               Text in the metal change design
=================== ==============================================================
Section 3.5, the    Each bank grants the four ports by the rule of Section 10.2,
last two sentences  and a port waits at a bank for at most the grants that
                    Section 10.2 gives for the value of CONTROL[2].
Section 5.2,        CONTROL has bits [0] to [2] as Section 10.1 gives.
CONTROL
=================== ==============================================================

10.4 Resets
-----------

The ports behave during and after a reset as Sections 6 and 9.4 give. The
state of the change after each reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - State
     - core reset alone
     - ring reset alone
   * - CONTROL[2] in the ring
     - kept
     - 0, and read as 0 from the first read after the reset
   * - Core copy of CONTROL[2]
     - 0, then loaded from the ring by the reload, before the ports open
     - kept until the ring's CONTROL = 0 is applied, then 0
   * - Round-robin pointers and the records of a grant to port 3
     - 0, so the round robin starts at port 1 and no earlier grant counts
       as one to port 3
     - kept

After a core reset the reload sends CONTROL before the reload done, so the
ports open with the bit that the ring holds, and no burst is arbitrated with
the core copy at 0 meanwhile. After a ring reset, bursts accepted before
CONTROL = 0 is applied complete under the old rule, and later bursts are
answered with SLVERR and make no lookup until software enables the cache
again.

10.5 Requests that meet
-----------------------

Where a write of CONTROL[2] meets another request, the outcome is as the
following table gives. The rows of Sections 8 and 9.5 hold as well. Where the
order is free, every order given is a correct result.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Port 3 and other ports at one bank in one cycle
     - The rule of Section 10.2 decides the grant at each bank, and the two
       banks decide independently. The order between the ports' bursts
       stays free within the bounds of Section 10.2.
   * - The bit written while bursts are in flight
     - The write closes the ports, and accepted bursts complete under the
       old rule and its bounds. The item is then applied, and bursts
       accepted afterwards are arbitrated under the new rule. No beat is
       lost, repeated or reordered within its port.
   * - A CONTROL write during a range-invalidation pass
     - The ring copy takes the value at once and reads back. The item waits
       until the pass has ended and its arm item has completed, and is then
       sent under the rule of Section 6.2. The ports open between the two
       items for about 50 to 90 core cycles, and bursts accepted then are
       arbitrated under the old bit. The pass clears the same lines whatever
       the bit.
   * - The bit written with a pass armed and not yet applied
     - Both are applied as separate items. A CONTROL with its enable clear
       goes first, else the range registers go first, unless the arm item
       was already in transfer, which then goes first in either case.
       Between the items the ports open as in the row above, and bursts
       accepted then are arbitrated under the bit then in force. The lines
       cleared are those of Section 9.5 in either order.
   * - A CONTROL write with invalidate all and display priority together
     - One item carries both. It is applied with the block idle and closed,
       the core copy of bit 2 is loaded and the sweep starts in the same
       cycle, and the ports stay closed for the 256 cycles of the sweep. The
       first lookups after the sweep are arbitrated under the new bit.
       CONTROL then reads with bit 2 set and bit 1 clear.
   * - Two CONTROL writes in a row, the second before STATUS[1] reads 0
     - The later value wins if the first had not yet been sent. Otherwise
       both are applied in turn, and bursts accepted between them are
       arbitrated under the first.
   * - The bit set while CONTROL[0] is 0
     - The bit is applied, but no burst makes a lookup until the cache is
       enabled, so no grant uses it before then.
   * - A core reset with the bit set
     - The core copy, the pointers and the records clear. The ring keeps the
       bit, and the reload sends it again before the ports open, so every
       burst accepted after the reset is arbitrated under it.
   * - A ring reset with the bit set
     - CONTROL reads 0. Bursts accepted before the ring's CONTROL = 0 is
       applied complete under the priority rule. Later bursts are answered
       with SLVERR, and once software enables the cache again the bit is 0
       unless written.
