BBMUX interface
===============

BBMUX has three ports and a few control pins. Transport packets enter on
the 8-bit input port with its own clock ``in_clk``, frames leave on the 16-bit
output port with the forwarded clock ``out_clk``, and the registers are reached
over SPI. Every signal has its own pad. This document gives what is seen at
the pins and in the registers, and the specification gives the function
behind them.

Pins
----

Budgets are measured at the pins against the named clock at its own pin.
Setup is checked at the slow corner and hold at the slow and fast corners. Every output drives a 10 pF board load, and every
input is driven as by a strong buffer (``sg13g2_buf_8``). In the netlist every
pin is the pad terminal and is declared ``inout``, and the direction below is
the pad's function.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Pad cell
     - Clock
     - Timing budget
     - Use
   * - ``clk``
     - input
     - ``sg13g2_IOPadIn``
     -
     - 103 MHz (9.708 ns), 120 MHz (8.333 ns) in BBMUX-120, 25 MHz in scan shift and capture
     - core clock
   * - ``rst_n``
     - input
     - ``sg13g2_IOPadIn``
     - none
     - asynchronous, minimum length in the specification
     - chip reset, active low
   * - ``test_mode``
     - input
     - ``sg13g2_IOPadIn``
     - none
     - static
     - test mode, low in normal use
   * - ``scan_en``
     - input
     - ``sg13g2_IOPadIn``
     - ``clk``
     - 0 to 10 ns in scan shift, otherwise static
     - scan enable, low in normal use
   * - ``in_clk``
     - input
     - ``sg13g2_IOPadIn``
     -
     - up to 100 MHz (10 ns), asynchronous to ``clk``
     - input port clock
   * - ``in_data[7:0]``
     - input
     - ``sg13g2_IOPadIn``
     - ``in_clk``
     - input delay 1.0 to 4.0 ns. ``in_data[3:0]`` are the scan inputs in
       shift (0 to 10 ns on ``clk``)
     - packet byte
   * - ``in_sop``, ``in_valid``, ``in_stream[2:0]``
     - input
     - ``sg13g2_IOPadIn``
     - ``in_clk``
     - input delay 1.0 to 4.0 ns
     - first byte of a packet, byte valid, stream number
   * - ``out_req``
     - input
     - ``sg13g2_IOPadIn``
     - ``out_clk``
     - input delay 0 to 8.0 ns, sampled at the next ``out_clk`` rise
     - frame request
   * - ``out_clk``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``clk`` / 2
     - 51.5 MHz (19.416 ns), 60 MHz (16.666 ns) in BBMUX-120
     - forwarded clock
   * - ``out_data[15:0]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk``
     - output delay 8.5 ns, and no change before 1.0 ns after the ``out_clk``
       rise. ``out_data[3:0]`` are the scan outputs in shift
     - frame word
   * - ``out_sof``, ``out_valid``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``out_clk``
     - as ``out_data``
     - first word of a frame, word valid
   * - ``spi_sclk``
     - input
     - ``sg13g2_IOPadIn``
     -
     - up to 20 MHz (50 ns), asynchronous to ``clk``
     - SPI clock
   * - ``spi_cs_n``, ``spi_mosi``
     - input
     - ``sg13g2_IOPadIn``
     - ``spi_sclk``
     - input delay 0 to 20 ns after the falling edge, sampled on the rising
       edge
     - SPI select and data in
   * - ``spi_miso``
     - output
     - ``sg13g2_IOPadTriOut16mA``
     - ``spi_sclk``
     - output delay 20 ns, launched on the rising edge one period before the
       master samples it
     - SPI data out, released while ``spi_cs_n`` is high

The other 22 pads are supplies: six core VDD (``sg13g2_IOPadVdd``), six core
VSS (``sg13g2_IOPadVss``), five I/O VDD (``sg13g2_IOPadIOVdd``) and five I/O
VSS (``sg13g2_IOPadIOVss``). The pad order is in the specification, section
"Floorplan".

SPI transfers
-------------

A transfer starts with ``spi_cs_n`` falling, at least half an ``spi_sclk``
period before the first rising edge. Both sides sample on rising edges, and the
master changes ``spi_mosi`` on falling edges (mode 0, most significant bit
first). The first bit is 1 for a read and 0 for a write, and the next seven
are the register address. A write then carries 32 data bits and takes 40
edges. A read has eight turnaround bits and then the slave returns 32 data bits
on ``spi_miso``, 48 edges in all. The master ignores ``spi_miso`` before the
first data bit, and the slave ignores ``spi_mosi`` after the address of a read.

As an example, we write 0x00000303 to STREAM_CTRL (address 0x02), which enables
streams 0 and 1 with null-packet deletion.

.. list-table::
   :header-rows: 1

   * - Rising edges
     - ``spi_mosi``
     - Meaning
   * - 1
     - 0
     - write
   * - 2 to 8
     - 0000010
     - address 0x02
   * - 9 to 16
     - 00000000
     - data bits 31:24
   * - 17 to 24
     - 00000000
     - data bits 23:16
   * - 25 to 32
     - 00000011
     - data bits 15:8
   * - 33 to 40
     - 00000011
     - data bits 7:0

Edge 40 loads the write into a holding register, and ``spi_cs_n`` may rise
half a period later. A transfer that ends before edge 40 writes nothing. The
core takes the write within about 30 ns, well before the next transfer can
deliver another.

A read of ID (address 0x00) returns 0xBB3D0001 in revision A0 and 0xBB3D0002
in A1 (see "Revisions" below). The slave launches each data
bit on the rising edge before the one at which the master samples it, so data
bit 31 appears after edge 16 and is sampled at edge 17.

.. list-table::
   :header-rows: 1

   * - Rising edges
     - ``spi_mosi``
     - ``spi_miso`` sampled
     - Meaning
   * - 1
     - 1
     -
     - read
   * - 2 to 8
     - 0000000
     -
     - address 0x00
   * - 9 to 16
     - ignored
     -
     - turnaround, the core reads the register
   * - 17 to 24
     - ignored
     - 10111011
     - data bits 31:24 (0xBB)
   * - 25 to 32
     - ignored
     - 00111101
     - data bits 23:16 (0x3D)
   * - 33 to 40
     - ignored
     - 00000000
     - data bits 15:8
   * - 41 to 48
     - ignored
     - 00000001
     - data bits 7:0

After a chip reset the slave arms only once the core has seen ``spi_cs_n``
high, so the master keeps ``spi_cs_n`` high for at least 40 ns after ``rst_n``
rises. A transfer already under way when the reset ends is ignored to its end.

Output frames
-------------

The modulator raises ``out_req`` after an ``out_clk`` rise, and the chip samples
it at the next rise. A request registered at rise ``k`` on an idle port gets
its first header word launched at rise ``k + 6`` (``k + 7`` with fewer than
eight lanes), and the modulator captures that word at rise ``k + 7``. A request
registered while a frame is being sent gets its frame back to back, on the rise
after the current frame's last word, or at rise ``k + 6`` (``k + 7``) when that
is later. The frame's 3,637 words
follow at one word a rise, with ``out_valid`` high throughout and ``out_sof``
with the first word only. Between frames ``out_valid``, ``out_sof`` and
``out_data`` are low.

For example, with eight lanes and ``out_req`` held high from before rise 100:

.. list-table::
   :header-rows: 1

   * - ``out_clk`` rise
     - Event
   * - 100
     - ``out_req`` sampled high, a request is registered and its pick starts
   * - 101
     - ``out_req`` sampled high again, a second request is registered and waits
   * - 106
     - word 0 (header word 0) launched with ``out_sof`` and ``out_valid`` high
   * - 107
     - the modulator captures word 0
   * - 3,742
     - word 3,636 launched, the last of the frame
   * - 3,743
     - word 0 of the second frame launched, 3,637 rises after the first

A modulator that drives ``out_req`` high for one period gets one frame. While
a request waits, further samples of ``out_req`` are not registered, so held
high it gets frames back to back.

Registers
---------

Registers are 32 bits wide at 7-bit addresses. Unlisted addresses read as zero
and ignore writes, and so do the read-only bits of every register. Per-stream
fields sit at bits ``W s`` upwards in the tables below where a register holds
one field a stream.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0xBB3D0001 (A0), 0xBB3D0002 (A1)
     - design identifier and revision
   * - 0x01
     - CTRL
     - 0 IN_RESET, 1 CCM, 3:2 RO
     - RW
     - 0x3 in A0 (IN_RESET = 1, CCM = 1, RO = 0), 0x1 in A1 (CCM = 0)
     - input-port reset, MATYPE-1 CCM/ACM bit, roll-off field
   * - 0x02
     - STREAM_CTRL
     - 7:0 ENABLE, 15:8 NPD_EN
     - RW
     - 0
     - stream enable, null-packet deletion enable
   * - 0x03
     - STATUS
     - 0 BIST_REFUSED, 1 NO_FEASIBLE, 2 IN_ERROR, 15:8 DROP[s], 23:16 LATE[s]
     - W1C
     - 0
     - sticky events; writing 1 clears a bit
   * - 0x04
     - BIST
     - 0 START (write), 8 BUSY, 9 DONE, 10 PASS, 25:16 FAIL[9:0]
     - W / RO
     - 0
     - BIST start and result
   * - 0x05
     - FRAME_COUNT
     - 31:0
     - RO
     - 0
     - frames started, wrapping
   * - 0x06
     - PICK_COUNT
     - 15:0 NO_FEASIBLE, 31:16 PADDING
     - RO
     - 0
     - frames picked by rule 4 and by rule 3, saturating
   * - 0x07
     - ISCR
     - 21:0
     - RW
     - 0
     - current ISCR; a write loads the counter, which then counts on from
       the written value (used to align the time base with the system)
   * - 0x08 + s
     - STREAM_CFG[s]
     - 21:0 DELAY, 28:22 BOUND
     - RW
     - 0
     - receiver delay in ISCR ticks, receiver bound in packets
   * - 0x10 + s
     - STREAM_STAT[s]
     - 15:0 DROP_COUNT, 31:16 LATE_COUNT
     - RO
     - 0
     - saturating counters
   * - 0x18 + s
     - STREAM_LEVEL[s]
     - 6:0 packets in chip, 14:8 model occupancy, 21:16 data ring slots,
       31:24 DNP counter
     - RO
     - 0
     - live levels
   * - 0x20
     - LAST_PICK
     - 2:0 stream, 3 padding, 5:4 rule (0 to 3 for rules 1 to 4), 17:6 data
       words
     - RO
     - 0
     - the latest pick

The register clarifications below are binding too. A write of 0 to a W1C bit
leaves it unchanged, and so does a write of 0 to ``BIST.START``, which reads
as 0. ``BIST.BUSY`` is 1 from an accepted start until the run ends, and
``DONE``, ``PASS`` and ``FAIL`` hold the result of the last run until the next
accepted start. ``PASS`` is 1 when a run ended with ``FAIL`` all zero. Only
the chip reset returns the registers to their reset values. The BIST flush
empties the rings, so ``STREAM_LEVEL`` reads zero after a run, while the
counters and ``STATUS`` keep their values. ``ISCR`` runs from the chip reset
and through BIST. All bits of one register read are taken in the same core
cycle.

Revisions
---------

Revision A1 is a metal-only change of A0: the cells and their places are A0's,
and the masks of Metal1 to Metal3, Via1 and Via2 are new. Software tells the
two apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - ``CTRL`` after reset
     - MATYPE-1 of a frame before the first ``CTRL`` write
     - Release
   * - A0
     - 0xBB3D0001
     - 0x3 (CCM = 1)
     - 0xDC (CCM)
     - 1.0 to 1.2
   * - A1
     - 0xBB3D0002
     - 0x1 (CCM = 0)
     - 0xCC (ACM/VCM)
     - 1.3
   * - BBMUX-120 (A1's function)
     - 0xBB3D0002
     - 0x1 (CCM = 0)
     - 0xCC (ACM/VCM)
     - 2.0

BBMUX-120 reads A1's ``ID``, so software learns the grade from the board. Its
ISCR tick, and with it the unit of ``DELAY``, is 33.333 ns (four cycles of
the 120 MHz core clock) against 38.835 ns in BBMUX. Every register, reset
value and cycle seen at the ports is A1's, except that in scan capture
``out_req`` reaches ``req_pending`` one capture later (the specification,
"Speed grade BBMUX-120").

Colliding requests
------------------

Where two requests meet on one register, memory or port, the outcome is fixed
as below, or the order is free and either outcome is correct.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - SPI write of 1 to a ``STATUS`` bit in the cycle a datapath event sets it
     - the event wins and the bit stays set
   * - ``out_req`` sampled high while a frame is being sent
     - the request is registered and waits, and its frame follows the current
       one back to back, or its first word is launched at rise ``k + 6``
       (``k + 7`` with fewer than eight lanes) when that is later
   * - ``out_req`` sampled high while a request already waits
     - not registered. The next request can be registered once the waiting
       one is taken by its pick
   * - two requests in a row (``out_req`` high for two samples)
     - the first starts a pick, the second waits for the next frame
   * - a packet write and a frame builder read of the same packet macro in one
       cycle
     - the read goes first and the write waits one cycle in the adapter
   * - ``BIST.START`` while ``CTRL.IN_RESET`` is 0, or while a frame is sent or
       waiting
     - refused, ``STATUS.BIST_REFUSED`` is set and nothing else changes
   * - ``BIST.START`` while BIST runs
     - refused, ``STATUS.BIST_REFUSED`` is set and the run goes on
   * - ``BIST.START`` taking effect one cycle before the aligned edge that
       registers ``out_req``
     - the run starts, the request waits through it, and its frame follows the
       run. A start that takes effect at that edge is refused, because a frame
       is then waiting
   * - SPI write of ``CTRL.IN_RESET`` = 1 during a packet
     - the partial packet is discarded without a count or a status bit of its
       own, and packets already stored are kept. A DNP count, ``DROP_COUNT``
       or ``STATUS.DROP[s]`` that its first word already caused stays, as for
       a packet cut by ``in_sop``
   * - packet bytes while the input-port reset is asserted
     - ignored. After the release, bytes count from the next ``in_sop``
   * - register read in the cycle its counter or level changes
     - the value before or after the change, either is correct
   * - ``STREAM_CFG`` written while a pick is in flight
     - the pick's snapshot holds the old or the new value, either is correct,
       and the new value takes effect at the next snapshot at the latest
   * - ``CTRL`` written while a pick is in flight
     - the frame's MATYPE-1 (``CCM`` and ``RO``) holds the old or the new
       value, either is correct
   * - ``out_req`` while BIST runs
     - ignored, and the modulator must request again after the run
