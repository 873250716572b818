========================
Peach-XIP Specification
========================

1 Design
========

Peach-XIP is the execute-in-place flash cache of the display microcontroller.
Four AXI4 read hosts (CPU instruction, CPU data, 2D engine and display
controller) read a 64 MB flash window through a 32 KB cache of four ways, 256
sets and 32-byte lines. Lines are stored in flash in compressed form and are
expanded on a miss. The cache is split into two banks by line half. Bank 0
holds bytes 0 to 15 of every line and bank 1 bytes 16 to 31, so one 128-bit
beat is one bank entry, and a 4x2 crossbar connects every port to both banks.
Each bank keeps its own copy of the tags and looks up independently, and a hit
streams one beat per bank per cycle.

On a miss, the offset cache gives the flash address of the line's record and
fetches the entry of the offset table first if it does not hold it. The flash
interface requests the record from the xSPI controller, the record parser
checks it and hands its four quarters to the decode lanes, and the lanes
expand one byte per cycle each into one of six fill buffers. A waiting beat is
forwarded to its port as soon as its two quarters are complete, and the whole
line is then installed in both banks. Configuration and the code table arrive
over a register ring that runs on its own 100 MHz clock.

The offset table follows the line address table of "Executing Compressed
Programs on An Embedded RISC Architecture", Section 3.2, and the offset cache
takes the place of the address buffer of Section 3.3. The bounded Huffman
code, and the storage of a line in plain form when coding does not shorten it,
follow Section 2.2 of the same paper. The entry layout, the code bound and the
record format below are this design's own.

The block is one flat level, ``peach_xip``, in ASAP7 at 1.0 GHz. The
parameter ``LANES`` (2 to 4, planned 4) sets the number of decode lanes and of
symbol table macros, and is frozen by the rule of Section 11.8.

1.1 Units
---------

Each unit is one module in its own file and is instantiated at full size, as
the following table lists.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - Unit
     - Module
     - Count
     - Function
   * - Host port
     - ``host_port``
     - 4
     - AR skid register, burst sequencer (one beat address per cycle), eight
       return slots in issue order, R output register
   * - Crossbar
     - ``bank_crossbar``
     - 1
     - round-robin arbitration of the four ports into each bank, return
       routing
   * - Cache bank
     - ``cache_bank``
     - 2
     - request register, tag copy and four data macros, tag compare and way
       select, output register, line install, tag sweep
   * - Fill engine
     - ``fill_engine``
     - 1
     - holds the six units below
   * - Miss unit
     - ``miss_unit``
     - 1
     - miss table of 32 entries, six fill buffers with line match, forward
       and install scheduling
   * - Offset cache
     - ``offset_cache``
     - 1
     - entry lookup, record address, entry fetch and install, offset tag
       sweep
   * - Flash interface
     - ``flash_interface``
     - 1
     - request queue, return steering, record staging in two buffers
   * - Record parser
     - ``record_parser``
     - 1
     - header check, quarter dispatch to the lanes, raw copy
   * - Decode lane
     - ``decode_lane``
     - LANES
     - bit window, code length, canonical index, symbol lookup
   * - Code table
     - ``code_table``
     - 1
     - first code, base index and limit per length, symbol table writes and
       the ring's symbol reads
   * - Ring node
     - ``ring_node``
     - 1
     - frame handling, master registers, read responses
   * - Configuration transfer
     - ``config_sync``
     - 1
     - handshake from ring to core, core shadow registers, reload after a
       core reset
   * - Library
     - ``reset_sync``, ``bit_sync``, ``clock_gate``, ``sram_256x128``,
       ``sram_256x64``, ``sram_256x32``
     -
     - reset synchroniser, two-flop synchroniser, integrated clock gate and
       the macro wrappers

1.2 Floorplan
-------------

The data flow sets the floorplan. Every port reaches both banks, and the fill
engine forwards to every port and installs into both banks, so the fill
engine sits in the middle between the banks. The macros stand in one row on
the south edge, and the logic strip between the row and the north edge holds
the port slices under their pins, the crossbar and return muxes, the miss
unit and fill buffers in the centre, the lanes above their symbol tables and
the flash interface at the east end. The ring node and configuration transfer
sit at the west end beside their pins. The sketch below is not to scale.

::

   north edge:  port 0 AR R | port 1 AR R | port 2 AR R | port 3 AR R | flash
   +-------------------------------------------------------------------------+
   | port slices, crossbar and return muxes under their pins                 |
   | ring node  |   miss unit, fill buffers, lanes, code table   | flash intf  |
   +-------------------------------------------------------------------------+
   | bank 0: 4 data, tag | offset ways, symbol tables, offset tags | bank 1   |
   |                     |                                         | tag, data|
   +-------------------------------------------------------------------------+
   west edge: ring, core_clk, ring_clk, resets, scan

The 42-um macros are stacked in pairs to the 84 um of the data macros. Each
macro has its signal pins on its west edge on M4, so the row pairs macros
across shared channels, one macro of each pair mirrored. The order, the
channels and their widths are derived in Section 11.2. Channel mouths carry
soft placement blockages, and the rows beside the two tag macros are kept at
low density with spare cells for the later range invalidation change.

Signal pins are on M5 and M7 on every edge. The west-edge pins are M5 and M7
shapes on the edge, reached by vias. Section 2.5 of the Peach-XIP Interface
gives the pin order.

1.3 Clocking
------------

The block has two clocks, given in the following table. Each clock has its
own reset synchroniser.

=========== ============ ============ ================================================
Clock       Function     Shift        Use
=========== ============ ============ ================================================
core_clk    1.0 GHz      100 MHz      host ports, flash port, cache, fill engine
ring_clk    100 MHz      100 MHz      ring node and the ring side of the transfer
=========== ============ ============ ================================================

The core clock enters on the west edge. Its tree is planned at no more than
300 ps of insertion and 30 ps of skew at the slow corner, and both figures are
checked on the routed layout at SS, TT and FF, with the macros' clock pins
among the sinks. The ring clock has its own small tree in the west. Port
budgets count from the mean clock arrival at the block's registers, so the
insertion delay is not charged to them, and every port register must be
clocked within 30 ps of that mean.

The core clock tree is built in three parts, derived in Section 11.9.

1. The clock gates are the tree's local level. Each gate is copied once for
   every column of the register area, an eighth of its width, that holds at
   least eight of the gate's registers, and for the channels below the macro
   row apart from the strip above it. Every gate and copy is placed at the
   centre of its registers and drives them directly, or through leaf buffers
   of 16 registers each.
2. Above the gates, the tree builder builds the trunk and the distribution
   from the pin over the gates, the free registers and their leaves, and
   balances them against the time behind each gate. The root buffer stands
   beside the pin, and the nets between tree cells are routed on M6 and M7
   with double width and spacing.
3. The memories' clock pins join the tree after it is built, each through a
   buffer of its own at the depth of the leaves.

The gates and the leaf buffers are then sized to the mean register arrival,
once on the placement's estimates and once on the global routes. The routed
layout of run C9 reaches 284.8 ps of insertion and 29.0 ps of skew at SS
(27.8 ps at TT, 28.0 ps at FF).

The flash port runs on ``core_clk``. The xSPI controller, which is outside the
block, crosses to its 200 MHz flash clock, and the core clock is five times
that clock.

Clock gates are ``clock_gate`` cells (the kit's integrated clock gate) with
their test enable on ``scan_en``. They gate data registers only, among them
those of the lanes, the fill buffers, the return slots, the R outputs and the
bank output registers. A gated register has no reset. Valid bits and state
machines run on the free clock, so that every synchronous reset takes
effect.

The domains meet only at the crossings listed in the following table. Every
crossing is a level that a ``bit_sync`` takes through two flip-flops, or a
word that is held static while its qualifying level is high and is taken
whole under that level's synchronised copy. Paths between the domains are
bounded to one core period and have no hold check. The symbol read data is
bounded to half a core period, so that it has settled well before the
acknowledge, which rises a core period after it, can reach the ring's first
synchroniser stage.

=========================== ============ ==============================================
Signal                      Direction    Method
=========================== ============ ==============================================
request                     ring to core two-flop synchroniser
request payload             ring to core static while request is high, captured by the
                                         core after it sees request high
acknowledge                 core to ring two-flop synchroniser
symbol read data            core to ring written a cycle before acknowledge rises
                                         and held until the next symbol read,
                                         through a core reset too, and taken
                                         by the ring as a word while its
                                         synchronised acknowledge is high
reload request              core to ring two-flop synchroniser
reload seen (echo)          ring to core two-flop synchroniser
core ready (STATUS[0])      core to ring two-flop synchroniser
=========================== ============ ==============================================

2 Address map
=============

The host ports carry the 26-bit byte offset into the flash window, which the
interconnect has already decoded. The window address splits into the fields
below.

=============== ========== ===================================================
Field           Bits       Use
=============== ========== ===================================================
tag             [25:13]    line tag, 13 bits, in the tag copies
set             [12:5]     set index of both banks
bank            [4]        bank 0 for bytes 0 to 15, bank 1 for bytes 16 to 31
byte            [3:0]      byte within the beat
line address    [25:5]     fill buffer match and install
group index     [14:7]     offset cache set (four lines per entry)
group tag       [25:15]    offset cache tag, 11 bits
line in group   [6:5]      line k of the entry, 0 to 3
table index     [25:7]     offset table entry number
=============== ========== ===================================================

The flash is a separate 64 MB byte space with 26-bit addresses. It holds the
offset table at TABLE_BASE and the line records that the table points to. The
table covers the whole window with 2^19 entries of 8 bytes. Only the part that
software uses needs to be written, because an erased entry fails its check
(Section 9).

3 Memories
==========

The block holds 17 macros at LANES = 4 (15 at LANES = 2), listed below. Every
macro sits behind a wrapper, and every wrapper instance name contains ``ram``
so that scripts find macros by query.

.. list-table::
   :header-rows: 1
   :widths: 16 16 13 8 47

   * - Macro
     - Kit cell
     - Wrapper
     - Count
     - Word
   * - Data, one per way and bank
     - fakeram_256x128
     - sram_256x128
     - 8
     - bank b, way w, set s holds line bytes 16b to 16b+15, byte k in bits
       8k+7:8k
   * - Tag copy, one per bank
     - fakeram_256x64
     - sram_256x64
     - 2
     - way w field in bits 16w+15:16w, with valid in [15], reserved [14:13]
       written 0, tag in [12:0]
   * - Offset ways
     - fakeram_256x64
     - sram_256x64
     - 2
     - one offset table entry, in the layout of Section 4.1
   * - Offset tags
     - fakeram7_256x32
     - sram_256x32
     - 1
     - way w field in bits 16w+15:16w, with valid in [15], reserved [14:11]
       written 0, group tag in [10:0]
   * - Symbol table, one per lane
     - fakeram7_256x32
     - sram_256x32
     - LANES
     - canonical index to symbol, symbol in [7:0], [31:8] written 0

Reserved bits are written as zero and ignored on read. They are kept for the
later range invalidation change. Both tag copies always hold the same line in
the same way, because the way is chosen once for each line from identical tag
words (Section 7.5).

The macros read in one cycle. Read data is valid after the clock edge that
samples the enable high, and a write stores the write data while the read
output holds the old word. The output is undefined in the cycle after the
enable was low, so no unit uses it then. The macros have no bit mask, so a tag
update is a read of the whole word followed by a write of the whole word.
Simulation uses the project's own macro models, which store the write data and
give an unknown output after a cycle with the enable low, because the kit's
models merge a write into the old word.

No macro is reset. A core reset clears the valid bits of both tag copies and
of the offset tags by a sweep, and the symbol tables keep their contents
across every reset.

4 Flash formats
===============

4.1 Offset table entry
----------------------

The entry of window address A is the 8 bytes at TABLE_BASE + 8 x A[25:7],
modulo 2^26, read as a little-endian 64-bit word E. Its fields are given in
the following table.

=========== ================================================================
Bits        Field
=========== ================================================================
E[25:0]     base, the flash byte address of the record of line 0 of the group
E[31:26]    len0, record length of line 0 in bytes
E[37:32]    len1
E[43:38]    len2
E[49:44]    len3
E[63:50]    reserved, written 0, ignored
=========== ================================================================

The record of line k (k = A[6:5]) starts at base + len0 + ... + len(k-1) and
is lenk bytes long. The entry is checked before the record is requested. The
check passes when lenk lies in 6 to 34 and start + lenk is at most 2^26,
computed without wrap. An erased entry (all ones) fails with a length of 63. A
failing entry is still installed in the offset cache, and the line is answered
as Section 9 states. A table placed so that one entry crosses the top of the
flash space is outside this specification.

4.2 Line record
---------------

A record is a two-byte little-endian header H (byte 0 or byte 1 shifted left
by 8) followed by the body. Its fields are given below.

=========== ================================================================
Bits        Field
=========== ================================================================
H[15]       raw flag
H[14:12]    written 0, ignored
H[11:8]     q2, bytes of quarter 2 (coded record)
H[7:4]      q1, bytes of quarter 1 (coded record)
H[3:0]      q0, bytes of quarter 0 (coded record)
=========== ================================================================

A raw record holds the 32 plain line bytes after the header and must be
exactly 34 bytes long. Header bits other than the raw flag are ignored in a
raw record. A coded record holds quarters 0, 1, 2 and 3 in turn, each starting
on a byte, and quarter q expands to line bytes 8q to 8q+7. The length of
quarter 3 is q3 = lenk - 2 - q0 - q1 - q2. A coded record passes its header
check when lenk lies in 6 to 33 and every qi lies in 1 to 12. The encoder
stores a line raw when coding would not make the record shorter than 34 bytes,
or when a quarter would need more than 12 bytes. Eight codes of at most 12
bits fit in 12 bytes, which bounds a quarter.

4.3 Quarter bit stream
----------------------

Codes are packed most significant bit first. The first code of a quarter
starts at bit 7 of its first byte, and each code follows the previous one
without a gap. After the eighth code the remaining bits of the last byte are
padding and are ignored. Bits beyond the end of the quarter are read as 0. A
quarter fails to decode when a 12-bit window matches no code, or when the
eight codes do not end in the quarter's last byte (the number of bytes that
the codes touch differs from qi).

4.4 Canonical code
------------------

The code is a canonical Huffman code with lengths 1 to 12. COUNT[L] is the
number of codes of length L (0 to 256, with a sum of at most 256), and SYM[0]
onward are the symbols in canonical order, by length and then by symbol value.
The code table derives three values for every length, and the lanes decode a
12-bit window W (the next 12 bits of the quarter, most significant bit first)
as follows. ::

   code[1]  = 0
   code[L]  = (code[L-1] + COUNT[L-1]) << 1         first code of length L
   base[L]  = COUNT[1] + ... + COUNT[L-1]            first canonical index of length L
   limit[L] = (code[L] + COUNT[L]) << (12 - L)       13-bit value

   length   = smallest L with W < limit[L]           no such L: decode error
   index    = base[L] + (W >> (12 - L)) - code[L]
   symbol   = SYM[index]

The i-th code of length L is code[L] + i and stands for SYM[base[L] + i]. A
length with no codes has the same limit as the length before it, so it is
never chosen. A code table whose Kraft sum exceeds 1, or whose counts add to
more than 256, is a configuration error that the hardware does not check, and
the decoded bytes are then not specified.

The following example has three codes of length 2 and two of length 3.

=========== ======= ======= ========= ===================================
Length L    COUNT   code    base      limit
=========== ======= ======= ========= ===================================
1           0       0       0         0
2           3       0       0         3 << 10 = 3072
3           2       6       3         8 << 9 = 4096
=========== ======= ======= ========= ===================================

A window of 1100 0000 0000 (3072) is not below limit[2] but is below
limit[3], so its length is 3 and its index is 3 + 6 - 6 = 3. The codes are
00, 01 and 10 for SYM[0] to SYM[2], and 110 and 111 for SYM[3] and SYM[4].

The Python reference model builds the table from symbol counts with lengths
bounded to 12, and software loads it over the ring at boot (the counts, then
one symbol write for each code).

5 Ring frames
=============

The ring carries one byte per ``ring_clk`` cycle. ``ring_in_frame`` is high
on every byte of a frame and low between frames, with at least one idle cycle
between frames. A frame is laid out as in the following table.

=========== =================================================================
Byte        Contents
=========== =================================================================
0           hop count
1           command
2           register address, or canonical symbol index
3 to 6      data, little-endian 32 bits (frames of length 7 only)
=========== =================================================================

The commands and their frame lengths are given below.

=========================== ======= ======= =====================================================
Command                     Value   Length  Meaning
=========================== ======= ======= =====================================================
register write              0x01    7       write data to register ``address``
register read               0x02    3       read register ``address``
symbol write                0x03    7       write data[7:0] as SYM[``address``] in every lane
symbol read                 0x04    3       read SYM[``address``] from lane 0's table
register read response      0x82    7       data is the register value, hop count 0
symbol read response        0x84    7       data[7:0] is the symbol, hop count 0
=========================== ======= ======= =====================================================

A node registers the stream twice, so ``ring_out`` follows ``ring_in`` by two
``ring_clk`` cycles. The second stage is needed because a request for this
node and a response both carry hop count 0 and are told apart only by the
command byte. A request frame with hop count 0 is consumed, and the output
stays idle for its bytes. Any other request is passed on with its hop count
decremented by one. A response frame (command bit 7 set) is passed on
unchanged. A consumed frame is executed in the idle cycle after its last byte.
A consumed frame of the wrong length or with an unknown command is dropped and
flagged in STATUS.

One read may be outstanding at the node. A read is outstanding from its
execution until the last byte of its response has been sent. The response
frame carries the read's address in byte 2. The response starts once
``ring_out`` has been idle for one cycle and no delayed byte waits, so while
passing frames are delayed it waits until idle runs longer than one cycle have
worked the delay off. Bytes that arrive while the response goes out wait in an
8-byte buffer, and runs of idle cycles shrink to one until the delay is worked
off, so a passing frame is delayed by up to 8 cycles and never lost.

6 Registers
===========

6.1 Register map
----------------

The ring node decodes the 8-bit register address as the following table
shows. The fields, reset values and access of each register are given in the
Peach-XIP Interface, Section 5.2.

=============== =============== =================================================
Address         Register        Master copy
=============== =============== =================================================
0x00            CONTROL         ring domain, shadow in the core
0x01            TABLE_BASE      ring domain, shadow in the core
0x02 to 0x0D    COUNT1..COUNT12 ring domain, shadow in the core
0x0E            STATUS          ring domain
0x0F            none            reads 0, writes ignored
0x10 to 0x17    reserved        kept for the range invalidation change, read 0,
                                writes ignored (peach_xip_eco defines 0x10 to
                                0x14, Section 12.1)
0x18 to 0xFF    none            read 0, writes ignored
=============== =============== =================================================

Symbols have no ring copy. A symbol write is held in one pending symbol
register until it is transferred, and it is then written into every lane's
table. A symbol read takes lane 0's table.

6.2 Configuration transfer
--------------------------

The ring domain keeps a dirty flag for CONTROL, TABLE_BASE and each count. A
register write sets the register and its flag, so a later write to the same
register replaces the value still waiting and the latest value wins. The
configuration transfer moves one item at a time to the core, choosing in this
order: CONTROL when its enable is clear, then the dirty table register with
the lowest address (TABLE_BASE, COUNT1 to COUNT12), then the pending symbol
write, then CONTROL when its enable is set, then the reload done of Section
8.1, then a symbol read. A disable, and the CONTROL = 0 of a ring reset, is
therefore applied ahead of everything else, and an enable only after the table
registers and symbol written before it. Invalidate all travels once, with the
next CONTROL value sent after the write that requested it.

The transfer is a four-phase level handshake. The ring raises ``request`` with
a held payload (kind, index and value) only after it has seen its
synchronised ``acknowledge`` low in two cycles in a row, so that a late
second acknowledge of the same item after a core reset is not taken as the
answer to the next one. The core captures the payload when it first sees
``request`` high and raises ``cfg_hold``, which closes the host ports to new
bursts. The core applies the item once every accepted burst has delivered its
last beat and the miss path is idle, which it takes as four consecutive
samples of ``core_busy`` low, starting in the cycle after ``cfg_hold`` rose.
It then raises ``acknowledge`` and drops ``cfg_hold``. The ring drops
``request`` when it sees ``acknowledge``, and the core drops ``acknowledge``
when it sees ``request`` low. Accepted bursts therefore finish with the old
configuration, and later bursts see the new one. Symbol writes and symbol
reads pass through the same steps, so they too close the ports while they
wait, and they reach the lane tables only while the lanes are idle.

A CONTROL item with invalidate all set starts a sweep of both tag copies and
of the offset tags, 256 cycles long. The block is idle and closed when the
sweep starts, and the ports stay closed until it ends, so no lookup or
allocation runs during the sweep and no line fetched through an old offset
entry can be installed behind it.

A ring reset clears ``request``. A core reset clears ``acknowledge``, so an
item that the core had not acknowledged is sent again and applied again, which
is harmless because every item is idempotent. A core reset leaves the answer
of a symbol read as it is, so a reset while the acknowledge is high cannot
change the symbol that the ring takes, whether the ring still sees that
acknowledge or sends the read again. The core applies a captured item
only after it has seen ``request`` high for four more cycles, so a capture
that a ring reset overtook is dropped. An item whose application has already
started when the ring resets is completed but not acknowledged. The ECO
design, whose range arm item is applied over a whole pass, states the rule
for this case in full in Section 12.4.

The following table gives the length of one transfer with the core idle (out
of reset, no accepted burst unfinished, no sweep).

=============================================== ==========================
Step                                            Time
=============================================== ==========================
request to the core, through two flip-flops     up to 3 core cycles
capture, then four quiet samples and apply      6 core cycles
acknowledge to the ring, through two flip-flops 2 to 3 ring cycles
request low to the core and acknowledge low     up to 4 core cycles
acknowledge low to the ring, seen twice         3 to 4 ring cycles
one transfer, request to next request           7 to 9 ring cycles
=============================================== ==========================

When the core is busy, the transfer waits in addition until the accepted
bursts have delivered their last beats, which depends on the hosts' rready.
Symbol write frames that start at least 16 ``ring_clk`` cycles apart are
always accepted while the core is idle and no register write is waiting,
because the pending symbol register is freed when its transfer starts and one
transfer takes at most 9 cycles. Closer frames may find it occupied. Such a
frame is dropped and sets STATUS[8]. The testbench measures the shortest
spacing that is accepted.

Because an enable waits behind the table registers and the pending symbol,
software can write CONTROL with enable set right after its last table write.
A symbol write frame that arrives after that CONTROL write can be applied after
the enable, so all symbols must be written before it. After
TABLE_BASE, a count or a symbol changes, software must invalidate all before
it relies on the new values, because cached lines and offset entries are
kept.

7 Pipelines
===========

7.1 Hit path
------------

A hit takes five cycles from the AR handshake to the first R handshake. The
bound is six, and the spare cycle is kept for timing and for the later range
invalidation change. The edges of the hit path are listed below, where edge
En ends the cycle in which the work of its row is done.

======= ================================ ===========================================================
Edge    Register loaded                  Work in the cycle before the edge
======= ================================ ===========================================================
E0      burst register of the port       AR handshake (the burst loads straight in when idle)
E1      bank request register            beat address, round-robin crossbar grant
E2      macro inputs sampled             address and enable driven to the tag and data macros
E3      bank output register             macro read, tag compare, way select
E4      port R register                  return mux of bank 0, bank 1 and the fill forward
E5      (none)                           first R handshake
======= ================================ ===========================================================

A lookup reads the tag word and the four data words of its set in the same
macro cycle, so it sees either the old or the new contents of the set and
never a mix. Each loss in the crossbar's arbitration adds one cycle. Two
ports that address different banks proceed in the same cycle.

7.2 Issue, return slots and order
---------------------------------

Each port has eight return slots and allocates one, in issue order, for every
beat that it sends to a bank. It issues only while a slot is free, so no bank
result is ever dropped. A result for the slot at the head is loaded straight
into the R register when the R register is free, which keeps the five cycles
of Section 7.1. Otherwise the beat is written into its slot. The slots have
two write ports, one for bank results and one for the fill forward, so a hit
and a forward can reach one port in the same cycle. Slots drain to R in order,
so one port's responses stay in AR order whatever their IDs. A beat frees its
slot when it enters the R register. A miss blocks
only its own port, and only once that port's slots are used up.

A burst that is illegal, or that arrives while the cache is disabled, issues
no lookup. It still takes one slot per beat, and each slot is filled at once
with an SLVERR beat.

7.3 Miss path
-------------

A bank that misses presents the port, slot and line address one cycle after
its output register loads. The miss table has one entry for every port and
slot (32 in all), so it always accepts, and a bank never stops lookups for
want of space. The miss path then runs the following steps.

1. The miss is matched against the six fill buffers as it enters the table. A
   match attaches it to that buffer. Two misses to one line in one cycle, from
   the two banks, share one buffer. A buffer allocated in one cycle matches
   misses presented from the next cycle on.
2. A miss that matches nothing allocates a free buffer. When none is free it
   waits in the table until one is. When a buffer is allocated to a line,
   every miss waiting on that line attaches to it in the same cycle, so
   misses that waited together share one buffer. Should two buffers ever
   fetch one line, the second install finds the line and rewrites the same
   way (Section 7.5), so a line never occupies two ways.
3. The offset cache is read with the group index and tag. On an entry miss
   the 8-byte entry is fetched and installed. One entry fetch is out at a
   time, and a miss that arrives meanwhile waits and is looked up again
   after the install, so two misses in one 128-byte group share one entry
   fetch.
4. The entry is checked and the record is requested (Section 4.1). The record
   is staged in one of two buffers, its header is checked (Section 4.2), and
   its quarters are dispatched. Quarter q goes to lane q mod LANES, and with
   fewer than four lanes the quarters of the requested beat go first. The
   quarters of a raw record take the same lanes in a raw mode, one plain
   byte per cycle with the symbol table bypassed.
5. As soon as both quarters of a beat are in the buffer, every beat waiting on
   that half is forwarded, one per cycle over the single forward path, into
   its port's slot.
6. When all four quarters are in, the line is installed (Section 7.5). A miss
   that attaches to a complete buffer before it is released is forwarded from
   the buffer.

An entry replaces an invalid way of the offset cache first, else the way
that a toggle names. The choice changes only timing.

7.4 Decode lane
---------------

The lane's bit-position loop is the critical loop of the fill path. In one
cycle the 12-bit window is compared with the twelve limits, the smallest
matching length is chosen, and the window advances by that length. The index
computation and the symbol table read follow in later stages, off the loop.
A lane therefore expands one byte per cycle, or eight cycles for a quarter
after its bytes have arrived.

7.5 Install and release
-----------------------

The install writes the line into both banks in lock step. Cycle a is the cycle
in which both banks accept the install, and the steps below follow from it.

=========== ====================================================================
Cycle       Step
=========== ====================================================================
a           both banks accept, and no lookup is granted in this cycle
a + 1       tag word read, driven to the tag macro (no lookup uses the macros)
a + 2       way chosen and tag word formed, no lookup granted
w = a + 3   tag word and data written (no lookup uses the macros)
w + 1       a lookup that drove the macros in w - 1 or earlier presents its miss
w + 2       last cycle in which the fill buffer matches a presented miss
w + 3       earliest release of the fill buffer, once every attached miss is answered
=========== ====================================================================

The way is chosen from the tag word that the install read. A way that already
holds the line is rewritten, else the lowest invalid way is taken, else the
way given by the miss unit's free-running counter as sampled at cycle a. Both
banks read identical tag words and take the same counter value, so they
choose the same way. A lookup that read the old tags and missed presents its
miss by w + 1 at the latest, finds the line in the fill buffer and is
forwarded from there. A lookup that drives the macros in w + 1 or later sees
the new tags and hits. A line with a decode error is not installed, and its
buffer is released once its waiting beats have been answered. A miss that
arrives after that release fetches the line again and is answered again by
the rule of Section 9.

7.6 Model-checked rules
-----------------------

The miss path was model-checked before its RTL with two Murphi models, which
``make model`` runs outside CI. proto/miss_messages.m covers the messages
between ports, banks, the miss unit and the fill buffers without timing, and
proto/bank_pipeline.m follows the bank pipeline cycle by cycle from lookup
through install and fill buffer release. Besides the rules of Sections 7.2 to
7.5, the models fixed the following rules for the miss unit.

1. Waiting misses take freed buffers in any order.
2. A buffer is released only after its install has been written, or its
   record has failed, and every attached miss has received its forward. A
   miss that attaches after the line is complete, even after the install, is
   forwarded from the buffer. A forward may come before or after the
   install.
3. A buffer whose record failed keeps matching until it is released, and a
   miss that attaches to it is answered by the rule of Section 9. The
   line is not fetched again for the misses attached to it.
4. A miss may reach the miss unit after its line was installed and its
   buffer released. It fetches the line again, and the install rewrites the
   way that holds it.
5. A return slot is written exactly once, while it waits for its own beat,
   and the RTL asserts this.

The message model was run as ``proto/run.sh miss_messages`` and, with a known
fault planted in a copy for each further row, as ``proto/run.sh --faults
miss_messages``. The results are given in the following table. The design
gave no counterexample, and every planted fault was caught, so the properties
are not vacuous.

================================================== =============================== =========== ======
Run                                                Result                          States      Time
================================================== =============================== =========== ======
design                                             no error                        6,272,820   155 s
waiting misses stop matching                       one buffer per line violated    18,158      < 1 s
no match when a miss enters                        one buffer per line violated    172         < 1 s
install ignores a way that holds the line          one way per line violated       15,695      1 s
each bank installs alone (plan before review)      tag copies disagree             11,182      < 1 s
return slots with one write port                   deadlock                        38,429      1 s
================================================== =============================== =========== ======

The properties are one fill buffer per line, no waiting miss while its line
has a buffer, one way per line in each bank, equal tag copies, data that
matches its tag, every response in a waiting slot of its own beat with its
own line's data or SLVERR, slots draining in AR order, no miss entering a
table entry in use, and no stuck state. The model is cut down to 2 ports with
2 slots each, 2 banks, one set of 2 ways, 2 fill buffers and 3 lines of that
set. It leaves out the following:

- timing, which the pipeline model covers,
- the offset cache, the flash interface, the parser and the lanes, so a fill
  is one step that ends with the whole line or a failure of the whole line,
  and neither a half forwarded before the other half is decoded nor a failure
  of one half alone is modelled,
- the R register and rready,
- bursts, since each beat is issued on its own and a port's beats take the
  banks in turn,
- issue while another port's beats of an earlier round are in flight, since
  ports issue in rounds of two beats,
- configuration writes, resets, the sweeps and invalidate all,
- the full sizes of 4 ports, 8 slots, 6 buffers, 4 ways and 256 sets.

The results of the pipeline model are not yet recorded in this
specification. Each trace of a planted fault is a directed testbench case run
by ``test=protocol``.

8 Resets
========

Each domain has its own reset synchroniser, which asserts asynchronously and
releases on the second clock edge. All other flip-flops reset synchronously,
and clock-gated data registers have no reset. The ready outputs
(``portN_arready`` and ``flash_rsp_ready``) are a flip-flop ANDed with the
synchroniser output, so no transfer is accepted on the edge at which a reset
begins. The core reset never reaches the ring domain, and the ring reset never
reaches the core domain.

8.1 Core reset alone
--------------------

The host ports and the flash return close at once, and every core flip-flop
except the gated data registers and the symbol read answer (Section 6.2)
resets at the first core clock edge in reset. Bursts in progress are
abandoned, so bursts accepted before the reset receive no further beats, and
the system resets their hosts with the core or discards those reads. The xSPI
controller is reset by ``core_rst_n`` with this block, so no flash return is
outstanding across the reset. The shadow registers return to zero, which
disables the cache.

After release, the tag copies and the offset tags are cleared by a sweep of
256 cycles. The core first finishes an item that the ring was still
requesting, then raises its reload request. The ring marks CONTROL,
TABLE_BASE and COUNT1..COUNT12 dirty, sends them, and ends with a reload done
item. The ports open when the sweep is done and the reload done item is
applied, before its acknowledge. With the ring running and the core idle the
first request leaves a few ring cycles after release, so the reload takes 14
transfers of Section 6.2 in full and part of the fifteenth, and the ports
open 1.0 to 1.4 us after release. If
the ring is itself in reset, the core waits. The symbol tables, the ring
registers and the STATUS flags keep their contents, and STATUS[0] reads 0
until the ports open.

8.2 Ring reset alone
--------------------

``ring_out_frame`` goes low at the first ring clock edge in reset, and frames
that arrive during the reset are ignored. After release the node ignores the
tail of a frame that the reset cut, and it takes a frame that starts in the
first cycle after release. The reset synchroniser holds the node in reset for
two more edges, so the input register is cleared only on the first edge of a
reset and keeps sampling the ring for the rest of it. A frame whose first
byte arrives in the first cycle after release is then at position 0 of the
input register when the node leaves reset. The first cycle after release is
counted from the ring_clk edge at which the synchroniser first samples
``ring_rst_n`` high. The master registers return to their reset values
and are all marked dirty, the STATUS flags clear, and a pending symbol write
or outstanding read is lost.

The core keeps running and keeps its cached lines and offset entries. It
receives CONTROL = 0 first, then TABLE_BASE = 0 and the zero counts, each
under the rule of Section 6.2. Bursts accepted before the reset therefore
complete with the old configuration, and every later burst is answered with
SLVERR until software enables the cache again.

8.3 Both resets
---------------

When both domains are reset, as at power-up, the core sweeps and waits for the
ring, and the ports open after the ring has sent its reset values. The cache
is then disabled until software configures and enables it.

9 Error responses
=================

The block answers every error with SLVERR on the beats concerned, with rdata
0, and never stalls on one. The conditions are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - Condition
     - Beats answered SLVERR
     - Flash traffic
     - Install
   * - arburst 3, arsize above 4, or a WRAP burst with a length other than
       2, 4, 8 or 16 beats or an address not aligned to the beat size
     - every beat of the burst
     - none
     - none
   * - cache disabled (CONTROL.enable 0)
     - every beat of the burst
     - none
     - none
   * - entry check fails (Section 4.1)
     - every beat of the line
     - the entry on an entry miss, the record is not requested
     - entry installed, line not installed
   * - header check fails (Section 4.2)
     - every beat of the line
     - all lenk record bytes are still read
     - line not installed
   * - quarter fails to decode (Section 4.3)
     - every beat of the half that holds the quarter
     - all record bytes
     - line not installed

Half 0 of a line holds quarters 0 and 1 (bytes 0 to 15, the bank 0 beats),
and half 1 holds quarters 2 and 3 (bytes 16 to 31, the bank 1 beats). Every
quarter of a dispatched record is decoded to its end, even after another
quarter has failed. The response of each half therefore depends only on the
record, and not on timing or on LANES. A beat whose own two quarters decode
receives OKAY with correct data whenever it reaches the fill buffer while the
buffer holds the line, including a beat that attaches late. A line with any
failed check is not installed, and a later access to it misses, fetches the
record again and receives the same responses.

On the ring, a consumed frame of the wrong length or with an unknown command
sets STATUS[9], a read that arrives while another is outstanding sets
STATUS[10], and a symbol write that finds the pending symbol register
occupied sets STATUS[8]. Each such frame is dropped.

10 Modes and scan
=================

The block has two timing modes, ``func`` and ``shift``. In ``func``,
``scan_en`` and ``scan_mode`` are low and the clocks run at their function
rates. In ``shift``, ``scan_en`` and ``scan_mode`` are high and both clocks
run at 100 MHz. Capture uses the functional paths, which ``func`` times at the
tighter period.

Every flip-flop is on one of eight chains whose lengths differ by at most one,
except the reset synchronisers, whose asynchronous flip-flops have no scan
twin in the kit and which ``scan_mode`` bypasses (the synchroniser output then
follows the reset pin). The ring-domain flip-flops sit at the end of the last
chain behind a lockup latch, and no chain ends on the first stage of a
synchroniser. ``scan_out`` is held low while ``scan_mode`` is low. The RTL
ties ``scan_out`` low and leaves ``scan_in`` unused, and the layout flow
replaces the flip-flops by scan flip-flops, stitches the chains by location
and adds the output gating. With the test enable on ``scan_en``, every clock
gate passes its clock during shift. Each chain holds the flip-flop count of
the first synthesis divided by eight, rounded up.

11 Sizes and margins
====================

11.1 Die outline
----------------

The outline is 5:2 with its long side north and a starting utilisation of 52%,
counted as cells and macros over the core. The macro area follows from the kit
cells below.

=================== =============== ======= ===============
Kit cell            Size (um)       Count   Area (um2)
=================== =============== ======= ===============
fakeram_256x128     16.72 x 84      8       11,235.8
fakeram_256x64      16.72 x 42      4       2,809.0
fakeram7_256x32     8.36 x 42       5       1,755.6
total                                       15,800.4
=================== =============== ======= ===============

The first synthesis at LANES = 4 (run T1 of the run table) gives 42,279 cells
and 6,961 um2 of cell area, against the plan's estimate of 6,200 um2. The
core area is therefore (15,800 + 6,961) / 0.52 = 43,770 um2. The outline
requirement applies to the die, which adds the floorplan's core margin m on
every side (2.16 um, eight rows), so the die height H follows from
(2.5 H - 2m)(H - 2m) = 43,770. Snapped to the row and site grid this gives a
die of 338.85 x 135.54 um (45,928 um2) and a core of 334.53 x 131.22 um
(43,897 um2), at 51.9% utilisation. The outline is fixed at RTL freeze from
the synthesised cell area by the same formula.

11.2 Macro row and channels
---------------------------

Each macro has its signal pins on its west edge on M4 and obstructs M1 to M4
over its whole area, so routes can cross a macro on M5 to M7 only. Macros are
paired across a channel that both face, the western macro of a pair mirrored
about its vertical axis (MY). The offset ways, and the symbol tables of two
lanes each, stand in stacked pairs of 42 um macros, so that each fills one
84 um column. The two tag copies face channels of their own toward the
middle group, which take the width that the rest of the row leaves. The row
as the floorplan script builds it is given below from west to east, with each
channel's pin count and its width between the macro edges.

====================================== ======= ====== ========================
Macros (west to east)                  Orient  Pins   Channel to the east (um)
====================================== ======= ====== ========================
bank 0 data way 0                      MY      267    17.84 (534 pins)
bank 0 data way 1                      R0      267    none, back to back
bank 0 data way 2                      MY      267    17.84 (534 pins)
bank 0 data way 3                      R0      267    none, back to back
bank 0 tag copy                        MY      139    9.96 (139 pins)
offset ways 0 and 1, stacked           MY      278    14.65 (428 pins)
symbol tables, lanes 0 and 1, stacked  R0      150    none, back to back
symbol tables, lanes 2 and 3, stacked  MY      150    8.70 (225 pins)
offset tags                            R0      75     9.95 (139 pins)
bank 1 tag copy                        R0      139    none, back to back
bank 1 data way 3                      MY      267    17.84 (534 pins)
bank 1 data way 2                      R0      267    none, back to back
bank 1 data way 1                      MY      267    17.84 (534 pins)
bank 1 data way 0                      R0      267    row end
====================================== ======= ====== ========================

The offset tags have no pins on their east edge, so the channel east of them
carries bank 1's tag copy alone. A channel's planned width is its pin count
divided by the vertical tracks that it offers, plus a halo of 1.08 um on each
side, rounded up to the site. M3 and M5 give 27.8 and 20.8 tracks per um, of
which 70% is planned for the macro pins (MACRO_CHANNEL_TRACK_SHARE), which
leaves 34.0 tracks per um. M7 stays free for the long routes between the
north pins and the row. Routes that climb over the macros on M5 and M7
relieve the channels, so the widths are an upper bound that the congestion
map of the first placement checks. The row is 209.0 um of macros, 114.6 um
of channels and 10.9 um at the five back-to-back joints (two halos each),
334.5 um in all, and it fills the 334.53 um core from its west edge. With
fewer lanes the middle group loses one column of 8.36 um per missing pair of
symbol tables, and its channel shrinks with the pin count. The stacked
columns are 84.1 um high (0.1 um between the two macros), so the logic strip
above the row is 131.2 - 84.1 - 1.1 = 46.0 um high.

11.3 North edge
---------------

The north edge carries the four host ports and the flash port, counted in the
following table.

=================== ======= ======= ======= ========================
Group               AR/req  R/rsp   Total   Span at uniform pitch
=================== ======= ======= ======= ========================
host port (each)    45      137     182     74.1 um
flash port          34      34      68      27.7 um
all                                 796     324 um
=================== ======= ======= ======= ========================

The die edge is 333 um, and pins keep 4.32 um from each corner, which leaves
324 um and an average pitch of 0.41 um. Signal pins are on M5 (0.048-um track
pitch) and M7 (0.064 um). With every pin at least four tracks from the next on
its own layer, the edge holds 6,750 / 4 + 5,060 / 4 = 2,950 pins, so the 796
pins use 27% of it. The edge is therefore not limited by pin
count. The routing behind it is, because the four 128-bit return paths, the
crossbar and the forward path share the 46.0-um strip, which is why the port
slices sit directly under their pins.

11.4 Cycle budget
-----------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
at the fast corner for hold. The kit's macro views are typical only and are
derated by 10%. The budget of a register-to-register path in one 1-ns cycle is
derived below.

=============================================================== =========
Item                                                            ps
=============================================================== =========
period                                                          1000
setup uncertainty                                               -30
clock skew (planned bound)                                      -30
OCV on the unshared clock path (5% of about 150 ps, both ends)  -15
capture setup of an LVT flip-flop at SS                         -20
OCV on the data path (5% of the remainder)                      -43
left for clock to output, logic and wire                        862
=============================================================== =========

About 850 ps is planned for clock to output, logic and wire, which keeps 12 ps
in hand. A macro read costs 218 ps typical, 240 ps derated, and a macro input
needs 50 ps of setup, 55 ps derated. The main paths are estimated in the
following table. Wire delays are estimates until the first placement.

=========================================================== ============= =======
Path                                                        Estimate (ps) Spare
=========================================================== ============= =======
port burst register to bank request register, up to 250 um  450           400
bank request register to macro inputs                       250           600
macro read, tag compare and way select to output register   650           200
bank output or forward register to port R register, 300 um  450           400
install tag read to tag write register (way choice)         500           350
lane bit-position loop                                      600           250
=========================================================== ============= =======

LVT is the base threshold. SLVT is used only by timing repair, on at most 32%
of the cells.

11.5 Power grid and IR drop
---------------------------

The static drop may reach 3% of 0.7 V, which is 21 mV, on each rail. The block
is one level, so the whole budget is its own, measured from its M9 supply
pins. The macro loads are 3 mW per 256x128, 2 mW per 256x64 and 1.2 mW per
256x32, or 38 mW and 54 mA for the 17 macros. The densest is the 256x32 at 4.9
uA/um2. The grid below is sized for a uniform 5 uA/um2 over the whole core,
which allows the logic about 93 mW beside the macros, and the power run on the
sustained workload must show the logic below that.

=========== =========== =========== ================== ===========================
Layer       Direction   Width (um)  Pitch per net (um) Connects to
=========== =========== =========== ================== ===========================
M1, M2      rails       0.018       0.54               cell rows, M5 by via stacks
M5          vertical    0.12        5.4                M2, macro M4 pins, M6
M6          horizontal  0.288       5.4                M5, M7
M7          vertical    0.544       21.6               M6, M8
M8          horizontal  1.6         21.6               M7, M9
M9          vertical    1.6         21.6               block supply pins
=========== =========== =========== ================== ===========================

Each layer joins only the layers next to it. A via stack from M5 straight to
M8 would leave an M6 pad as tall as the M8 strap (1.536 um), past the 640 nm
maximum width of M6 in the DRC deck, so the M7 straps carry the current from
M8 down to M6. They lie under the M9 straps, which keeps the path from a
supply pin to M6 short, and take about 5% of the M7 tracks. The vias above
M6 are placed at a cut pitch of 78 nm (M6 to M8) and 114 nm (M8 to M9),
because the default arrays break the deck's cut spacing.

Over the macros the M5 straps of the macro grid run every 2.7 um, which puts
at least one strap of each net across the narrowest macro (8.36 um) to reach
its M4 supply pins.

Before layout the drop at 5 uA/um2 was estimated per level for the first
plan of the grid (M5 straps every 4.32 um, 1.0 um straps on M8 and M9 every
10.8 um, M6 joined to M9 by via stacks) in the following table, with sheet
resistances taken from the kit's RC figures at minimum width (M1 1.27, M2
0.83, M5 0.46 and M6 0.38 ohm per square) and via resistances from the same
source. A strap fed from both ends over a length P, carrying the current of a
band of width B, drops J B P^2 r / 8, with r its resistance per um.

=============================================== =========
Level                                           mV
=============================================== =========
M6 between M9 straps (P 10.8, B 10.8)           1.0
M9 to M6 via stacks, 8 cuts, 0.58 mA each       1.7
M5 between M6 straps (P 10.8, B 4.32)           1.2
M6 to M5 vias, 2 cuts, 0.23 mA each             1.4
M5 to M2 via stacks, 12 uA each                 0.5
rails between M5 straps (P 4.32, B 0.54)        0.2
total                                           6.0
=============================================== =========

The estimate of 6 mV leaves a factor of 3.5 to the 21-mV limit for local
current peaks and the unknown logic load. The built grid differs from that
plan as the table above shows, so the estimate is not repeated for it. The
sign-off check at the workload's power is the measurement, and its figure is
given with the run that made it in the README.

11.6 Hit latency
----------------

The hit path of Section 7.1 takes five cycles from the AR handshake to the
first R handshake, against a bound of six. It keeps five only because a beat
for a port with an empty head slot goes straight into the R register, and the
testbench reports it as ``FIGURE hit_latency_cycles``.

11.7 Fill rate
--------------

The xSPI controller delivers 32 bits per 5-ns flash cycle, which is 0.8
compressed bytes per core cycle. The requirement sets the expanded rate that
the fill path must cover at 1.3 bytes per cycle, which corresponds to records
of about 62% of the line. With four lanes the peak is 4 bytes per cycle, three
times the need. A lane decodes the quarters given to it in turn, so a line
needs 8 x ceil(4 / LANES) cycles of lane time. Three lanes give no more than
two for a single line, because one lane decodes two quarters. Raw lines pass
through the lanes in a raw mode at one byte per lane and cycle, with the
symbol table bypassed, and are limited by the flash to 32 bytes per 34, or
0.75 bytes per cycle. The testbench reports the peak as ``FIGURE fill_peak_bytes_per_cycle``,
with a flash model that is not the bottleneck.

11.8 Lane count
---------------

LANES may be 2, 3 or 4, and every value covers the fill rate, as the table
below shows. The first synthesis was run at each of the three values (run T1
of the run table, LVT at the slow corner, registers kept), and LANES = 4,
the planned count with the highest fill rate, is frozen. The requirements
estimated the design at about 48,000 cells. The measured count at LANES = 4
replaces that estimate: 42,279 cells at the first synthesis, 42,194 in
the synthesis of the frozen RTL (run C3), and 42,351 after the one change
after the freeze (run C6).

======= ============== ========== =============== ================ ==================
LANES   Macro area     Macros     Lane-limited    Cells            Cell area (um2)
        (um2)                     rate (B/cycle)
======= ============== ========== =============== ================ ==================
2       15,098.2       15         2.0             39,711           6,496
3       15,449.3       16         2.0             41,251           6,741
4       15,800.4       17         4.0             42,279           6,961
======= ============== ========== =============== ================ ==================

Placement adds the scan flops, the scan enable tree and repair buffers, and
the placed design at LANES = 4 holds 46,560 cells without taps and macros.
The routed design of run C3 holds 51,425 cells without taps and fillers,
2,768 of them hold cells.

The outline of Section 11.1 is then recomputed from the frozen value's macro
and cell areas.

11.9 Clock tree
---------------

The core clock pin is at 110.4 um on the west edge. The tree's sinks in the
placed design of run C9 are given in the following table. Five sixths of the
registers are behind
161 clock gates, whose registers spread over up to 140 um of the strip, so
that a single gate's own tree needed three levels.

===================================== ========= ==============================
Sinks                                 Count     Place
===================================== ========= ==============================
registers behind the 161 clock gates  10,195    strip above the macro row and
                                                its channels
free registers and the lockup latch   1,907     the same, most east of centre
memory clock pins                     17        top edge of the macro row
===================================== ========= ==============================

The register area spans 25.9 to 328.1 um in x (0.5% to 99.5% of the clock
pins) and lies above the macro row's top at 86.3 um, with a median at
108.9 um. The gates are copied by column of this span, 37.8 um wide.

The budget of the slowest sink at SS is derived below from the kit's SS
tables for the cells at the loads they drive and from the wire RC of the
layers. A stage of SLVT buffers takes 25 to 30 ps, and the clock pin's
driver 26 ps to reach the root.

=============================================================== =========
Item                                                            ps
=============================================================== =========
port driver to the root buffer                                  26
root buffer (BUFx24) and the 130-um trunk                       55
three levels of distribution (BUFx8 to BUFx16f)                 85
feed to the gates (one builder level)                           25
clock gate (ICGx2 to ICGx5, up to five leaves)                  30
leaf buffer (BUFx12f, 16 registers)                             23
routed wire over the placement's estimate                       26
largest insertion                                               270
=============================================================== =========

The skew is the sum of the builder's spread over the gates (about 10 ps),
the sizing tolerance (5 ps on either side of the mean) and the spread that
routing adds (2.3 ps standard deviation on the global routes of run C8, so
about 8 ps over the extreme sinks), 28 ps in all.

The routed tree of run C9 reaches 284.8 ps and 29.0 ps at SS. The 15 ps over
the insertion estimate lie mostly in the trunk's wire, which the router
laid at the default width although the net carries the wide rule (22.7 ps
against 10.7 ps estimated).

Three earlier trees, each a trunk from the pin to the centre of the register
area with a binary spine to 4 or 8 taps and the builder below the taps, missed
this budget before routing (runs D1 to D3 of the run record of the clock
builds). Their trunk and spine reached the taps at 168 to 213 ps, and the
gates' own trees and the builder's root buffer at each tap and gate took 100
to 160 ps more.

12 Range invalidation (ECO)
===========================

This section applies to the ECO design, ``peach_xip_eco``, alone. The frozen
design ``peach_xip`` keeps the ring addresses 0x10 to 0x17 reserved and has
none of the behaviour below. The ECO keeps the top module name ``peach_xip``
and its ports, the outline, the macro placement, the pins and the limits of
the frozen design, so that it can be built as a change of the signed-off
database.

Range invalidation lets firmware replace part of the flash image while the
cache stays in use. Software programs up to two ranges of line addresses over
the ring and arms them. Arming runs an invalidation pass over the tag copies
of both banks and over the offset tags, which clears every cached line that
lies in an armed range and every offset entry that covers such a line. A
lookup of a cleared line or entry then misses, and the refill installs it
again from flash, after which it hits. Lines outside the ranges stay valid.
The lookup itself is not changed.

12.1 Range registers
--------------------

The ECO adds five ring registers at 0x10 to 0x14, whose fields and access are
given in the Peach-XIP Interface, Section 9.1. RANGE0_START, RANGE0_END,
RANGE1_START and RANGE1_END hold line addresses in their bits [25:5], which
are bits [25:5] of a window byte address. RANGE_CONTROL holds one enable bit
for each range. Addresses 0x15 to 0x17 stay reserved.

With S(n) and E(n) the bits [25:5] of RANGEn_START and RANGEn_END, and L the
line address (bits [25:5] of a window address), the ranges are defined as
follows. ::

   in_range(L, n) = enable[n] and S(n) <= L <= E(n)        unsigned, 21 bits
   covered(L)     = in_range(L, 0) or in_range(L, 1)

A range with S(n) greater than E(n) is empty. Two ranges may overlap, and a
line is covered when either range holds it. The enable bits select the ranges
of a pass (Section 12.2) and have no effect on lookups.

Each range register has its master copy and a dirty flag in the ring domain,
like CONTROL and TABLE_BASE, and a shadow in the core, loaded when its item is
applied. The transfer of Section 6.2 chooses items in the following order in
the ECO:

1. CONTROL when its enable is clear,
2. the dirty register with the lowest address among TABLE_BASE, COUNT1 to
   COUNT12, RANGE0_START, RANGE0_END, RANGE1_START, RANGE1_END and
   RANGE_CONTROL,
3. the pending symbol write,
4. CONTROL when its enable is set,
5. the reload done,
6. a symbol read.

A range item is a register item whose index is the register address.
RANGE_CONTROL has the highest address of the group, so a bound written before
it always reaches the core before it.

The ring also keeps an arm flag. It is set by a write of RANGE_CONTROL with
bit 0 or bit 1 set. It is cleared when a RANGE_CONTROL item is taken for
transfer, and when the ring begins the reload after a core reset (the cycle
in which it marks the registers dirty), except that a write in the same cycle
wins in both cases. The RANGE_CONTROL item carries the register value in bits
[1:0] of its payload and the arm flag in bit [2]. A ring reset clears the
flag, and the reload never sets it, so neither starts a pass of its own.

An arm that software wrote and that had not yet been sent when the reload
began is therefore dropped. This loses nothing, because the reset sweep has
already cleared every line and entry, and the ports stay closed until the
reload ends, so no line can be installed in between. An arm written after the
reload has begun is sent in the reload and runs its pass.

The reload of Section 8.1 sends the five range registers with the others. It
is therefore 19 registers and the reload done. The ports open when the reload
done is applied, so the reload takes 19 transfers of 7 to 9 ring cycles in
full and part of the twentieth, and the ports open 1.3 to 1.8 us after
release with the ring running and the core idle.

12.2 Arming
-----------

A RANGE_CONTROL item whose arm flag is set and whose value has at least one
enable set starts a pass when it is applied. It is applied under the rule of
Section 6.2 like every item. Its capture closes the ports, accepted bursts
deliver their last beats, and the miss path goes idle. No lookup, install,
fill or entry fetch is therefore in progress when the pass runs, and a fill
that was in flight when the write arrived has installed its line before the
pass starts.

The pass covers the ranges enabled in the applied item, with the shadow bounds
in force when the item is applied. No other item can be applied until the pass
has ended, so the bounds do not change under it. The entries are cleared by
the following rules:

- A way of a tag copy in set s whose valid bit is set holds line
  L = {tag, s}. The way is cleared when covered(L).
- A way of the offset tags in set s whose valid bit is set holds group
  G = {group tag, s}, the four lines 4G to 4G + 3. The way is cleared when any
  of them is covered, which for range n is
  enable[n] and S(n) <= E(n) and S(n)[20:2] <= G <= E(n)[20:2].
  The term S(n) <= E(n) is needed because an empty range whose bounds lie in
  one group would otherwise clear that group.

A cleared way has its valid bit written 0, and its tag and reserved bits are
written back as read. Nothing else changes. The data macros, the offset ways,
the replacement counter, the offset cache's toggle and the lanes' tables keep
their contents. A line once cleared stays invalid until a miss refills it. The
refill takes the lowest invalid way of its set (Section 7.5), which need not
be the way that held it before.

The item completes, and is acknowledged to the ring, when the pass has ended.
Cycle 0 of the pass is the third cycle after the item is applied. If a sweep
is running then, which can happen only after a core reset or an invalidate
all, cycle 0 is instead the third cycle after the sweep's last write.

A RANGE_CONTROL item with the arm flag clear or with both enables clear, and
every bound item, only loads its shadow. It clears nothing, and later lookups
are not affected.

The following example shows the two rules. Range 0 is enabled with
RANGE0_START = 0x123460 and RANGE0_END = 0x1234BF, which are lines 0x91A3 to
0x91A5. The pass clears those three lines in both banks (line 0x91A3 is held
in set 0xA3 with tag 0x091), and the offset entries of groups 0x2468 and
0x2469 (offset set 0x68 and 0x69, group tag 0x024). Lines 0x91A0 to 0x91A2,
0x91A6 and 0x91A7 stay valid where they are cached, although their entries
are cleared. With
RANGE0_START = 0x1234A0 (line 0x91A5) and RANGE0_END = 0x123480 (line 0x91A4)
instead, the range is empty and nothing is cleared, although both bounds lie
in group 0x2469.

12.3 The pass
-------------

The tag macros have no bit mask, so the pass reads and then writes every set
of every tag macro. It runs on the tag copies of both banks and on the offset
tags in lock step and in the same cycles, and handles the sets in pairs at two
cycles a set. Cycle 0 is the first cycle of the pass, and for k from 0 to 127
the cycles are used as the following table gives.

=========== ======================================== =============================================
Cycle       Tag macros                               Compare
=========== ======================================== =============================================
4k          set 2k read
4k + 1      set 2k + 1 read                          set 2k, word held and clear mask registered
4k + 2      set 2k written                           set 2k + 1, word held and clear mask registered
4k + 3      set 2k + 1 written
=========== ======================================== =============================================

A word read in one cycle is at the macro output in the next (Section 3),
where the compare takes it. The write stores the held word with the valid bits
of the ways in the clear mask cleared. Every set is written, whether a way is
cleared or not. The pass takes 512 cycles, and its last write is in cycle 511.
The data macros and the offset ways are not accessed.

While the pass runs, the block behaves as the following table gives.

=============== ==============================================================
Interface       Behaviour during the pass
=============== ==============================================================
portN AR        arready low, because the arm item holds the ports closed and
                the pass itself closes them as a sweep does
portN R         no beat, because every accepted burst has ended
flash           no request, and flash_rsp_ready high
ring            frames passed, registers read and written as usual, and
                every new item waits until the pass has ended
STATUS[0]       reads 0, as during a sweep, with up to 3 ring cycles of
                synchroniser delay at the start and at the end
STATUS[1]       reads 1 from the RANGE_CONTROL write until after the pass has
                ended and the item has been acknowledged
=============== ==============================================================

With the block idle, one arm holds arready low for at least 512 and at most
530 core cycles in all, counted from the first cycle low to the first cycle
high again. Accepted bursts add the time in which they deliver their last
beats, and a sweep that is running adds its remainder.

12.4 Resets
-----------

A reset of one domain still does not reach the other. The range state after
each reset alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - State
     - core reset alone
     - ring reset alone
   * - Range registers and enables in the ring
     - kept
     - 0, and marked dirty
   * - Arm flag in the ring
     - an arm item in transfer is sent again, and an arm not yet sent is
       cleared when the reload begins
     - cleared
   * - Shadows in the core
     - 0, then reloaded from the ring
     - kept until the ring's zero values are applied
   * - Pass in progress
     - abandoned, and the reset sweep clears every line and entry
     - completed, but not acknowledged
   * - Lines and entries cleared by earlier passes
     - invalid, with every other line and entry, after the reset sweep
     - still invalid until refilled
   * - Lines refilled since the last pass
     - invalid after the reset sweep
     - valid

After a core reset, an arm item that the ring was still requesting is applied
again before the reload, with the shadow bounds at 0. Its pass starts after
the reset sweep and clears nothing, because the sweep has left no valid entry
and the ports have stayed closed. A second arm, written while that item was in
transfer, is cleared when the reload begins (Section 12.1), so at most one
pass runs. The ports then open after the sweep, that pass and the reload,
which is up to 2.8 us after release with the ring running. Without such an
item they open after the reload of Section 12.1, 1.3 to 1.8 us after release.
Both figures count no range write that arrives after the reload has begun,
because such a write is applied as usual and may arm a pass of its own.

After a ring reset, an arm item that the core had captured but not started to
apply is dropped, and one whose application had started runs its pass to the
end. The pass therefore runs in full or not at all, and software must program
and arm the ranges again if it did not see STATUS[1] read 0 before the reset.
The core receives CONTROL = 0 first, then TABLE_BASE, the counts and the range
registers at 0, 19 items in all, and none of them starts a pass.

A ring reset during a pass must not be answered by the acknowledge of the
pass. The ring reset clears ``request`` for at least one ring cycle, and the
ring then raises it again for CONTROL = 0, because the core holds
``acknowledge`` low for the whole pass. The core therefore watches
``request`` while it applies an item. If it samples the synchronised
``request`` low in any cycle from the first cycle of the application to the
end of the pass, the item ends without an acknowledge when the pass ends, and
``cfg_hold`` drops. A ``request`` that is high at that point belongs to a new
item. The core captures it in the next cycle and applies it under the rule of
Section 6.2, after four more cycles with ``request`` high. The ports are open
between the two items only for the cycle in which ``cfg_hold`` is low, and
they close again when the capture raises ``cfg_hold``. The same rule holds for
every item of both designs, and a pass only makes its window longer. The
following example shows the case. RANGE_CONTROL = 3 is applied and the pass
starts. At pass cycle 80 ``ring_rst_n`` is held low for 3 ring cycles, and the
ring raises ``request`` again for CONTROL = 0 at about pass cycle 140. When
the pass ends, the core does not acknowledge the arm item. It captures
CONTROL = 0, applies it about 6 cycles later and acknowledges it, and the
ring then sends TABLE_BASE = 0 and the counts. Every burst accepted after
CONTROL = 0 is applied is answered with SLVERR until software enables the
cache again.

12.5 Construction
-----------------

The ECO changes six modules of the frozen RTL and adds no macro, port or
clock. The changes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Module
     - Change
   * - ``ring_node``
     - master registers for the four bounds (21 bits each) and the two
       enables, the arm flag, five more dirty flags, write decode and read
       view of 0x10 to 0x14, and the transfer order of Section 12.1
   * - ``config_sync``
     - shadows of the bounds and enables, a pass start pulse when an arm
       item is applied and no sweep runs, and completion of that item when
       the pass has ended, without an acknowledge when ``request`` fell
       meanwhile (Section 12.4)
   * - ``cache_bank``
     - the pass sequence on the tag macro, stepped by the sweep's set
       counter, the held word and the clearing of the write data, and lookups
       held off while the pass runs. Bank 0 also compares its tag word and
       registers the clear mask of four bits, which bank 1 uses. The
       compare is built in bank 0 alone, for example under a parameter, so
       bank 1 carries no comparators.
   * - ``offset_cache``
     - the pass sequence on the offset tag macro with its own held word,
       group compare and clear mask, run in the IDLE state like the sweep,
       and the two comparisons S(n) <= E(n) that gate the group compare
   * - ``fill_engine``
     - the shadows and the pass signals passed through to the offset cache
   * - ``peach_xip``
     - the shadows and the pass signals wired to the banks and the offset
       cache, the clear mask from bank 0 to bank 1, and the pass busy joined
       to the sweep busy that closes the ports and clears STATUS[0]

Both tag copies hold the same line in the same way (Section 7.5), so one
compare serves both. Bank 0 reads its tag word, compares the four ways with
both ranges and registers the clear mask. Bank 1 reads its own word in the
same cycle, holds it, and clears the valid bits that the mask names in the
following cycle, when it writes. The mask crosses about 100 um between the two
tag copies in that cycle. Each bank holds its word in the register that
holds the install's tag word, which is free while the pass runs, so the pass
adds no held word to the banks. The line compare is 16 comparisons of 21 bits
(four ways, two ranges, two bounds), and the offset compare is 8 of 19 bits
and 2 of 21 bits (S(n) <= E(n) for each range, formed once from the
shadows). The set index is common to all ways, so its part of each comparison
can be formed once for each bound.

The RTL carries the following assertions, which every testbench run checks:

- during the pass, the tag words that the two banks read in one cycle are
  equal,
- no lookup, install, fill buffer or entry fetch is active while the pass
  runs,
- the two banks and the offset tags use the same set in every cycle of the
  pass,
- no pass starts while a sweep runs.

The hit path keeps the edges of Section 7.1 and adds no stage. The lookup's
tag compare is unchanged. The pass adds one input to the tag macro's enable
and write-data multiplexers, reuses the sweep's address input, and adds a
load on bank 0's tag read data, which must be buffered so that each read data
bit sees one added load.

The spare of Section 11.4 assumes the planned 30 ps of skew. The routed
database that the ECO changes (run B2) measures 51.4 ps of skew between
flip-flops at SS, with flip-flop clock arrival from about 278 ps to 329.5 ps
and macro clock pins at 294 ps to 348 ps. A path from a flip-flop therefore
loses about 21 ps of its planned spare, and a path that launches from a macro
clock pin, such as the tag read, loses about 40 ps, because the macro can be
clocked up to 70 ps after the capturing flip-flop. The estimates for the new
paths, before the ECO's own timing run, are given in the following table.

=============================================================== ============= ======= ============
Path                                                            Estimate (ps) Spare   Spare at B2
                                                                              planned clocks
=============================================================== ============= ======= ============
bank 0 tag read, range compare to clear mask register           600           250     210
clear mask register to bank 1 tag write data, about 100 um      300           550     529
offset tag read, group compare to clear mask register           550           300     260
shadow bounds to the compares, up to 200 um                     350           500     479
lookup macro read, compare and way select, with the added load  670           180     140
=============================================================== ============= ======= ============

No timing exception is added. The shadows are ordinary single-cycle paths,
although they change only while the ports are closed.

The added logic is estimated in the following table. The flip-flop counts
are those of the ECO's RTL, and the other cell counts are estimates from the
register and comparator counts.

=================================================== ======== ===========
Part                                                Flops    Cells
=================================================== ======== ===========
ring registers, arm flag and dirty flags            92       250
core shadows                                        86       220
pass control, held offset word and clear masks      49       160
line compare, 16 comparisons of 21 bits             0        560
offset compare, 8 of 19 bits and 2 of 21 bits       0        370
total                                               227      1,560
=================================================== ======== ===========

The ECO changes the routed database, not the synthesised netlist of Section
11.1. That database (run B2) holds about 64,000 cells, among them about 9,000
to 12,000 hold buffers, at about 58% utilisation of the core of 43,897 um2.
In it every flip-flop is a scan flip-flop (SDFHx1, 1.35 x 0.27 um, 0.365
um2), and the other new cells are taken at the average cell of run T1 (0.165
um2). The addition is then 227 x 0.365 + 1,333 x 0.165 = 303 um2, which
raises the utilisation by 0.7 points to about 58.7%. The hold buffers that the
ECO's own repair adds are not in this figure. The figures of run B2 are
approximate, because the layout is being closed again, and the ECO takes its
own figures from the database that it changes.

The compares and pass control go into the rows beside the tag copies, which
the floorplan holds at 30% density for this change, and the ring registers
and shadows go beside the ring node and the configuration transfer at the
west end. Whether the cells fit there without moving placed cells is measured
by the ECO's placement. In run E11, the ECO of release 1.1, they were
placed and routed with every frozen cell locked, and 5,599 cells were added.

The new flip-flops are added to the scan chains by the layout ECO script,
which stitches the chains again. The rule of Section 10 that sets each chain
to the first synthesis's count divided by eight does not hold for the ECO.
The script appends the new core flip-flops to the core part of the chains and
the new ring-domain flip-flops (92) to the ring part of the last chain,
behind its lockup latch. It then moves core flip-flops from the end of the
last chain's core part to the other chains, so that the eight chains differ
by at most one flip-flop and the ring-domain flip-flops stay last. The
resulting lengths are computed by the ECO script, and the scan shift
simulation of the ECO layout checks them.

The new flip-flops take their clock from the frozen tree. Up to six join a
register leaf directly, and more get leaf buffers of their own, fed from the
net ahead of that leaf, with a branch buffer one level higher where more
than two such buffers would join one net. The new clock gate is placed
among its flip-flops and fed through a buffer of its own, which stands
beside the nearest load of the tree net three levels above the register
leaves. The buffer, the gate and the buffers behind the gate take the place
of three tree levels, and the tree net carries only a short wire to the
buffer. A frozen tree net that gains a pin keeps its wires, and the router
adds the new pins to them, so that the frozen sinks keep their arrivals
within the clock plan (runs E14 and E15). The
new flip-flops and the gate take the scan enable from buffers of their own,
at most twelve loads each, because the frozen enable buffers were sized for
their own loads.

The ECO's new and rerouted wires also couple onto frozen tree wires that
keep their shape. On C18 the trunk above bank 0's data memories and port
2's read data took 0.4 to 2.1 fF more, and those sinks came 4.7 ps later
at SS where the earliest came 2.6 ps later, so the skew went from 28.7 ps
to 30.8 ps (run E25). No frozen clock cell may change, so the ECO stage
ends with a trim of the early tail on the routed wires: each leaf net with
a sink more than 29 ps (``ECO_CLOCK_SKEW_TARGET``) below the latest sink at
SS takes one load cell (``ECO_CLOCK_LOAD_CELL``, BUFx4f, about 1 fF, its
output open) a round, placed among the net's sinks, and only that
connection is routed; the arrivals are extracted again after each round,
for at most four rounds. On C18 it took 7 load cells on 4 leaf nets of
the decode lanes, and the skew came to 28.9 ps at SS (run E26).

12.6 Patch of the routed netlist
--------------------------------

The ECO is brought into the signed-off layout as a patch of its routed
netlist. The patched RTL is synthesised with the frozen design's script, and
the registers, macro pins and output ports whose input function differs from
the frozen synthesis are the changed endpoints (1,247, of which 229 are pins
of the added registers). For each changed endpoint on a frozen pin, the
patch keeps the frozen gates of its cone and looks, from the endpoint back,
for the nets where the function changes, the rectification points. At each
frozen gate on the path it either keeps the gate and gives one or more of
its inputs the value that the new function needs of them, or drives the
gate's output net anew. A net is driven anew by a net of the new netlist,
built from cells of the new netlist where no frozen net computes the same,
or by a two-input gate of the frozen net and such a net. A kept gate whose
frozen output is still read elsewhere is copied, and a kept buffer in that
case is passed over. The added registers take the cones of the new netlist,
which read every frozen net that computes one of their nets.

The points are found on simulation patterns and proved by the solver on the
patched netlist, endpoint by endpoint, against the new netlist before the
layout changes. An endpoint that the solver refutes gives its counterexample
to the patterns, and is planned again. An endpoint still refuted after five
rounds is rebuilt whole from the new netlist, and the stage's report lists
it. Every endpoint whose cone the patch changes must be proved in the last
round, and an endpoint that is not stops the stage with its name. The
stage's proof is seen to fail on a planted fault, a rewired pin left on its
frozen net (``make eco-patch-fault``).

The patch of the released frozen layout (run C9) is given in the following
table, as the patch script found and proved it before the first layout run
of the patch stage.

=============================================================== ===========
Part                                                            Cells
=============================================================== ===========
added registers (227 flip-flops and the pass's clock gate)      228
cones of the added registers                                    995
frozen endpoints, cells built from the new netlist              906
frozen endpoints, copies of kept frozen gates                   463
frozen endpoints, patch gates and inverters                     41
total of the patch                                              2,633
=============================================================== ===========

The frozen endpoints take 309 rectification points. 1,714 frozen gates are
rewired in place, 31 endpoints are rebuilt whole, and 413 frozen cells are
left driving nothing and are removed. The largest points are the
install-read term that 190 endpoints of both banks read, the ports' accept
terms (one patch gate each, up to 99 endpoints behind it), and the tag
macros' write data, whose held word and cleared valid bits need a
multiplexer input for every bit (128 held word bits and 160 write data
bits).

The layout adds buffers and repair to the patch. The estimates below take
the clock and scan-enable buffers at the counts of run E15 (43 and 44), and
setup repair and hold cells at E15's counts (304 and 675 for 4,099 new cone
cells) scaled to the patch's 2,405 new cells.

=============================================================== =========== ===========
Part                                                            Cells       Nets
=============================================================== =========== ===========
patch, new cells and their nets                                 2,633       2,633
clock leaf, branch and gate buffers, scan-enable buffers         90          90
setup and design repair                                          180         180
hold cells on the new paths                                      400         400
frozen nets of the removed cells                                            413
frozen nets that gain or lose a pin in the patch                             1,692
scan chains stitched again (227 flip-flops and 80 moved)                     390
frozen clock and scan-enable nets that gain a pin                            100
router neighbours, at E15's rate of 7.6% of the nets above                  450
total                                                           3,303       6,346
=============================================================== =========== ===========

The patch needs more than 2,500 cells because of the function itself
(1,223 cells for the added registers and their cones, close to the 1,560
of Section 12.5) and the 1,410 cells of the frozen endpoints, most of them
in the held word and write data of the tag macros and in the ports. It
needs more than 5,000 rerouted nets because every new cell drives a new
net, and 1,692 frozen nets take or lose a pin of the patch. The goals of the
ECO's sign-off are 3,700 cells added and 7,000 nets rerouted. The margins
of about 400 cells and 650 nets cover half of the repair and hold estimate,
which is scaled from E15 rather than measured, and the spread of the patch
between planning runs of different pattern sets (2,405 to 2,911 new cells
in its development).

The patch of the release (run E17) takes the plan further than the first
patch run (E16): an endpoint planned later reads at no cost the chains,
gates and new nets that earlier endpoints chose, and a net may be driven by
a gate of two nets that read only the added registers. The measured figures
are given against the estimate in the following table, from the ECO
stage's log and ``scripts/eco_rerouted.py`` on the final DEFs.

=============================================================== =========== =========== ===========
Part                                                            Estimate    E16         E17
=============================================================== =========== =========== ===========
patch cells written                                             2,405       2,405       2,331
added registers and clock gate                                  228         228         228
clock and scan-enable buffers                                   90          83          82
setup and design repair, net of removals                        180         134         153
hold cells                                                      400         192         181
cells added (the goal's figure, at most 3,700)                  3,303       3,038       2,967
frozen cells removed                                            413         413         365
new nets                                                        3,303       3,038       2,967
frozen nets with changed pins, scan, clock and enable included  2,182       1,842       1,716
router neighbours                                               448         710         693
nets rerouted (the goal's figure, at most 7,000)                6,346       6,003       5,741
=============================================================== =========== =========== ===========

Repair takes out some of the stage's own cells, so the parts of the
measured columns do not add up to the total exactly. The router moved more
neighbours for each net of the ECO than in E15 (about 14% of the ECO's own
nets, against 7.6%), and the cause was not studied.

12.7 Decisions
--------------

The choices of the ECO and their reasons are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Decision
     - Reason
   * - An invalidation pass clears the valid bits, and the lookup is not
       changed.
     - "Miss until refilled" needs state per line. A range check at lookup
       alone would make a refilled line miss for as long as the range stays
       enabled. The pass clears each line once, and the refill makes it valid
       again.
   * - The reserved tag bits stay written as zero.
     - A generation bit per range in the reserved bits, toggled at each arm
       and compared at lookup, cannot tell two arms apart. A line installed
       before the first arm and not accessed since would hit again after the
       second, when the bit has returned to its old value. Any finite
       generation wraps in the same way, so a pass is needed anyway, and
       with the pass the bits add nothing.
   * - The pass runs with the ports closed and the miss path idle.
     - A pass beside traffic can meet a fill that read the old flash and
       installs after the pass has passed its set. Draining first removes
       every such case, at a cost of about 0.5 us for each arm.
   * - Two cycles a set, in the order read, read, write, write.
     - The single-port macros need a read and a write for each set, so 512
       cycles is the shortest pass. The order lets one held word and one
       mask register serve each macro.
   * - Bank 1 uses bank 0's clear mask.
     - The tag copies are equal by Section 7.5, which halves the comparators.
       An assertion checks that the words are equal during every pass.
   * - The arm item completes when the pass ends, not when it starts as
       invalidate all does.
     - STATUS[1] then reads 0 only after the pass, which gives software its
       completion flag without a new STATUS bit, and no other item can change
       the shadow bounds under the pass.
   * - A pass that meets a sweep waits for it.
     - It keeps one rule and no interaction between the two. The sweep has
       already cleared everything, so the wait costs only time, and it
       happens only after a core reset or an invalidate all.
   * - Arming is a write of RANGE_CONTROL with an enable set, and the latest
       value wins.
     - It follows the transfer of Section 6.2, in which the latest value of a
       register is sent. A second write before the first is taken therefore
       decides which ranges the pass covers, and software arms both ranges
       by writing 3.
   * - Bounds are line addresses in bits [25:5], inclusive.
     - Software can write the first and last byte address of the updated
       area, and bits [4:0] are ignored.
   * - RANGE_CONTROL at 0x14, after the bounds.
     - The transfer takes the lowest dirty address first, so the bounds
       always reach the core ahead of the arm.
   * - No model check of the pass.
     - The pass runs only while the miss path is idle and the ports are
       closed, so it meets no message or pipeline state of the models of
       Section 7.6. Those models are not extended or rerun for the ECO. The
       configuration handshake is not model-checked either, although the
       pass makes its apply step long. Its cases with either reset during a
       long apply are directed testbench runs instead (Section 12.4).
   * - A RANGE_CONTROL arm not yet sent is dropped when a reload begins.
     - The reset sweep has already cleared every line and entry, and the
       ports stay closed until the reload ends, so the pass would clear
       nothing. Dropping it keeps the ports' opening after a core reset to
       one pass at most.
   * - The offset compare tests S(n) <= E(n).
     - Without it an empty range whose bounds lie in one group clears that
       group, which costs only an entry fetch but differs from the rule of
       Section 12.2.

12.8 Unchanged by the ECO
-------------------------

The ECO leaves the following unchanged: the hit latency of five cycles
(``FIGURE hit_latency_cycles``), the fill path and its peak rate
(``FIGURE fill_peak_bytes_per_cycle``), every port and pin, the flash
requests and their formats, the ring frames and commands, CONTROL,
TABLE_BASE, COUNT1 to COUNT12, STATUS[1] and STATUS[8] to STATUS[10], the
sweeps, the symbol tables, the outline, the macro placement and the clocks.
The only changes seen outside the block are the registers at 0x10 to 0x14,
the pass, STATUS[0] and ``portN_arready`` low while a pass runs (Section
12.3), and the longer reload after a core reset. The Peach-XIP Interface,
Section 9.2, amends its own entries for STATUS[0] and ``portN_arready``.

13 Display priority (metal change)
==================================

This section applies to the metal change design, ``peach_xip_metal``, alone.
It is the ECO design of Section 12 with one more bit, CONTROL[2], which lets
the display controller (port 3) go ahead of the round robin at each bank.
Its behaviour at the ports, its wait bounds and its resets are given in the
Peach-XIP Interface, Section 10. The change is a patch over the ECO's patched
RTL. It keeps the top module ``peach_xip``, its ports, the macros and the
clocks, and it adds no timing exception.

While CONTROL[2] is 0 the design behaves exactly as ``peach_xip_eco``. The
grant logic with the bit at 0 is the round robin of the Peach-XIP Interface,
Section 3.5, the added flops reach no output, and the
only read that differs is CONTROL after bit 2 has been written 1.

13.1 Grant rule
---------------

With ``wanted(b, p)`` the request of port p at bank b, ``last_grant(b)`` the
round-robin pointer of bank b and ``display_last(b)`` the flop that records
that the bank's last grant went to port 3, each bank decides as follows in
the cycle of edge E1 of Section 7.1. ::

   others(b)       = wanted(b, 0) or wanted(b, 1) or wanted(b, 2)
   priority(b)     = CONTROL[2] and wanted(b, 3)
                     and not (display_last(b) and others(b))
   round(b, p)     = wanted(b, p) and not (CONTROL[2] and p = 3)
   granted port    = 3 if priority(b), else the first p of last_grant(b) + 1,
                     + 2, + 3, + 4 (mod 4) with round(b, p)

When the bank is ready and a port is granted, ``display_last(b)`` takes 1
for a grant to port 3 while CONTROL[2] is set and 0 for any other grant,
and ``last_grant(b)`` takes the granted port unless the grant went to port
3 while CONTROL[2] is set. With the bit at 1 the round robin never grants
port 3, so every grant to port 3 is a priority grant and the pointer moves
only among ports 0 to 2. With the bit at 0 priority(b) is 0, round(b, p) is
wanted(b, p), the pointer moves as in the ECO design, and every grant clears
``display_last(b)``.

The RTL forms the rule on the requests, ahead of the round robin, in a
module of its own (``display_order``): while CONTROL[2] is set and port 3
wants a bank, the requests of ports 0 to 2 for that bank are held back
unless ``display_last`` is set there, and port 3's request is held back when
``display_last`` is set and another port wants the bank. The round robin
then sees only port 3, or only ports 0 to 2, exactly where the rule above
grants port 3 or passes it over. The form is chosen for the metal-only
construction of Section 13.5: the frozen layout holds nets for the ports'
requests, and the change takes them over there, where the grants
themselves were merged into the ports' and banks' logic by synthesis.
``lookup_pending``, the OR of the requests, keeps reading them unheld, and
it is the same, because a request is held back only while another of the
same bank stays.

The RTL builds each port's held request as one gate behind terms that
are themselves one gate from the registers or the requests, because the
requests lie on the block's tightest loop (Section 13.5). Each bank bit is
given in both polarities, and the terms of the bit and the records in the
polarity that makes each step one gate.

- ``display_terms``, from registers alone: for each bank b,
  ``first_n(b) = not CONTROL[2] or not display_last(b)`` (low while port 3
  goes first at b) and ``yield_n(b) = not CONTROL[2] or display_last(b)``
  (low while port 3 yields at b to a port that waits).
- ``display_claim``, port 3's claim: ``open(1) = not valid(3) or not
  bank(3) or first_n(1)`` and ``open(0) = not valid(3) or bank(3) or
  first_n(0)``, each low while port 3 wants bank b and goes first there
  (``valid(p)`` is port p's lookup request and ``bank(p)`` the bank bit of
  its beat).
- ``display_busy``: ``unwanted(b)``, high while none of ports 0 to 2
  wants bank b.
- ``display_order``, the requests of ports 0 to 2: ``valid(p) and (not
  bank(p) or open(1)) and (bank(p) or open(0))``.
- ``display_defer``, port 3's request: ``valid(3) and (not bank(3) or
  yield_n(1) or unwanted(1)) and (bank(3) or yield_n(0) or
  unwanted(0))``.

A request thus passes one gate of the change, behind a term that is one
gate from port 3's request or from the other ports' requests. An earlier
form of the same rule (run ML8) formed the terms over three levels from
the bank bits and held the requests in a stage of two. The whole crossbar
of each form (this patch's and that of commit 105757d, each over the ECO's
RTL) was proved equal to the other, with the registers matched by name,
by Yosys's equivalence commands (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``: 666 points proved, none left), outside the repository's
flow. The same proof with one planted fault in ``display_defer`` (an OR
of the bank 1 term made an AND) failed at 2 points.

The pointer's next state is the round robin's as in the ECO design, reset
included, and ``display_hold`` keeps the pointer where it was in a cycle in
which port 3 wants the bank under the bit (after ``display_order``) and the
core is out of reset. In that cycle the round robin, seeing only port 3,
would move the pointer to 3 on a grant, and without a grant its next state
is the pointer itself. ``display_record`` gives the record's next state
from the bank's request to the cache bank as the round robin forms it:
while the bank is requested, 1 for a grant to port 3 under the bit and 0
otherwise. The pointer and the record load these modules' outputs in every
cycle, the reset coming through them.

CONTROL[2] is read and transferred beside the ECO's CONTROL value, which
keeps bit 2 at 0. The ring node's response and the configuration
transfer's payload each load their bit 2 through ``display_view``, which
adds the bit where the ECO design would load CONTROL: a register read of
address 0, and an offer of CONTROL to the transfer (``offer_display``, a
new signal from the ring node to the configuration sync beside the offered
value). The eight modules (``display_terms``, ``display_claim``,
``display_busy``, ``display_order``, ``display_defer``, ``display_hold``,
``display_record`` and ``display_view``) are kept whole in synthesis for
the metal-only construction of Section 13.5.

A form that held back the requests at each bank (``wanted(b, p)``
directly) was also tried for the metal-only patch. It is equal in
function, but the frozen layout also reads the ports' requests outside
those nets: the patch's first proof failed at 264 endpoints of ports 2 and
3 and bank 0, and the patch grew to 902 cells. It was not kept.

13.2 Construction
-----------------

The change touches four modules of the ECO's RTL, as the following table
lists. It adds four flip-flops, three in the core domain and one in the ring
domain.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Module
     - Change
   * - ``ring_node``
     - master flop of CONTROL[2], loaded by a CONTROL write and reset by
       ``ring_rst_n``, bit 2 of a CONTROL read through ``display_view``, and
       ``offer_display`` beside an offer of CONTROL. The dirty flag and the
       transfer order of CONTROL are unchanged.
   * - ``config_sync``
     - bit 2 of the transfer's payload through ``display_view``, and the
       core copy of CONTROL[2] (``cfg_display_priority``), loaded from bit 2
       of an applied CONTROL item in the cycle that loads ``cfg_enable``,
       and reset by the core reset
   * - ``bank_crossbar``
     - ``display_terms``, ``display_claim``, ``display_busy``,
       ``display_order`` and ``display_defer``, which hold back requests
       as Section 13.1 gives, one flop a bank (``display_last``) recording
       a grant to port 3 under the bit with its next state in
       ``display_record``, and ``display_hold``, which holds the pointer on
       such a grant
   * - ``peach_xip``
     - ``cfg_display_priority`` wired from the configuration transfer to the
       crossbar, and ``offer_display`` from the ring node to the
       configuration sync

The grant lies on the path from the ports' burst registers through the
crossbar's grant to ``lookup_ready`` and back into the burst register of the
granted port, which issues its next beat in the same cycle. The figures of
this paragraph are for the first RTL of the change (commit 02ca3de), whose
hold term acted on the round robin's grant. In synthesis with the frozen
design's script (slacks by ideal clocks and wires by fan-out, before
repair), its worst path into the ports' burst registers had 9.5 ps of
slack, against 21.1 ps in the ECO's synthesis. A form in which the priority
term read the requests of ports 0 to 2 and then replaced the round robin's
choice gave -29.9 ps on the same path and was not kept. The request form of
Section 13.1 adds the holding gates ahead of the round robin; the metal-only
layout's own timing is what binds it.
The whole design's worst slack in synthesis moved from -10.5 ps to -54.5 ps,
on paths inside the miss unit, which the change does not touch. The
synthesis result of that unit shifts with unrelated changes elsewhere (-38.2
ps with the first form), and these paths are left to the layout's repair as
in the ECO.

13.3 Gate estimate
------------------

The added logic was estimated before synthesis at 4 flip-flops and 37
cells (5 cells for the ring master, its read view and payload bit, 2 for
the core copy and its load, 30 for the grant rule of two banks). The
measured counts are given in the following table, from the synthesis of the
patched RTL of commit f04ec97 (``make metal-synth``) against the ECO's
(``make eco-synth``), both with the frozen design's script. The three changed
modules were also synthesized alone, with the same libraries and register
settings and without constraints, because the whole design's counts move
with the synthesis of unchanged modules.

=============================== ========== ========== ========= ========= =========
Part                            ECO cells  Cells      Flops     Logic     Buffers,
                                                                          inverters
=============================== ========== ========== ========= ========= =========
``bank_crossbar`` alone         699        727        +2        +17       +9
``ring_node`` alone             2,090      2,084      +1        0         -7
``config_sync`` alone           1,186      1,188      +1        +1        0
three modules alone             3,975      3,999      +4        +18       +2
whole design                    43,988     43,818     +4        -115      -59
=============================== ========== ========== ========= ========= =========

The change itself costs 4 flip-flops and about 24 cells, close to the
estimate. In the whole design synthesis placed 170 fewer cells than for
the ECO and 10.1 um2 less area (22,648.5 um2 against 22,658.7 um2), because
the synthesis of unchanged modules came out differently, so the
whole-design figure does not measure the change. No clock gate is added.

13.4 Equality with the ECO and the wait bounds
----------------------------------------------

The checks of this section ran on the RTL of the change in its first
request form (commit addd8c1), in which one module held back the requests
and the pointer, record, read view and payload were written in the ECO's
registers. The later forms of Section 13.1 (the split form of run ML8 and
the two-gate form from run ML9 on) are equal in function to it by
construction, and the two-gate form was proved equal to the split form
(Section 13.1), but neither was put through these checks again: the
two-gate form passes ``make metal-bench`` (16 of 16 items, commit 98a4e8e)
and the function and equivalence checks of the metal design's sign-off.

With the bit at 0 the design was checked equal to the ECO design as
follows. A copy of the patched RTL with the crossbar's priority input and
bit 2 of the CONTROL read view tied to 0 synthesizes, with the frozen
design's script, to a netlist identical byte for byte to the ECO's
synthesized netlist. The equivalence checker, in the mode of the project's
own equivalence step (both clocks, ``scan_en`` held at 0, registers free),
proves that copy's RTL equal to that netlist, and the ECO's RTL equal to the
same netlist. It also proves the metal change's RTL equal to its own
synthesized netlist. The same check of the untied RTL against the ECO's
netlist ends without an answer (exit 2), which fails as a check. The
crossbar alone was proved by k-induction equal to the ECO's crossbar with
the bit at 0, and equal at both values of the bit to the rule of Section
13.1 from any value of the pointers and records.

The wait bounds of the Peach-XIP Interface, Section 10.2, were proved by
k-induction on the crossbar alone, at each value of the bit held, from any
value of the pointers and records, with each beat held until granted and
each bank not ready in at most one cycle of five. Each bound fails when
lowered by one. That spacing of the install cycles was proved on one bank
alone, with no sweep or pass and with the miss unit's install handshake (an
install is held until taken, and the next is offered after the write), and a
spacing of one in six fails. These proofs ran outside the repository's flow
and are not part of it.

The ECO's testbench on this design with the bit at 0 passes 15 of its 16
items. The configuration run fails with two errors, both CONTROL reading
0x4 where the ECO reads 0: the read after the write of 0xFFFF_FFFC, and the
later read in the same run after the frames for other nodes, because bit 2
stays set between them. The other eleven runs pass with the ECO's figures
(hit latency 5 cycles, fill peak 3.7 bytes a cycle, 15,632 workload beats).

With the bench patch of the change (``metal/tb.patch``), which changes only
that configuration check and adds the display priority cases to the review
run, ``make metal-bench`` passes all 16 items of the design check and the
bench (commit aad1748).

13.5 Metal-only construction
----------------------------

The change is to be built in the metal layers of the ECO's layout alone,
on the spare cells of Section 14. Its patch is found as the ECO's is
(``scripts/eco_patch.py``), on the ECO's routed netlist against the changed
RTL synthesized from the spare kinds alone, and it may keep or copy only
frozen gates of those kinds. ``scripts/spare_map.py`` then maps each patch
cell and register to a free spare of its kind, by least-cost assignment
on the new wire and the longest new path, and stops on a cell that no
spare can take. A used spare flop changes only its D pin; its clock, scan
enable and chain links stay as the base layers made them. The mapped
netlist is proved against the RTL before any wire is drawn, only the
changed nets are routed again, and every clock net keeps its wires.

The patch depends on where the frozen layout has nets for what the change
acts on. Formed on the grants, the patch took 1,835 cells of the spare
kinds on E18, because flat synthesis merged the grants and request selects
into some 60 gates of each port and into the banks' request logic. Formed
on the requests (Section 13.1), which are nets of the layout, it took 189
cells and 4 flops on E18. The patch stage now makes the patch at the kept
modules of Section 13.1, each standing on the frozen nets of its inputs:
the request modules on the ports' requests and bank bits, the pointer hold
behind the frozen next state, the record on the bank's frozen request, and
the two view modules behind the frozen D nets of the read response's and
the payload's bit 2. An input that a frozen register drives is bound to
one of the register's buffered nets, the one with the fewest gates from
the register and then the strongest driver, so that the change does not
load the register's own output. In the two-gate form of Section 13.1 on E26 the
patch is 78 cells and 4 flops on 82 spares (run ML12), against 114 cells
and 4 flops in the split form on E19 (run ML8). On E30, the ECO design with
the symbol read change of Section 15, the map takes 78 spares (run ML18).

The metal layout is routed with every net that the map did not change held
as a special net, so that the router moves no other wire. Where changed
nets meet violations that the held wires leave no room to mend, the nets
involved, or at last every signal net, are freed for one more call, the
clock nets staying held. On E30 (run ML18) 181 nets are rerouted by the
sign-off's count, against the goal of 250 (192 on E26 in run ML12, 234 on
E19 in run ML8). A net that the change leaves over the slew limit at SS on
the extracted wires hands its spare loads to the free spare buffer nearest
its driver (one net on ML18, whose frozen AND5x1 drove a spare 83 um
away).

The change stands on the block's tightest loop, from the ports' burst
registers through the crossbar's grant and back into the burst registers,
which has 45 to 100 ps to spare at SS at the request nets of E19. Three
attempts missed setup at SS there (run record of C10 onwards, Section 6):
the split form on x1 spares of the grid by 466.5 ps (ML8), with stronger
spares at the requests by 315.8 ps (ML7), and with those spares and a
margin of 250 ps designed into the request paths by 68.7 ps (ML6). The
fourth attempt meets it, with three causes taken together: the two-gate
form of Section 13.1, which puts one gate of the change on each request;
the spares of the request modules in one cluster at the centre of the
request drivers, with an offered OA221x2 kind that lets one OA331 gate
build each request (Section 14.1); and the same margin of 250 ps in the
frozen design's repairs. The frozen design C18 keeps 251.5 ps on those
paths after the routed repair and its own setup at +61.4 ps. The metal
design on E30 meets setup at SS by 17.3 ps in the sign-off (ML18), and
hold at FF by 5.2 ps. The worst path runs from port 3's slot count through
the request spares (``spare_87_12`` and ``spare_87_17``) and the grant back
into port 3's burst address.

14 Spare cells
==============

The frozen design holds spare cells from run C10 on, so that a change found
after the masks are made can be built in the metal layers alone. A spare is
a placed and routed cell of the base layers that drives nothing. Its inputs
are tied low, through one TIELO cell for each cluster of spares, and its
output is open. A metal change takes a spare by moving its inputs from the
tie to the change's nets and by routing its output. Spare cells are physical
cells of the layout: the RTL has none, the synthesized netlist has none, and
the checks against the RTL see the spare flops as registers that nothing
reads in function.

14.1 Mix
--------

The mix follows the patches that this design has needed, not a stock
ratio. ``scripts/spare_plan.py`` counts the cells of two patches as proved
on the netlist before any layout run: the range invalidation ECO of run E17
(2,331 cells and 227 registers) and the display priority change of Section
13 in its two-gate request form on E19's netlist, found by the same patch
stage from the spare kinds. Every function that holds at least 2% of their
logic cells gets a kind of its own, at the drive that the patches used
most, in the low-threshold library. The flops follow the patches'
registers by clock. Repair buffers and delay cells follow E17's measured
ratio to its patch (187 repair buffers and 181 hold cells for 2,558 cells
and registers), and they stand beside the spare flops of each clock,
because a metal change cannot add a cell and a hold miss at FF on a short
new path is fixed only with a spare delay cell. The delay cells are split
two to one between HB1xp67 and the slower HB3xp67. The display priority
patch is held twice over (``--reserve 2``): each kind has at least two
spares for each cell of that kind in the patch.

Three rows serve the change's request logic, which stands on the block's
tightest loop (Section 13.5):

- ``at:requests``: the cells of the five request modules of Section 13.1
  are held once more as spares of the super-low threshold, one drive up,
  in one cluster at the centre of the drivers of the ports' four lookup
  request nets (``SPARE_AT_NETS``), with six spare flops of ``core_clk``
  for the registers that those modules read (the records and the core
  copy of CONTROL[2]).
- ``offered``: eight OA221x2 spares of the grid, a kind that neither
  patch used but that lets the mapper build a port's held request as one
  OA331 gate; synthesis of the patch is given the plan's kinds, so a kind
  is offered only with its reason.
- The repairs of the frozen design keep every path through the four
  request nets and the four inverted bank-bit nets that the request
  modules read 250 ps inside the period of ``core_clk``
  (``CHANGE_MARGIN_NETS``, ``CHANGE_MARGIN_PS``): a set_max_delay is put
  on for each repair after the clock tree, at global route, on extracted
  wires and in the ECO stage, and taken off after it. The layout stops if
  one of the nets is missing.

The plan holds 732 spares and 87 cluster ties, 1.60% of the frozen
design's 51,219 cells. The following table lists it
(``flow/spare_plan.txt``, made by ``make spare-plan``).

=================== =========================== ======= ===========================
Kind                Cell                        Count   Placed
=================== =========================== ======= ===========================
inverter            INVx1_ASAP7_75t_L           143     grid
AO32                AO32x1_ASAP7_75t_L          100     grid
OA332               OA332x1_ASAP7_75t_L         78      grid
AND2                AND2x2_ASAP7_75t_L          38      grid
OR2                 OR2x2_ASAP7_75t_L           34      grid
OR3                 OR3x1_ASAP7_75t_L           24      grid
NAND2               NAND2x1_ASAP7_75t_L         17      grid
AND3                AND3x1_ASAP7_75t_L          16      grid
AO21                AO21x1_ASAP7_75t_L          16      grid
OA211               OA211x2_ASAP7_75t_L         15      grid
AO332               AO332x1_ASAP7_75t_L         14      grid
NOR2                NOR2x1_ASAP7_75t_L          13      grid
OR4                 OR4x1_ASAP7_75t_L           11      grid
OA331               OA331x1_ASAP7_75t_L         8       grid
AO33                AO33x2_ASAP7_75t_L          8       grid
AOI222              AOI222xp33_ASAP7_75t_L      6       grid
OA221 (offered)     OA221x2_ASAP7_75t_L         8       grid
flop, core_clk      SDFHx1_ASAP7_75t_L          30      grid
flop, ring_clk      SDFHx1_ASAP7_75t_L          21      ring node box
request cells       INVx2, NAND2x1p5, OR2x4,    26      at the requests
                    OR3x2, OA331x2 (8),
                    AOI222xp33, all
                    ``_ASAP7_75t_SL``
flop, core_clk      SDFHx1_ASAP7_75t_L          6       at the requests
buffer              BUFx2_ASAP7_75t_L           43      beside the flops (25 core, 18 ring)
delay cell          HB1xp67_ASAP7_75t_L         28      beside the flops (16 core, 12 ring)
delay cell          HB3xp67_ASAP7_75t_L         14      beside the flops (8 core, 6 ring)
tie high            TIEHIx1_ASAP7_75t_L         15      grid
cluster tie         TIELOx1_ASAP7_75t_L         87      one a cluster
total                                           819     1.60% of 51,219
=================== =========================== ======= ===========================

The request cells at the requests are 2 INVx2, 4 NAND2x1p5, 4 OR2x4, 4
OR3x2, 8 OA331x2 and 4 AOI222xp33. A patch cell may take a spare of its
function at any drive or threshold, and the map gives the spares at the
requests to the cells that they were planned for.

14.2 Places
-----------

The spares stand in clusters, one at each point of a grid laid over the
logic rows by query of the finished placement. The grid pitch is 28 um in x
and 14 um in y, and half of that in the boxes where changes land: the
middle half of the registers of the crossbar and the bank requests, of the
ring node and configuration sync, and of each port's accept registers
(``SPARE_HOT_REGIONS``). Logic farther than one pitch from every point
gets a point of its own where a cluster fits. No point lies in a channel
between facing macro pins, in a channel's mouth or in the rows held beside
the tag copies, which stay for the ECO's placement. Each kind is spread
evenly over the points in serpentine order, ring-domain flops over the
points of the ring node's box, and buffers and delay cells over the points
that hold the flops of their clock. C10 and C12 have 87 clusters, 62 of them in the
boxes. From C16 on, the plan's at: rows stand in one more cluster, with
its own tie, at the centre of the drivers of the nets that
``SPARE_AT_NETS`` names (133.7 um, 128.9 um on C18), so that the wires
between the change's request gates stay short; four clusters, one at each
driver, left 30 um and more between gates of one path (run ML9). C18 has
88 clusters and 88 ties, one more tie than the plan counts.

The spares are placed by the clock tree stage after its repair, on free
sites nearest their point, so that no placed cell moves for them and the
tree is built as for C9. They are then fixed in place.

14.3 Clocks and scan
--------------------

A spare flop is clocked from the nearest leaf of its clock's tree, in the
base layers, so that a later metal change does not move the clock plan. Its
scan enable is the nearest flop's, its scan input and output are links of
a chain, and only its D pin is tied. The spare flops join the chains beside
their nearest flop of the same clock, ring-domain spares behind the lockup
latch with the ring's flops, and the chains are cut again into equal
lengths. The scan shift simulation and the floorplan check's scan item run
through them. A used spare flop changes only its D pin.

14.4 Reach
----------

The reach of a kind is the largest distance, as the sum of the x and y
distances between cell origins, from a logic cell outside the keep-outs to
the nearest spare of that kind. The target is 150 um for every kind, less
than half the length of the logic strip, and 30 um for the ring-domain
flops from the ring node's registers. The delay of a connection of that
length is not estimated here: the metal change's own sign-off timing is
what binds. ``make check-spares`` measures it, with the
95th percentile, and also checks the count of each kind against the plan
and that every spare is still free.

15 Symbol read change (ECO on release 1.4)
==========================================

15.1 Construction
-----------------

The symbol read change of Sections 1.3 and 6.2 came after release 1.4, whose
three designs were laid out and signed off. It is built as an ECO on each of
them, so that the placement, the clock tree, the spare cells and the ECO's
patch stay as they were signed off. ``make release-base`` takes release
1.4's tree from its commit and builds its frozen layout (run C18) and its
range invalidation ECO (run E26) with that tree's own Makefile and scripts.
The ECO stage of Section 12.6 then runs twice with ``rtl/`` as it stands:

- on C18, with no patch, in ``build/peach_xip_fix`` (``make fix``), which is
  the frozen design ``peach_xip``,
- on E26, with the range invalidation patches, in ``build/peach_xip_eco``
  (``make eco``), which is the ECO design ``peach_xip_eco``.

The metal change is built on the second as before (Section 13), so it holds
the change as well. The frozen check of the ECO design counts from C18, and
its list of excepted cells holds the cells that E26 and the change remove.

The change takes out the 16 flip-flops of the eight answer synchronisers,
gives ``response_payload_symbol`` and ``read_symbol`` new input cones and
removes the gates of the old ones. Removed ring-domain flip-flops leave the
last chain short, so core flip-flops of the longest chains join its core
part until the lengths differ by one at most. A flop's old scan hop is
swept with the hold buffers on it.
