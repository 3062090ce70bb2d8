BBMUX specification
===================

BBMUX is an eight-stream DVB-S2X mode adapter and time-slicing baseband-frame
multiplexer on IHP SG13G2. Stream-tagged 188-byte transport packets enter on an
8-bit port, null packets are deleted and counted, each packet is stamped with a
22-bit input clock reference (ISCR) and stored in its stream's 8 KB ring. When
the modulator requests a frame, the scheduler picks one stream whose choice
keeps all eight receiver-buffer models within their bounds, and the frame
builder sends one normal BBFRAME of that stream on a 16-bit port at half the
core rate. Each frame carries one stream (multiple input stream mode), so one
frame of 3,637 sixteen-bit words leaves every 3,637 ``out_clk`` cycles when the
modulator requests back to back.

The standards cited are ETSI EN 302 307-1 (DVB-S2), clause 5.1 "Mode
adaptation" with its sub-clauses on the input stream synchronizer (5.1.2 and
annex D.2), null-packet deletion (5.1.3 and annex D.3), the CRC-8 encoder
(5.1.4) and the base-band header (5.1.6, "Base-Band Header insertion"), and clause
5.2 "Stream adaptation" (padding 5.2.1 and base-band scrambling 5.2.2), and
ETSI EN 302 307-2 (DVB-S2X), clause 5.1 for the extended roll-off field. Where
this specification fixes a choice that the standard leaves to the implementer,
the choice is stated here and the reference model follows it.

Numbers used below
------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Core clock ``clk``
     - 103 MHz, period 9.708 ns
     -
   * - ``out_clk``
     - 51.5 MHz, period 19.416 ns
     - ``clk`` divided by 2
   * - BBFRAME length
     - 58,192 bits, 3,637 words
     - Kbch of a normal frame at code rate 9/10, 16 bits a word
   * - BBHEADER
     - 80 bits, 5 words
     -
   * - Largest data field
     - 58,112 bits, 3,632 words
     - 58,192 less the header
   * - User packet (UP) on air
     - 192 bytes, 96 words, UPL = 1,536 bits
     - 188 packet bytes, 3 ISSY bytes, 1 DNP byte
   * - Stored packet
     - 24 words of 64 bits
     - one UP exactly
   * - Data ring
     - 42 slots a stream, 1,008 of 1,024 words
     - 8 KB macro a stream
   * - Metadata ring
     - 64 entries a stream
     - 256 entries a macro, 4 streams a macro
   * - ISCR tick
     - 38.835 ns (``clk`` / 4, 25.75 MHz)
     - wraps after 2^22 ticks = 162.9 ms
   * - Frame time ``F``
     - 1,819 ticks (70.6 us)
     - 3,637 x 2 core cycles / 4, rounded up
   * - Projection ``P``
     - 1,821 ticks
     - 11 cycles from snapshot to launch plus one frame, / 4, rounded down

Clocks and resets
-----------------

``clk`` drives the whole core, all ten SRAMs and the output port. ``in_clk``
(up to 100 MHz, asynchronous) clocks the input capture and the write side of
the input FIFO. ``spi_sclk`` (up to 20 MHz, asynchronous) clocks the SPI shift
logic. ``out_clk`` is the output of a toggle register on ``clk`` and leaves on
its own pad beside the output data.

While ``test_mode`` is high, ``in_clk`` and ``spi_sclk`` are replaced by
``clk`` in ``bbmux_clock_mux``, and every asynchronous reset comes straight from
the ``rst_n`` pad, so that no scan data can clear a domain during shift.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
     - Other domains meanwhile
   * - chip reset
     - ``rst_n`` low
     - everything, including the SPI holding register
     - 4 cycles of the slowest running clock of ``clk`` and ``in_clk``; with
       ``in_clk`` stopped, ``in_clk`` side leaves reset on its third edge
     - not applicable
   * - input-port reset
     - ``CTRL.IN_RESET`` = 1, or BIST busy
     - ``bbmux_in_port``, both sides of the FIFO, the adapter's partial packet
     - one SPI write to set and one to clear (over 2 us); held in hardware for
       the whole BIST run
     - the core keeps sending frames from what is stored; ``in_clk`` may stop
   * - SPI reset
     - ``spi_cs_n`` high, or the slave not armed
     - bit counter, shift register, ``spi_miso`` output register
     - half an ``spi_sclk`` period (the SPI timing itself)
     - a write already handed over completes in the core
   * - datapath flush
     - BIST busy
     - ring and metadata pointers, models, scheduler offsets, framer state,
       DNP counters
     - the whole BIST run
     - ``out_req`` is ignored

The chip reset is synchronized separately in ``clk`` and ``in_clk`` by
``bbmux_reset_sync`` (asserted at once, released on the second edge). The
input-port reset is asserted asynchronously on both sides of the FIFO and
released through a synchronizer in each domain, so the FIFO pointers on both
sides are zero before either side runs. The SPI slave arms in the core: after
chip reset, the core must see ``spi_cs_n`` high on two successive ``clk``
edges before the shift logic may leave reset. A chip reset released in the
middle of a transfer therefore ignores the rest of that transfer, and the
master must keep ``spi_cs_n`` high for at least 40 ns after the chip reset ends
before the first transfer.

Input port
----------

Bytes arrive on ``in_data[7:0]`` with ``in_valid`` on rising edges of
``in_clk``. ``in_sop`` marks the first byte (the 0x47 sync byte) of a 188-byte
transport packet, and ``in_stream[2:0]`` is sampled with it. Gaps (``in_valid``
low) may appear anywhere. Bytes are packed eight to a 64-bit word, first byte in
bits 63:56. The 24th word of a packet holds bytes 184 to 187 in bits 63:32 and
zero below.

A packet reaches the FIFO on the second ``in_clk`` rising edge after the one
that samples its last byte. A source that stops ``in_clk`` must give those two
edges first, because until then the packet waits in the port and an input-port
or chip reset loses it.

A packet that is cut short by a new ``in_sop`` is ended with an abort word, and
the new packet is taken as usual. Bytes outside a packet are ignored. The FIFO
is eight words deep and does not fill in normal operation (see "Input FIFO
overflow" below).

The adapter opens a packet when it takes the packet's first word (bytes 0 to
7) and closes it after the 24th. An abort word that finds a packet open
discards that packet whole and sets ``STATUS.IN_ERROR``. An abort word that
finds none is ignored and sets nothing. This holds whatever the adapter decided
for the packet by its first word (see "Mode adaptation"), so a cut packet of a
disabled stream sets the bit too. The first word's decision also stands for
the counters: a cut null packet that was deleted counts in the DNP counter, and
a cut packet that found its ring full counts in ``STREAM_STAT.DROP_COUNT``.
What a cut does therefore depends on how many bytes of the packet came before
the new ``in_sop``:

.. list-table::
   :header-rows: 1

   * - Cut packet
     - Effect
   * - 8 to 187 bytes, so its first word reached the adapter
     - the packet is discarded whole and ``STATUS.IN_ERROR`` is set
   * - 1 to 7 bytes, so no word of it reached the adapter
     - the packet vanishes with no count and no status bit

For example, a packet cut after 7 bytes leaves ``STATUS.IN_ERROR`` clear and
one cut after 8 bytes sets it. The testbench's ``input_errors`` run cuts
packets after 5 and 7 bytes, then after 8, then after 100 and 187, and reads
the bit after each group, and then cuts a packet of a disabled stream after 8
bytes. Last, an input-port reset (``CTRL.IN_RESET``) ends a packet after 5
bytes, and the 40 bytes that follow it without ``in_sop`` lie outside any
packet, so they must leave the bit clear.

FIFO word: bit 69 abort, bit 68 start of packet, bit 67 end of packet, bits
66:64 stream, bits 63:0 data.

Input FIFO overflow
~~~~~~~~~~~~~~~~~~~

The FIFO fills only when the core takes words more slowly than the port
delivers them. The port gives at most one word every eight ``in_clk`` cycles
and the adapter takes at least one every second core cycle, so with ``in_clk``
at 100 MHz the FIFO can fill only with a core clock below about 25 MHz or a
stopped ``clk``. Neither is normal operation. The behaviour below keeps the
stored packets and the rings consistent, but it does not count the loss.

The write side sees the read pointer two ``in_clk`` edges late, so the FIFO
counts as full for a moment after the adapter has made room. With ``clk``
stopped the input side takes exactly eight words.

When a data word finds the FIFO full, the port discards it at once, ends its
packet and ignores the rest of that packet's bytes up to the next ``in_sop``.
An abort word takes the lost word's place in the port's output register and
waits there until the FIFO has room. A packet whose first word is completed
while the abort word still waits is discarded in the same way, and the one
abort word then stands for all of these packets. Packets whose words all found
room are stored as usual, also when the FIFO filled with the last word of one
of them.

The abort word reaches the adapter in order behind the words that fitted and
closes the packet that the adapter has open, if there is one, as for a cut
packet (see "Input port"). What the registers show depends on how far the lost
packet got:

.. list-table::
   :header-rows: 1

   * - Lost packet
     - Effect
   * - a later word found the FIFO full, so the adapter holds the packet's
       first words
     - the packet is discarded whole and ``STATUS.IN_ERROR`` is set
   * - its first word found the FIFO full, or was completed while the abort
       word waited
     - the packet vanishes with no count and no status bit
   * - every word found room
     - stored and committed as usual

FIFO overflow never counts in ``STREAM_STAT.DROP_COUNT`` and never sets
``STATUS.DROP[s]``, which report full rings only (see "Mode adaptation"). A
stop of ``clk`` that loses three packets therefore sets ``STATUS.IN_ERROR``
once at most, and the number of packets lost cannot be read from the chip.
Once the FIFO has room again, the next packet that starts with ``in_sop`` is
taken normally.

The testbench's ``fifo_full`` run exercises this with ``clk`` stopped while
``in_clk`` runs. It finds the capacity of eight words, and checks that a packet
is lost exactly when one of its own words finds no room, also when the FIFO was
filled by the last word of the packet before. After each trial it reads
``STATUS.IN_ERROR`` against the table above and clears it. Only the trial that
loses the ninth word of a packet sets the bit. The trial whose extra packet
loses its first word leaves it clear, and so does the last trial, in which a
second extra packet completes its first word while the abort word waits; both
extra packets vanish there.

Mode adaptation
---------------

The adapter takes one FIFO word a cycle and handles the packet by its first
word:

1. A packet of a disabled stream (``STREAM_CTRL.ENABLE``) is discarded and not
   counted.
2. A null packet (PID 0x1FFF, bits 52:40 of the first word) of a stream with
   ``STREAM_CTRL.NPD_EN`` set is deleted and the stream's DNP counter
   increments, unless the counter is already 255. At 255 the null packet is
   kept as a useful packet, as EN 302 307-1 annex D.3 requires.
3. A packet that finds its data ring at 42 slots or its metadata ring at 64
   entries is dropped whole, ``STREAM_STAT.DROP_COUNT`` increments (saturating)
   and ``STATUS.DROP[s]`` is set.
4. Otherwise the packet is stored in the next slot of its ring. The ISCR at the
   moment the first word is taken is its timestamp. At the last word the slot
   and a metadata entry {DNP, ISCR} are committed, and the DNP counter returns
   to zero.

``DROP_COUNT`` stops at 65,535, as ``LATE_COUNT`` does. The testbench's
``drop_count`` run fills the data ring of one stream with no frame requested,
then sends 65,537 packets cut after their first word, each dropped at that word,
and reads the counter one short of its limit and two beyond it. At about 5.3 ms
of input that run is too long for the sign-off's testbench runs, so ``make
test`` runs it on the RTL with the project's simulator.

The adapter computes the CRC-8 of the user packet (see "User packet on air")
and stores it in bits 31:24 of the 24th word. It covers the UP's UPL - 8 bits
after the sync byte (EN 302 307-1 5.1.4 and annex D.3), which are packet bytes
1 to 187, the three ISSY bytes and the DNP byte. The ISSY and DNP are known
when the last word is taken, so the CRC runs on over them there. The CRC-8 is
the one of EN 302 307-1 5.1.4: generator x^8 + x^7 + x^6 + x^4 + x^2 + 1,
register cleared before the first bit, bits taken most significant first, no
final inversion.

Stored slot ``k`` of stream ``s`` occupies words ``24 k`` to ``24 k + 23`` of
macro ``s``.

User packet on air
------------------

Each UP is 192 bytes, in this order (EN 302 307-1 annex D.2 and D.3, with ISSY
and DNP appended to the packet):

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - CRC-8 of bytes 1 to 191 of the previous UP of the same stream (zero for
       the first UP after reset or BIST), in place of the sync byte
   * - 1 to 187
     - packet bytes 1 to 187
   * - 188 to 190
     - ISSY, long ISCR format: bits 23:22 = ``10``, bits 21:0 = the packet's
       ISCR
   * - 191
     - DNP: null packets deleted immediately before this packet

Rings and metadata
------------------

Each stream has a data ring of 42 slots in its 1024x64 macro and a metadata
ring of 64 entries in its two-port macro (streams 0 to 3 in the first, 4 to 7
in the second, entry address ``64 (s mod 4) + index``). Three metadata pointers
run per stream, each with a wrap bit:

* ``wr``, the next entry to write (packets committed),
* ``sch``, the first packet not yet completely given to a frame,
* ``rel``, the oldest packet that the receiver model still holds.

``wr - sch`` is the stream's packet count in the chip, ``sch - rel`` the model's
occupancy, and the ring is full at ``wr - rel = 64``. A metadata entry therefore
lives until the receiver releases its packet. This gives two configuration
limits: the programmed delay times the stream's packet rate must stay below 64
packets, and a stream may not bring more than 41 packets in two frame times
(about 436 Mbps) while other streams are enabled. Beyond them packets are
dropped whole and counted, and no other packet is damaged.

The data ring counts occupied slots. A slot is freed when the frame builder has
read its last word. The SRAM port takes the frame builder's read first; a write
that meets a read of the same macro waits one cycle in the adapter.

Receiver-buffer model
---------------------

The ISCR counter counts ``clk`` / 4 and runs from reset, and a write of the ISCR register loads it. Every time comparison
is a signed 22-bit difference, valid while the two times lie within 2^21 ticks
(81.4 ms). The programmed delay plus the longest wait of a packet in the chip
must stay below that.

A packet of stream ``s`` with timestamp ``t`` is due at the receiver at
``t + DELAY[s]``, when the receiver's own buffer hands it on. The model of
stream ``s`` holds the packets that have been given to a frame and not yet
released. Packets given to a frame count in the model from the pick, which is
conservative by at most one frame.

The release engine visits one stream a cycle in turn, stream ``s`` in the core
cycles ``s``, ``s + 8``, ``s + 16`` and so on. Cycle 0 starts at the edge that
releases the core from the chip reset (the second rising ``clk`` edge after
``rst_n`` rises), and again when a BIST run ends. A visit in cycle ``v``
releases the model's oldest packet when the ISCR of cycle ``v + 2`` minus the
packet's due time is not negative, and the model occupancy is one lower from
cycle ``v + 4``. A run of past-due packets therefore leaves each stream's model
at one packet every eight cycles. The engine reads ``DELAY`` at every visit, so
a new value written while packets wait in a model applies to them from the next
visit.

Frames keep that pace, with one exception. At a pick of a stream whose model is
empty and which keeps packets in the chip, the picked stream's two register
copies and the frame builder's first metadata read come before the next
refresh of the other streams of its metadata macro, and the run of such a
stream can lose one round. The testbench's ``iscr_wrap`` run picks stream 2,
with one packet in its model and one left in the chip, in the cycle of one of
stream 0's releases, and reads stream 0's occupancy 20 rounds into the run.

Scheduler
---------

A pick starts 12 core cycles before the edge that will launch the frame's first
header word, 14 with fewer than eight lanes. In cycle 1 the scheduler copies the
ISCR (``T``) and, for each stream, its enable, packet count ``c``, offset ``o``
(words of its oldest packet already sent, 0 to 95), oldest timestamp ``h``,
model occupancy ``m``, arrivals in the last frame interval ``a``, ``DELAY`` and
``BOUND``. The frame being judged ends at ``E = T + P``.

Arrivals are counted in intervals of one frame time (7,274 core cycles) that
restart at every pick and at the end of each interval. ``a`` counts the
stream's packets committed to its ring in the interval, not packets dropped or
null packets deleted, and it is 0 until the first interval after a chip reset
or a BIST run has ended. A pick that falls on the end of an interval takes that
interval's count, and any other pick takes the last full interval. Back-to-back picks therefore count exactly the frame
before, and a pick after an idle spell counts a recent frame time, not the
whole spell.

Each lane evaluates one stream (two in turn with fewer than eight lanes):

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - data
     - ``c > 0``
   * - avail
     - ``96 c - o`` words
   * - words
     - ``min(avail, 3632)``, the data field in words (DFL = 16 words)
   * - delivered
     - ``c`` if ``avail <= 3632``, else 38 if ``o >= 16``, else 37: packets whose
       last word lies in the frame
   * - new offset
     - 0 if ``avail <= 3632``, else ``o + 3632 - 96 delivered``
   * - occupancy ok
     - ``m + delivered <= BOUND``
   * - slack
     - ``h + DELAY - E`` as a signed 22-bit number; 2^21 - 1 without data
   * - late
     - data and slack below 0: the oldest packet reaches the receiver after it
       is due
   * - can wait
     - no data, or slack of at least ``F``
   * - ring slack
     - with ``a > 0``: ``(floor((41 - min(c, 41)) / a) - 1) x F``, floored at 0;
       otherwise 2^21 - 1
   * - urgent
     - data and ``c + 2 a > 41``: the ring would pass 41 packets by the end of
       the next frame
   * - key
     - the smaller of slack and ring slack (signed)

A stream is feasible when it is enabled, has data, its occupancy is ok, it is
not late, and every other enabled stream can wait. A padding-only frame is
feasible when every enabled stream can wait. A disabled stream never blocks a
pick, even with packets still stored. The pick takes, in this order:

1. among enabled urgent streams, the smallest key;
2. among feasible streams, the smallest key;
3. a padding-only frame (DFL = 0) when it is feasible or when no enabled stream
   has data; its ISI is the enabled stream with the smallest key, or stream 0
   when none is enabled;
4. otherwise, among enabled streams with data, the smallest slack.

Ties go to the lower stream number. Rule 4 sets ``STATUS.NO_FEASIBLE`` and
counts in ``PICK_COUNT.NO_FEASIBLE``. Rule 3 counts in ``PICK_COUNT.PADDING``.
At each pick, every stream that is late sets ``STATUS.LATE[s]`` and counts in
its ``STREAM_STAT.LATE_COUNT``. The picked stream's offset becomes the new
offset and ``sch`` advances by delivered packets.

Rule 1 takes ring overflow ahead of deadlines. Because the key also holds the
ring slack, streams whose rings fill together are served in turn before any of
them becomes urgent.

Frame builder and output port
-----------------------------

The output port samples ``out_req`` on every core edge at which ``out_clk``
rises. A sample taken high while no request waits registers a request. A
waiting request is taken by the next pick, so a modulator that holds
``out_req`` high gets frames back to back, and one that pulses it for one
``out_clk`` period gets one frame. While BIST is busy ``out_req`` is ignored.

With the port idle, the pick starts in the cycle after the capture edge and the
first header word leaves on the 12th core edge after capture (14 with fewer
than eight lanes), which is the 6th (7th) ``out_clk`` rising edge after the one
that sampled ``out_req``. While a frame is being sent, the pick starts so that
the next frame's first word leaves on the edge after the current frame's last
word, or on the 6th (7th) ``out_clk`` rising edge after the capture when that
is later, for a request registered too late for back to back.

A frame is 3,637 words, each held for one ``out_clk`` period and launched on a
core edge at which ``out_clk`` rises. ``out_valid`` is high for every word of a
frame, ``out_sof`` with its first word. Between frames ``out_valid``,
``out_sof`` and ``out_data`` are low.

BBHEADER (EN 302 307-1 5.1.6, words sent most significant byte first):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 15:8
     - Bits 7:0
   * - 0
     - MATYPE-1: TS/GS = 11, SIS/MIS = 0, CCM/ACM = ``CTRL.CCM``, ISSYI = 1,
       NPD = 1, RO = ``CTRL.RO``
     - MATYPE-2: ISI = picked stream number
   * - 1
     - UPL = 1536
     -
   * - 2
     - DFL = 16 x words
     -
   * - 3
     - SYNC = 0x47
     - SYNCD bits 15:8
   * - 4
     - SYNCD bits 7:0
     - CRC-8 of bytes 0 to 8 (MODE = 0, normal mode)

SYNCD is the distance in bits from the start of the data field to the first UP
that starts in it: 0 when the offset is 0, ``16 (96 - o)`` when that is below
DFL, and 0xFFFF when no UP starts in the data field (also for DFL = 0).

The data field carries the stream's UPs from its offset onwards, and padding
words of zero follow up to word 3,636. The whole frame, header included, is
scrambled (EN 302 307-1 5.2.2): a 15-bit register with cells 1 to 15 is loaded
with 100101010000000 (cell 1 first) at the first bit of each frame; for each
bit, the sequence bit is cell 14 XOR cell 15, the register shifts towards cell
15, and the sequence bit enters cell 1. The sent bit is the frame bit XOR the
sequence bit, most significant bit of each word first.

SPI and registers
-----------------

The SPI port is a slave in mode 0, most significant bit first. A transfer is a
read flag (1 = read), a 7-bit address, on a read eight turnaround bits, then 32
data bits. ``spi_miso`` is launched on rising edges, one period before the
master samples it, and is released while ``spi_cs_n`` is high. The register map,
the access rules and the outcome of colliding requests are in the interface
document.

A write is loaded at the 40th rising edge into a holding register that only
the chip reset clears, and a toggle hands it to the core, so ``spi_cs_n`` may
rise half a period after the last edge. A read hands the address over after the 8th
edge, and the core returns the data with a toggle before the 16th edge.

The core takes each toggle through a two-stage synchronizer. A write takes
effect at the end of the second core cycle after the one in which its 40th
rising edge falls, and a read takes the register's value in the second core
cycle after the one of its 8th rising edge. An edge within a core edge's setup
or hold window can add one cycle to either.

Revisions
---------

Two revisions are built from the same RTL, chosen by the define
``BBMUX_REVISION`` (0 or undefined for A0, 1 for A1). They differ in two
register values and nothing else.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - ``CTRL`` after reset
     - Built by
   * - A0
     - 0xBB3D0001
     - 0x3 (IN_RESET = 1, CCM = 1, RO = 0)
     - the full flow from the RTL
   * - A1
     - 0xBB3D0002
     - 0x1 (IN_RESET = 1, CCM = 0, RO = 0)
     - a change of Metal1 to Metal3, Via1 and Via2 on A0's layout

A time-slicing multiplexer sends its streams at different MODCODs, which
MATYPE-1 signals as ACM/VCM (CCM/ACM bit 0, EN 302 307-1 clause 5.1.6). In A1
a frame sent before software first writes ``CTRL`` therefore claims ACM/VCM.
After reset every stream is disabled, so the first frame that the modulator
asks for is a padding-only frame, and its MATYPE-1 is 0xDC in A0 and 0xCC in
A1 (RO = 0). ``ID`` tells software which revision it runs on.

Memory BIST
-----------

BIST runs March C- (up: w0; up: r0 w1; up: r1 w0; down: r0 w1; down: r1 w0;
up: r0) with all-zero and all-one words through the macros' functional ports,
one row at a time: packet macros 0 to 3 with metadata macro 0, then 4 to 7
with metadata macro 1. A start (``BIST.START``) is accepted only while
``CTRL.IN_RESET`` is 1 and no frame is being sent or waiting; otherwise it sets
``STATUS.BIST_REFUSED``. A frame counts as being sent until the edge that
launches its last word, so a start that takes effect at that edge or later is
accepted and the last word still leaves whole. While BIST runs, the input-port
reset is held in hardware, the datapath is flushed and ``out_req`` is ignored.
A run takes 20,488 cycles (about 199 us): the 20,480 March C- operations and 8
more cycles in which the last compare results are collected. ``BIST.FAIL`` has one bit a macro (0 to 7 the
packet macros, 8 and 9 the metadata macros).

Configuration limits
--------------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Reason
   * - ``DELAY[s]`` x packet rate below 64 packets
     - metadata entries live until release
   * - at most 41 packets of one stream in two frame times while others are
       enabled
     - 42 slots a ring
   * - ``DELAY[s]`` plus the longest wait in the chip below 2^21 ticks
     - signed ISCR differences
   * - ``BOUND[s]`` at least 38
     - a full frame delivers up to 38 packets
   * - ``spi_cs_n`` high for 40 ns after chip reset before a transfer
     - the slave arms in the core

Units and their interfaces
--------------------------

Per-stream buses are packed with stream ``s`` at bits ``W s + W - 1`` down to
``W s``. Every module clocked by ``clk`` has ``rst_n`` (asynchronous, active
low), and those with register banks have ``test_en`` (``scan_en``), which
makes every ``bbmux_clock_gate`` pass the clock. ``flush`` is a synchronous
clear of the datapath state while BIST runs. Cycle numbers count core edges: a
signal "in cycle n" is valid between edge n and edge n + 1.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Timing and meaning
   * - FIFO write (``bbmux_in_port`` to ``bbmux_in_fifo``)
     - ``fifo_wr``, ``fifo_wdata[69:0]``, ``fifo_full``
     - a word is written on each ``in_clk`` edge with ``fifo_wr`` and not
       ``fifo_full``
   * - FIFO read (``bbmux_in_fifo`` to ``bbmux_adapter``)
     - ``fifo_empty``, ``fifo_rdata``, ``fifo_pop``
     - show-ahead: ``fifo_rdata`` is the oldest word while not empty, and
       ``fifo_pop`` removes it at the edge
   * - packet write (adapter to ``bbmux_buffer``)
     - ``wr_valid``, ``wr_stream``, ``wr_addr[9:0]``, ``wr_data[63:0]``,
       ``wr_ready``
     - taken at the edge where both are high; ``wr_ready`` is low when
       ``rd_valid`` names the same stream in that cycle, or while BIST owns the
       macros
   * - commit (adapter to buffer, meta, sched)
     - ``commit_valid``, ``commit_stream``, ``commit_iscr``, ``commit_dnp``
     - one cycle, after the packet's last word was taken: the slot counts as
       occupied and a metadata entry is written at ``wr``
   * - ring levels
     - ``buf_count[47:0]`` (6 bits), ``meta_full[7:0]``
     - occupied data slots (0 to 42); metadata ring at 64 entries
   * - packet read (``bbmux_framer`` to buffer)
     - ``rd_valid``, ``rd_stream``, ``rd_addr``; ``rd_data_valid``,
       ``rd_data[63:0]``
     - a request in cycle n returns its word in cycle n + 5; the framer
       registers it at edge n + 6. One request a cycle at most
   * - slot free (framer to buffer)
     - ``free_valid``, ``free_stream``
     - one cycle, when the read of a slot's 24th word is issued
   * - metadata read (framer to ``bbmux_meta``)
     - ``frd_valid``, ``frd_stream``, ``frd_index[5:0]``, ``frd_ready``;
       ``frd_data_valid``, ``frd_iscr``, ``frd_dnp``
     - request held until ``frd_ready``; the entry returns with a one-cycle
       ``frd_data_valid`` within 4 cycles; one request outstanding
   * - stream levels (meta to sched and model)
     - ``chip_count[55:0]`` (7 bits, ``wr - sch``), ``model_occ[55:0]`` (7 bits,
       ``sch - rel``), ``head_iscr[175:0]`` and ``head_valid[7:0]`` (entry at
       ``sch``), ``oldest_iscr[175:0]`` and ``oldest_valid[7:0]`` (entry at
       ``rel``)
     - a valid bit is high only when the entry exists and its copy is current;
       it falls in the cycle after its pointer moves and returns within 16
       cycles
   * - schedule advance (sched to meta)
     - ``adv_valid``, ``adv_stream``, ``adv_count[5:0]``
     - with ``pick_valid``: ``sch`` moves by the delivered packets
   * - release (``bbmux_model`` to meta)
     - ``rel_valid``, ``rel_stream``
     - one cycle: ``rel`` moves by one. The model never releases a stream
       whose ``oldest_valid`` is low
   * - pick (framer and ``bbmux_sched``)
     - ``pick_start``; ``pick_valid``, ``pick_stream``, ``pick_words[11:0]``,
       ``pick_offset[6:0]``, ``pick_padding``, ``pick_rule[1:0]``
     - ``pick_start`` in cycle 0 (only in a cycle that starts at an
       ``out_clk``-aligned edge); snapshot at edge 1; ``pick_valid`` in cycle
       6, or 7 with fewer than eight lanes; the first header word is launched at
       edge 12, or 14. ``pick_offset`` is the stream's offset before the pick
   * - late (sched to regs)
     - ``late_valid``, ``late[7:0]``
     - with ``pick_valid``
   * - output words (framer to ``bbmux_out_port``)
     - ``out_phase``; ``word_valid``, ``word_sof``, ``word_data[15:0]``
     - ``out_phase`` is high in a cycle that ends at an aligned edge (where
       ``out_clk`` rises); the port registers the word at each aligned edge
   * - frame request (out port to framer)
     - ``req_pending``, ``req_take``
     - ``req_pending`` is set at an aligned edge that samples ``out_req`` high,
       and clears at the edge after ``req_take``, which the framer raises with
       ``pick_start``
   * - framer status
     - ``frame_start``, ``busy``
     - ``frame_start`` in the cycle the first word of a frame is presented;
       ``busy`` from ``pick_start`` until the last word is launched
   * - SPI handover (``bbmux_spi`` to ``bbmux_regs``)
     - ``req_toggle``, ``req_write``, ``req_addr[6:0]``, ``req_wdata[31:0]``;
       ``rsp_toggle``, ``rsp_rdata[31:0]``
     - each request flips ``req_toggle`` after its fields are stable; the core
       flips ``rsp_toggle`` after ``rsp_rdata`` is stable; both fields stay
       unchanged until the next flip
   * - BIST port (``bbmux_bist`` to buffer and meta)
     - ``bist_active``, ``bist_row``, ``bist_we``, ``bist_re``,
       ``bist_addr[9:0]``, ``bist_wbit``, ``bist_ebit``; ``bist_fail``
     - one operation a cycle on every macro of the row (metadata macros only
       below address 256, write on port A, read on port B); write data is
       ``bist_wbit`` in every bit; a read's word is compared with ``bist_ebit``
       in the buffer or meta, and a mismatch gives a one-cycle fail bit for that
       macro within 5 cycles

Floorplan
---------

The chip is one flat block inside its 64-pad ring. The east side holds the most
pads, so it sets the die height: 24 pads of 80 um and two 180 um corner cells
make 2,280 um, and the seal ring brings the die to about 2.4 mm. The core width
is set by a row of four 1024x64 macros (784.48 um each) with three 40 um
channels, which is 3,258 um. We add about 120 um at each end, at the west for
the clock entry and the input pad connections and at the east for the output
routing, so the core is about 3.5 mm wide. With the pad ring and the seal ring
the die is about 4.05 x 2.4 mm.

The bond pads are our own view (``flow/bondpad.py``), a 70 um square with a
7 um bridge of Metal3 to TopMetal2 toward its I/O cell, because the kit's rule
Pad.fR asks for 7 um of exit metal and the I/O cells bring only 3 um to their
edge. The port of each signal stands on the pad's Metal5, the highest signal
layer. Each pad is 77 um deep, so the pad ring lies 137 um inside the die
edge with 60 um to the seal ring, and the die of the frozen core is
4252 x 2558 um (runs R5 to R11).

The core height follows from the 52% starting utilization, counted as standard
cells and macros over the core area. The ten macros cover 2.30 mm2 (eight of
784.48 x 336.46 um and two of 702.83 x 136.97 um). With about 0.79 mm2 of
standard cells (an estimate, about 25 um2 a cell for 31,000 cells) the core
needs 3.09 / 0.52 = 5.95 mm2, which is about 1.7 mm at 3.5 mm wide. The final
height is taken from the scan-inserted netlist before the clock tree and
repair. The two macro rows take 673 um of it and leave a band of about 1.03 mm
between them.

The planned size of about 31,000 placed cells came from the trial placement
(30,744 cells), before the clock tree, hold repair, spares and the tie cells of
the SRAM pins. The size now planned is that of the final layout, about 36,100
placed cells, made up as follows (``scripts/cell_breakdown.tcl`` on the layout
of run R10, which the release run R11 repeated exactly). Fill, decap, pad-ring and bond-pad cells are not counted, and
the kit has no tap cells.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Reason
   * - synthesized logic (of 26,401 in the netlist)
     - 25,243
     - the function; repair removed about 1,050 buffers of synthesis
   * - timing buffers of placement
     - 4,964
     - timing-driven placement and setup repair, mostly on the reset, scan
       enable and SRAM write buses across the 3.5 mm band
   * - slew, load and fanout repair
     - 2,143
     - the Liberty fanout limit of 8 (about 3,160 buffers at least for the
       reset, scan enable, BIST and read-select nets) and the SRAM input slew
       limit of 0.38 ns at the fast corner
   * - hold and delay cells
     - 1,302
     - SRAM input hold (about 1 ns at the slow corner), output port padding,
       six delay cells on ``scan_en`` for ``capture``, and ends under the
       0.1 ns margin only
   * - clock tree
     - 1,564
     - five trees at a fanout of 8, the trunk and the output port leaves
   * - tie cells
     - 292
     - one for up to eight constant SRAM pins of one macro
   * - spare cells
     - 567
     - 81 groups for a reach of 150 um
   * - lockup latches and rebuilt logic
     - 33
     - scan chains that change clock branch, and setup repair

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Orientation
   * - north edge of the core
     - packet macros of streams 0 to 3, flush with the core edge
     - R0, pins facing south
   * - south edge of the core
     - packet macros of streams 4 to 7, flush with the core edge
     - MX, pins facing north
   * - middle of the band
     - the two metadata macros back to back
     - upper MX with pins facing north, lower R0 with pins facing south
   * - along each row's pin edge
     - read capture registers and combine stages
     -
   * - band around the metadata macros
     - receiver models, lanes and pick, with the SPI slave and register file
       below the north channel
     -
   * - west margin and west end of the band
     - clock entry from the southwest pad, input port, FIFO, adapter
     -
   * - east end of the band and east margin
     - frame builder and output port, beside the east pads
     -

Macros keep at least 40 um apart. The channel of the north row that lies under
the SPI and test pads lets those signals reach the band. The macros block
Metal1 to Metal4, so signals cross them on Metal5 only. Signals route on Metal1
to Metal5, and TopMetal1 and TopMetal2 carry only the power grid.

Each macro's read data is captured by a register close to its pins (see
"Timing budgets"). The captured words travel east on two 64-bit buses, one for
each row, built as an AND-OR chain with a register every two macros, and the
two buses meet in the frame builder. We never route the eight read outputs as
512 free wires across the core.

The pad order is fixed by the board and must not change.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order (west to east, or north to south)
     - Count
   * - west
     - core VDD, core VSS, ``in_stream[2:0]``, ``in_sop``, ``in_valid``,
       ``in_clk``, ``in_data[7:0]``, I/O VDD, I/O VSS
     - 18
   * - east
     - I/O VDD, I/O VSS, ``out_req``, ``out_sof``, ``out_valid``,
       ``out_data[15:8]``, ``out_clk``, ``out_data[7:0]``, I/O VDD, I/O VSS
     - 24
   * - north
     - core VDD, core VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, I/O VDD, I/O VSS, ``test_mode``, ``scan_en``, core VDD,
       core VSS
     - 12
   * - south
     - ``clk`` (southwest corner), ``rst_n``, core VDD, core VSS, I/O VDD,
       I/O VSS, core VDD, core VSS, core VDD, core VSS
     - 10

Clock plan
----------

``clk`` enters at the southwest pad, far from most of the macros. Its tree
starts with a trunk to the middle of the band and branches from there to the
core, the ten macros and the output port. Insertion delay is at most 3.5 ns,
measured from the pad, and skew is at most 0.6 ns over every sink, macro clock
pins included. Both limits come from the output port, where the forwarded clock
and its data leave from the same tree. On the release layout (run R23) the
tree measured 3.440 ns and 0.531 ns at the slow corner, on sign-off's
parasitics with the 5% derates. The macro clock pins may be scheduled up
to 0.3 ns ahead of the register tree, inside the 0.6 ns, because the macros'
input hold is about 1 ns at the slow corner (an estimate from the SRAM model).
The rest of that hold is fixed with buffers next to the macro pins.

``out_clk`` is the output of a toggle register on ``clk``. The toggle register
and the 18 output registers (``out_data``, ``out_sof``, ``out_valid``) sit
beside the east pads under one parent buffer, which drives three leaves at a
fanout of 8 for the 19 clock pins. The leaf-to-leaf skew is counted in the
output budget.

``in_clk`` drives a small tree for the capture registers at the west pads and
the write side of the FIFO, about 700 sinks. The capture registers hang on
the first level of that tree. At a fanout of 8 the deepest leaves arrive about
1.2 ns after the pad (an estimate), later than input data that may change
1.0 ns after ``in_clk`` at the pin, which would leave no hold margin at the
slow corner. ``spi_sclk`` drives the SPI shift logic only.

While ``test_mode`` is high, ``bbmux_clock_mux`` replaces ``in_clk`` and
``spi_sclk`` with ``clk``, and while ``scan_en`` is high every
``bbmux_clock_gate`` passes the clock.

Power plan
----------

A core ring and a mesh on TopMetal1 and TopMetal2 are fed from the six core VDD
and six core VSS pads at their pinout sites. Metal5 straps run over each macro
and connect to its Metal4 supply pins. Where two TopMetal2 lines run side by
side for more than 50 um and one is wider than 5 um, they keep 5 um apart (the
kit's rule TM2.bR), in the ring and straps too. Decap fills every free site it
fits, and filler the rest.

The static IR-drop limit is 2% per rail at 1.25 times the full-load power,
which is all eight streams filling at a 600 Mbps aggregate while frames leave
back to back. Drop scales with power, so we check 1.6% at the workload's own
power, with the sustained workload's activity at the slow corner.

BIST would draw about 80 mW of SRAM power with all ten macros at once, against
about 2 mW in the workload (both estimates from the SRAM model). It therefore
runs one macro row at a time, about half of that power, and the IR report also
gives the drop with BIST activity.

Test
----

The chip has three operating modes. In ``func`` the chip runs normally, in
``bist`` the memory BIST runs on the functional clocks (see "Memory BIST"),
and in ``shift`` the scan chains shift with ``test_mode`` and ``scan_en``
high.

Every register is a scan register. Four chains of equal length run from
``in_data[i]`` to ``out_data[i]`` (``i`` = 0 to 3) and shift at 25 MHz on
``clk``. A ``bbmux_scan_out`` mux in front of each of those four output pads
selects the chain while ``test_mode`` and ``scan_en`` are high. Chains are
ordered by clock branch, with a lockup latch where a chain changes branch, and
no chain ends on the first stage of a synchronizer. Scan is stitched by
location after the first global placement. While ``test_mode`` is high every
asynchronous reset comes from the ``rst_n`` pad, which is held high during
shift.

The capture cycle runs with ``test_mode`` high and ``scan_en`` low. All domains
are then on ``clk``, so the FIFO and SPI crossings become same-edge paths that
the asynchronous exceptions of ``func`` hide. They are timed in a fourth timing
mode, ``capture``, at 25 MHz without those exceptions.

A pattern runs as follows. ``test_mode`` is high and static for the whole
test, ``in_clk`` and ``spi_sclk`` are held static, and ``clk`` runs with a 50%
duty cycle and a period of at least 40 ns in every cycle, between the last
shift and the capture edge too. ``scan_en`` is high for the shift cycles and
low for the capture cycle. To initialize the chip before the first pattern,
``rst_n`` is held low for at least 40 ns with ``clk`` stopped and released at
least 40 ns before the first shift edge. It then stays high until the last
pattern has been unloaded, so no reset acts during shift or capture and the
``capture`` mode takes ``rst_n`` as a constant.

The tester changes every input other than ``clk``, ``rst_n`` and
``test_mode``, ``scan_en`` included, from 0 to 10 ns after a rising ``clk``
edge at its pin, and strobes every output 10 ns before the next one. The
``capture`` mode times exactly that window, so the fall of ``scan_en`` ahead of
the capture edge and its rise after it are timed like any other input.
``spi_miso`` is high-impedance while ``spi_cs_n`` is high, and the tester masks
it then. Two inputs arrive early against the ``clk`` tree, which reaches the
registers about 1.2 ns (fast corner) to 2.6 ns (slow corner) after the pad.
``scan_en`` therefore passes a few delay cells right behind its pad, ahead of
its buffer tree, and ``out_req``, which goes straight to its capture register,
gets hold buffers from the layout's hold repair.

.. list-table::
   :header-rows: 1

   * - Timing mode
     - ``clk``
     - ``in_clk``, ``spi_sclk``
     - Domain crossings
   * - ``func``
     - 9.708 ns
     - own pins, 10 ns and 50 ns
     - asynchronous
   * - ``bist``
     - 9.708 ns
     - own pins, 10 ns and 50 ns
     - asynchronous
   * - ``shift``
     - 40 ns
     - replaced by ``clk``
     - timed as scan paths
   * - ``capture``
     - 40 ns
     - replaced by ``clk``
     - timed as same-edge paths

Spare-cell groups (NAND2, NOR2, inverter, MUX2, scan flip-flop and tie cells,
about 116 um2) are placed so that every placeable point lies within 150 um of
a group. They start on a staggered grid of 280 x 230 um, and each group moves
to the centre of the smallest circle around the row points nearest to it.
Groups are then added where a point stays beyond 146 um and dropped where
their neighbours cover for them, and the cells are fixed in their rows so that
legalization leaves them in place. An open-area estimate gives about 66
groups (1% of the cell area), but the core's edges and the ends of the SRAM
channels and strips need more, so the chip holds about 80 groups, 1.3% of the
cell area. Points inside a macro are not counted, because no cell can be
placed there and an ECO never needs a spare there.

Timing budgets
--------------

Every budget is at the slow corner with 5% OCV, 0.3 ns setup uncertainty and
0.05 ns hold uncertainty, and hold is also checked at the fast corner. The
kit's slow and fast SRAM models are its typical data scaled by a nearly constant
factor (about 1.67 at the slow corner), so every figure below that rests on an
SRAM pin is an estimate.

The SRAM read path binds. Clock to ``A_DOUT`` is 7.35 ns (estimate) of the
9.708 ns period, which leaves about 2 ns after the 0.3 ns uncertainty for OCV,
wire and the capture register's setup. ``A_DOUT`` also allows only 0.064 pF of
load. Each macro's read data is therefore captured by a register within about
100 um of its pins, with no logic in between.

At the output port, data and ``out_clk`` leave from the same core edge through
identical pads, and the modulator captures each word on the next ``out_clk``
rise. The budget is the ``out_clk`` period less the 8.5 ns output delay, about
10.9 ns. The data path is padded so that data changes at least 1.0 ns after
``out_clk`` at the pins at every corner (a minimum output delay of -1.0 ns),
and setup keeps about 9.9 ns.

At the input port, data may change from 1.0 ns to 4.0 ns after ``in_clk`` at
its pin. Setup has the rest of the 10 ns period. For hold, the data's earliest
change plus about 0.13 ns of pad must come after the clock reaches the capture
registers, which is why they sit on the first level of the ``in_clk`` tree.

``out_req`` arrives up to 8.0 ns after the ``out_clk`` rise at the pin, and that
rise is itself about 4 to 5 ns after its core edge (an estimate), so
``out_req`` can arrive later than the next core edge. It is sampled only on the
core edge where ``out_clk`` next rises, and it is constrained as a multicycle
path of 2 for setup and 1 for hold on ``clk``. The exception holds because the
capture register's enable is high only in cycles that end at an ``out_clk``
rise, and the testbench asserts that enable.

The SPI master changes ``spi_mosi`` and ``spi_cs_n`` on the falling edge of
``spi_sclk``, and they arrive up to 20 ns later. The slave samples them on the
rising edge, so at 20 MHz about 5 ns remain for the pad and setup, helped by
the ``spi_sclk`` pad and tree delay. The 16 mA pad alone takes about 4.3 ns
into 10 pF (an estimate from the pad model), so ``spi_miso`` is launched on the
rising edge, a full period before the master samples it, and has 30 ns for the
clock path, the register and the pad against the 20 ns output delay.

Speed grade BBMUX-120
---------------------

BBMUX-120 is the same chip at a 120 MHz core clock (8.333 ns), with ``out_clk``
at 60 MHz (16.666 ns), so the output port carries 960 Mbit/s and back-to-back
frames leave every 60.6 us instead of 70.6 us. It implements revision A1's
function (``ID`` reads 0xBB3D0002, ``CTRL`` resets to 0x1) on BBMUX's die, pad
ring, pinout and floorplan, as a full-mask layout of its own. Every board budget
in nanoseconds is BBMUX's: the input port, the output port and ``out_req``
against ``out_clk``, SPI, the 10 pF loads, and scan shift and capture at
25 MHz. The grade was first planned at 125 MHz and set to 120 MHz by the
review of that plan against its budgets (the BBMUX design review, cases G1 to
G5, with the later review of this plan, cases H1 to H6).

The grade is built from the same tree with the define ``BBMUX_GRADE=120`` beside
``BBMUX_REVISION=1``, the constraints ``constraints/bbmux120_func.sdc`` and
``constraints/bbmux120_bist.sdc``, and ``BBMUX_GRADE=120`` for the layout
settings (``make gds-120``, ``make signoff-120``). Without the define the RTL
and its netlist are A0's or A1's exactly. Every cycle seen at the ports and
registers is the same as in A1: the first header byte within 12 core cycles of
a frame request, the release engine's visits, the ISCR tick of four core
cycles and the SPI timing in core cycles.

Study at 8.333 ns
~~~~~~~~~~~~~~~~~

Two timings of revision A1 at 8.333 ns, both at the slow corner in ``func``,
found what binds (``scripts/path_groups.tcl``, failing ends grouped by register
bank). R15's routed layout, built for 9.708 ns and timed at 8.333 ns with our
own extraction, fails at 545 ends in 11 groups. A1's RTL synthesized for
8.333 ns and taken through placement and the clock tree, where repair works
to the grade's period, fails only at the 512 capture registers of the packet
SRAMs.

.. list-table::
   :header-rows: 1

   * - Path group
     - R15 layout at 8.333 ns
     - A1 synthesized for 8.333 ns, after the clock tree
     - Cause
   * - ``out_req`` to ``req_pending``
     - 1 end, -1.821 ns
     - passes
     - four hold delay cells that scan capture needs sit on the functional path
   * - packet SRAM read to ``cap_q``
     - 512 ends, -0.464 ns
     - 512 ends, -0.379 ns
     - clock to ``A_DOUT`` (7.69 ns with the 5% derate), the clearing gate in front of the register, and no planned skew
   * - scheduler ``snap_due`` (due time, 22-bit add)
     - 16 ends, -0.485 ns
     - passes
     - sized for 9.708 ns; the adder is rebuilt by synthesis and repair
   * - metadata SRAM read (``frd_iscr``, ``frd_dnp``, ``bist_fail``)
     - 10 ends, -0.376 ns
     - passes
     - sized for 9.708 ns
   * - lanes, pick, adapter, metadata (5 groups)
     - 7 ends, -0.123 ns at worst
     - pass
     - sized for 9.708 ns

So the scheduler's eight-way pick and the lanes need no new pipeline stage.
Synthesis aims 1.3 ns inside the period as for BBMUX, and repair after
placement, after the tree and after global routing closes these groups at
8.333 ns.

SRAM read
~~~~~~~~~

Clock to ``A_DOUT`` of the 1024x64 macro is 7.27 to 7.58 ns at the slow corner
(the kit's scaled model, an estimate), 7.63 to 7.96 ns with the 5% derate,
against 8.03 ns after the 0.3 ns uncertainty. The capture register's setup
(about 0.32 ns for ``sg13g2_sdfrbpq_1``) leaves nothing without planned skew.
The grade therefore changes three things.

- The capture register ``cap_q`` loads ``A_DOUT`` directly, behind its clock
  gate, which now opens on reads only. The clearing moves one stage on:
  ``cap_word`` is ``cap_q`` while ``cap_valid_q`` is high and zero otherwise,
  where the pair stage has a whole cycle. ``cap_word`` holds the same value in
  every cycle as BBMUX's clearing register, so the OR chain and the BIST
  compare see no change.
- The capture registers sit in a region within 90 um of their macro's read
  pins, as in BBMUX.
- The SRAM's clock pin hangs on the net that clocks its capture registers'
  clock gate. The pin and the registers share the tree down to that net, so
  on-chip variation counts only below it, and the registers come the gate's
  delay and the gated tree's levels after the pin. That lead is the planned
  skew of the read.

The lead is set in two steps, both measured on late arrivals at the pin and
at the first capture register. The clock tree stage puts buffers in front of
the pin until the lead is at most 0.4 ns on estimated wires. As in BBMUX, any
SRAM pin that then leads the mean of the ``clk`` registers by more than a
bound (0.15 ns in the grade, 0.25 ns in BBMUX) gets buffers too, which keeps
the SRAM pins from setting the skew. On routed wires the lead comes out 0.1 to
0.2 ns smaller than estimated (0.07 to 0.23 ns in run R17), and the SRAM pins
are by then the earliest sinks, about 0.49 ns below the latest. The
ECO round therefore delays the capture registers instead: one or two buffers
(about 0.1 ns each) go behind each capture clock gate, as many as bring the
lead to 0.3 ns and keep the registers below the latest ``clk`` sink. It would
first take buffers away in front of a pin, nearest the pin first, where the
pin stays within 0.5 ns of the latest sink, which on this layout none does.
Setup takes the capture clock early and the SRAM clock late, and about 0.8 ns
of each side's clock is its own, so the read's slack is about 0.12 ns less
than its lead here. In R25 the leads are 0.30 to 0.42 ns on sign-off's
parasitics and the read keeps +0.187 to +0.312 ns of setup (macro 0 is the
lowest), reported per macro by ``scripts/grade_paths.tcl``.

The read stays single-cycle in every mode. BIST's last March element reads the
macros of a row on every cycle through the same capture registers, and
``bist`` is timed at the grade's 8.333 ns like ``func``, with no multicycle
exception on the read.

An early SRAM clock takes its lead off the macro's input paths. ``A_WEN`` and
``A_MEN`` need about +0.3 to +0.85 ns of setup and ``A_REN`` up to +0.46 ns at
the slow corner, while ``A_ADDR``, ``A_DIN`` and ``A_BM`` need less than
nothing. The control registers sit beside the macro and keep several
nanoseconds of setup, and the early clock helps the macros' input hold, which
is about 1 ns at the slow corner. ``scripts/grade_paths.tcl`` reports the read
and the macro inputs by pin kind, each mode and corner, on sign-off's
parasitics.

The metadata SRAMs (256x32) keep their leaf clock. Their pins may lead the
mean of the ``clk`` registers by up to 0.15 ns in the grade (0.25 ns in BBMUX),
so that they do not set the skew.

Clock plan
~~~~~~~~~~

Insertion delay stays within 3.5 ns from the pad and skew within 0.6 ns over
every sink, measured as in BBMUX on sign-off's parasitics with the 5% derates.
The planned skew of the SRAM read counts in that figure. The packet SRAM clock
pins are the earliest sinks and, after the ECO round, their capture registers
the latest, so the read's lead and the rest of the tree share the 0.6 ns. The
ECO round keeps the registers below the latest other sink and each SRAM pin
within 0.5 ns of it, leaving about 0.1 ns for the difference between our
extraction and sign-off's. In R25 the tree measured 3.330 ns of insertion and
0.513 ns of skew at the slow corner.

Output port and ``out_req``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a 16.666 ns ``out_clk`` and the 8.5 ns output delay, each word must
change between 1.0 ns after ``out_clk`` at the pins at the fast corner (hold)
and 7.87 ns after it at the slow corner (setup, after the 0.3 ns
uncertainty). The 19 output paths are matched as in BBMUX: the toggle register
and the output registers share one parent buffer beside the east pads, and
delay cells in front of each data pad set the hold side. In R17 the words keep
+1.133 ns of setup at the slow corner and +0.139 ns of hold at the fast one.

``out_req`` arrives up to 8.0 ns after ``out_clk`` at the pin, and ``out_clk``
itself leaves about 5 ns after its core edge, so the request has about 1.4 ns
before the capture edge two core cycles on (+1.368 ns in R17). In BBMUX scan capture also times
this path against ``clk`` with no hold margin, and its hold delay cells
(about 2.7 ns) sat on the functional path. In the grade capture takes
``out_req`` through a register of its own, ``req_test_q``, which loads the pin
only while ``test_mode`` is high, and ``req_pending`` reads that register in
test mode and the pin otherwise. The hold delay then sits on
``req_test_q``'s input alone. In test mode a request reaches ``req_pending``
one cycle later, which only scan patterns see.

ISCR tick and software
~~~~~~~~~~~~~~~~~~~~~~

The ISCR advances once every four core cycles in both grades, so its tick
follows the core clock.

.. list-table::
   :header-rows: 1

   * - Quantity
     - BBMUX (103 MHz)
     - BBMUX-120 (120 MHz)
   * - ISCR tick
     - 38.835 ns (25.75 MHz)
     - 33.333 ns (30 MHz)
   * - ISCR wrap, 2^22 ticks
     - 162.9 ms
     - 139.8 ms
   * - Signed comparison window, 2^21 ticks
     - 81.4 ms
     - 69.9 ms
   * - Frame time ``F``, 1,819 ticks
     - 70.6 us
     - 60.6 us
   * - ``DELAY`` for a 30 ms receiver delay
     - 772,500 ticks
     - 900,000 ticks

``DELAY`` plus the longest wait in the chip must stay below 2^21 ticks in
both grades, which is 69.9 ms of receiver delay at 120 MHz. Both grades read
the same ``ID``, so software learns the grade from the board and converts
``DELAY`` with that board's tick.

Floorplan
~~~~~~~~~

The grade keeps BBMUX's floorplan: outline, pad ring, macro places, the
capture regions along each packet macro's read pins and the metadata and port
regions. The study shows no path that the floorplan sets at 8.333 ns apart
from the SRAM read, which the capture regions and the clock plan serve, and the
lanes' fan-in to the pick closes where the scheduler sits today, in the west
half of the logic band beside the metadata macros. The east fifth of the band
stays without logic, as in BBMUX.
