BBMUX integration notes
=======================

BBMUX is a complete chip with its own 64-pad ring. It sits between the
stream sources and the modulator of a satellite uplink, takes stream-tagged
transport packets on an 8-bit port and sends normal BBFRAMEs on a 16-bit port.
The pins, their budgets and the register map are in the BBMUX interface
document, and the function in the BBMUX specification. These notes say what
the board and the system must provide and how we bring the chip up.

Board
-----

The board provides three clocks and takes one back:

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Rate
   * - ``clk``
     - oscillator beside the southwest corner pad
     - 103 MHz, running whenever the chip is in use
   * - ``in_clk``
     - the stream source, forwarded with its data
     - up to 100 MHz, asynchronous, may stop
   * - ``spi_sclk``
     - the host's SPI master
     - up to 20 MHz, asynchronous, mode 0
   * - ``out_clk``
     - the chip, to the modulator
     - 51.5 MHz, ``clk`` divided by 2

All six core VDD and six core VSS pads must be connected, because the power
grid is fed from every one of them. Every output is specified into 10 pF.
``test_mode`` and ``scan_en`` are tied low in normal use and driven only by the
tester. ``spi_miso`` floats while ``spi_cs_n`` is high.

Reset
-----

``rst_n`` is asserted low with ``clk`` running, for at least four cycles of the
slower of ``clk`` and ``in_clk`` (the specification, "Clocks and resets", gives
the case of a stopped ``in_clk``). The master must hold ``spi_cs_n`` high
through the reset and for at least 40 ns after ``rst_n`` rises, because the
SPI slave arms only once the core has seen ``spi_cs_n`` high. A transfer that
is under way when the reset ends is ignored.

After the reset ``CTRL.IN_RESET`` is 1, so the input port ignores traffic, and
no stream is enabled. The modulator may request frames at once and then gets
padding-only frames.

Bring-up
--------

We bring up traffic in this order:

1. Read ``ID`` and check for 0xBB3D0001, which proves the SPI link.
2. Run BIST if wanted (see below), while ``CTRL.IN_RESET`` is still 1.
3. Write ``STREAM_CFG[s]`` with the receiver delay and bound of every stream
   that will be enabled.
4. Write ``STREAM_CTRL`` with the enable and null-packet deletion bits.
5. Write ``CTRL`` with ``IN_RESET`` = 0 and the wanted ``CCM`` and ``RO``
   bits. The first packet is taken from the next ``in_sop``.

For example, a 2 Mbps stream 1 with a 30 ms receiver delay and a bound of 40
packets gets ``DELAY`` = 30 ms / 38.835 ns = 772,500 ticks, so ``STREAM_CFG[1]``
(address 0x09) is written with 0x0A0BC994. At about 1,330 packets a second the
delay holds about 40 packets, below the 64 a metadata ring allows.

The configuration limits are listed in the specification, section
"Configuration limits". The system must keep to them, in particular a bound of
at least 38 packets, at most 41 packets of one stream in two frame times
(about 436 Mbps) while other streams are enabled, and a delay that times the
stream's packet rate stays below 64 packets. Beyond these limits packets are
dropped whole and counted in ``STREAM_STAT``, and no other packet is damaged.
We poll ``STATUS`` for drops, late packets and frames that had no feasible
stream.

BIST
----

BIST tests all ten SRAMs through their functional ports and takes about
200 us. It runs only while the input port is in reset and the output port is
idle:

1. Set ``CTRL.IN_RESET`` to 1 and stop requesting frames. The frame in flight
   ends within 3,637 ``out_clk`` cycles (70.6 us).
2. Write ``BIST.START``. If ``STATUS.BIST_REFUSED`` comes up, clear it, wait
   for the frame to end and try again.
3. Poll ``BIST`` until ``DONE`` is 1, then read ``PASS`` and ``FAIL`` (one bit
   a macro).
4. Clear ``CTRL.IN_RESET`` to resume. The rings start empty.

``out_req`` is ignored while BIST runs, so the modulator must request again
after it.

Hand-off views
--------------

``make`` builds the views that chip integration uses, from a clean checkout
and the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - merged layout with pad ring, seal ring and fill
   * - LEF
     - abstract of the die for placement in a package or a larger assembly
   * - Liberty
     - timing model at the pins
   * - netlist
     - final Verilog netlist for gate-level simulation
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints by mode

The README gives the sign-off status and the measured figures against the
targets, and lists whatever is still open.
