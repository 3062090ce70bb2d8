BBMUX integration notes
=======================

BBMUX is a complete chip with its own 64-pad ring. It sits between the
stream sources and the modulator of a satellite uplink, takes stream-tagged
transport packets on an 8-bit port and sends normal BBFRAMEs on a 16-bit port.
The pin budgets and the register map are in the BBMUX interface document, and
the function in the BBMUX specification. These notes say what the board and the
system must provide and how we bring the chip up and test it. Figures from the
layout name the run that produced them (the runs are listed in the runs index).

Supplies and power
------------------

The core runs from VDD at 1.2 V and the pad drivers from IOVDD at 3.3 V. Timing
is signed off at 1.08 V and 125 C (slow), 1.2 V and 25 C (typical) and 1.32 V
and -40 C (fast), with the I/O supply at 3.0 V, 3.3 V and 3.6 V in the same
corners.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Feeds
   * - VDD, VSS
     - six each (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``)
     - the core ring and the TopMetal1 and TopMetal2 mesh
   * - IOVDD, IOVSS
     - five each (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``)
     - the pad drivers, through the abutted pad ring

Every one of the 22 supply pads must be bonded and connected. The IR-drop
limit of the specification (2% per rail at 1.25 times the full-load power,
checked as 1.6% at the workload's own power) is checked with the sustained
workload's activity at the slow corner. The own IR check places an ideal source
on the supply pins over each of the six core VDD and six core VSS pads and
nothing else, so it covers the on-chip grid only. Bond wires, package and board
must fit in whatever supply tolerance the system leaves, and a missing core
supply pad voids the result. The I/O supply is not part of the analysis.

Two tools price the workload's power, and they count different things.
Sign-off's power check takes the whole chip, pads included, from its own run
of the workload on the final netlist. The own IR check takes only what the
core rails carry, from the simulator's switching activity of the same run.
The figures below are at the slow corner, from runs R25 (BBMUX-120) and R23
(A0), whose workload runs send the same data per core cycle. A1 keeps A0's
cells and differs in five rewired spares (30.54 mW in R24).

.. list-table:: Workload power by group, slow corner (mW)
   :header-rows: 1

   * - Group
     - A0, sign-off
     - BBMUX-120, sign-off
   * - pads (almost all from IOVDD)
     - 23.07
     - 26.55
   * - SRAMs
     - 0.29
     - 0.33
   * - clock tree
     - 3.05
     - 3.62
   * - flops
     - 3.36
     - 3.85
   * - other logic
     - 0.75
     - 0.84
   * - total
     - 30.54
     - 35.19

Most of the pad figure is the output pads switching their 10 pF board loads
from the 3.0 V I/O supply. The kit's pad Liberty tables each pad's I/O side
and core side together, and the pads draw only about 0.05 mW from VDD. The
IR check therefore reads a copy of that Liberty without the I/O groups and
gives each pad to the grid at its core side.

Sign-off's SRAM figure leaves out nearly all the access energy. The SRAM
Liberty tables it on the clock pin under conditions of the memory, write and
read enables (86 pJ a write and 68 pJ a read on a packet SRAM), and the timer
takes the three enables as independent, each high in about 1% of the cycles,
so it counts about one access in a hundred. The IR check holds the memory
enable high, so that the write and read duties alone count the accesses:
1.03 mW of the grade's 1.35 mW of SRAM power at the workload is access
power (0.90 of A0's 1.18 mW). The flops differ too. The layout tool weighs the flops' internal
power tables lower than sign-off's timer, 2.03 against 3.35 mW for A0 and
2.23 against 3.70 mW for the grade when the IR check was rerun on R19's and
R17's layouts and activity, and which reading of the tables is right is not
settled. The clock tree and
the other logic agree within 0.1 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - BBMUX-120
   * - core-rail power at the workload (IR check)
     - 7.0 mW
     - 8.2 mW
   * - static IR drop at the workload power (sign-off)
     - VDD 0.103%, VSS 0.068%
     - VDD 0.109%, VSS 0.068%
   * - static IR drop at 1.25 times the workload (IR check), VDD and VSS
     - 0.11% and 0.10%
     - 0.11% and 0.10%
   * - with BIST on the north SRAM row, VDD and VSS
     - 0.36% and 0.26% (58.8 mW)
     - 0.41% and 0.30% (68.4 mW)
   * - with BIST on the south SRAM row, VDD and VSS
     - 0.33% and 0.27%
     - 0.37% and 0.29%

Pinout
------

The die is 4252 x 2558 um. Each signal and supply has its own pad cell and its
own bond pad, a 70 x 77 um pad whose centre lies 98.5 um inside the die edge,
in line with its pad cell. The coordinates below are bond pad centres from the
die's lower left corner, taken from the pad list of run R11; the pad ring has not
moved since run R5. The order is fixed by the board (see the
specification, "Floorplan").

West side, north to south:

===  ================  =====================  ===========  ==================
No.  Pin               Pad cell               Type         Bond pad x, y (um)
===  ================  =====================  ===========  ==================
1    VDD               ``sg13g2_IOPadVdd``    core supply  98.5, 2188
2    VSS               ``sg13g2_IOPadVss``    core ground  98.5, 2081
3    ``in_stream[2]``  ``sg13g2_IOPadIn``     input        98.5, 1974
4    ``in_stream[1]``  ``sg13g2_IOPadIn``     input        98.5, 1867
5    ``in_stream[0]``  ``sg13g2_IOPadIn``     input        98.5, 1760
6    ``in_sop``        ``sg13g2_IOPadIn``     input        98.5, 1653
7    ``in_valid``      ``sg13g2_IOPadIn``     input        98.5, 1546
8    ``in_clk``        ``sg13g2_IOPadIn``     input        98.5, 1439
9    ``in_data[7]``    ``sg13g2_IOPadIn``     input        98.5, 1332
10   ``in_data[6]``    ``sg13g2_IOPadIn``     input        98.5, 1226
11   ``in_data[5]``    ``sg13g2_IOPadIn``     input        98.5, 1119
12   ``in_data[4]``    ``sg13g2_IOPadIn``     input        98.5, 1012
13   ``in_data[3]``    ``sg13g2_IOPadIn``     input        98.5, 905
14   ``in_data[2]``    ``sg13g2_IOPadIn``     input        98.5, 798
15   ``in_data[1]``    ``sg13g2_IOPadIn``     input        98.5, 691
16   ``in_data[0]``    ``sg13g2_IOPadIn``     input        98.5, 584
17   IOVDD             ``sg13g2_IOPadIOVdd``  I/O supply   98.5, 477
18   IOVSS             ``sg13g2_IOPadIOVss``  I/O ground   98.5, 370
===  ================  =====================  ===========  ==================

East side, north to south:

===  ================  =======================  =============  ==================
No.  Pin               Pad cell                 Type           Bond pad x, y (um)
===  ================  =======================  =============  ==================
1    IOVDD             ``sg13g2_IOPadIOVdd``    I/O supply     4153.5, 2201
2    IOVSS             ``sg13g2_IOPadIOVss``    I/O ground     4153.5, 2120
3    ``out_req``       ``sg13g2_IOPadIn``       input          4153.5, 2039
4    ``out_sof``       ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1959
5    ``out_valid``     ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1879
6    ``out_data[15]``  ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1799
7    ``out_data[14]``  ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1719
8    ``out_data[13]``  ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1639
9    ``out_data[12]``  ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1559
10   ``out_data[11]``  ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1479
11   ``out_data[10]``  ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1399
12   ``out_data[9]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1319
13   ``out_data[8]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1239
14   ``out_clk``       ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1159
15   ``out_data[7]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 1079
16   ``out_data[6]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 999
17   ``out_data[5]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 919
18   ``out_data[4]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 839
19   ``out_data[3]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 759
20   ``out_data[2]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 679
21   ``out_data[1]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 599
22   ``out_data[0]``   ``sg13g2_IOPadOut16mA``  output, 16 mA  4153.5, 519
23   IOVDD             ``sg13g2_IOPadIOVdd``    I/O supply     4153.5, 438
24   IOVSS             ``sg13g2_IOPadIOVss``    I/O ground     4153.5, 357
===  ================  =======================  =============  ==================

North side, west to east:

===  =============  ==========================  =========================  ==================
No.  Pin            Pad cell                    Type                       Bond pad x, y (um)
===  =============  ==========================  =========================  ==================
1    VDD            ``sg13g2_IOPadVdd``         core supply                518, 2459.5
2    VSS            ``sg13g2_IOPadVss``         core ground                921, 2459.5
3    ``spi_sclk``   ``sg13g2_IOPadIn``          input                      1167, 2459.5
4    ``spi_cs_n``   ``sg13g2_IOPadIn``          input                      1257, 2459.5
5    ``spi_mosi``   ``sg13g2_IOPadIn``          input                      1347, 2459.5
6    ``spi_miso``   ``sg13g2_IOPadTriOut16mA``  three-state output, 16 mA  1437, 2459.5
7    IOVDD          ``sg13g2_IOPadIOVdd``       I/O supply                 1827, 2459.5
8    IOVSS          ``sg13g2_IOPadIOVss``       I/O ground                 2516, 2459.5
9    ``test_mode``  ``sg13g2_IOPadIn``          input                      2906, 2459.5
10   ``scan_en``    ``sg13g2_IOPadIn``          input                      2996, 2459.5
11   VDD            ``sg13g2_IOPadVdd``         core supply                3265, 2459.5
12   VSS            ``sg13g2_IOPadVss``         core ground                3712, 2459.5
===  =============  ==========================  =========================  ==================

South side, west to east:

===  =========  =====================  ===========  ==================
No.  Pin        Pad cell               Type         Bond pad x, y (um)
===  =========  =====================  ===========  ==================
1    ``clk``    ``sg13g2_IOPadIn``     input        357, 98.5
2    ``rst_n``  ``sg13g2_IOPadIn``     input        594, 98.5
3    VDD        ``sg13g2_IOPadVdd``    core supply  987, 98.5
4    VSS        ``sg13g2_IOPadVss``    core ground  1380, 98.5
5    IOVDD      ``sg13g2_IOPadIOVdd``  I/O supply   1773, 98.5
6    IOVSS      ``sg13g2_IOPadIOVss``  I/O ground   2166, 98.5
7    VDD        ``sg13g2_IOPadVdd``    core supply  2559, 98.5
8    VSS        ``sg13g2_IOPadVss``    core ground  2952, 98.5
9    VDD        ``sg13g2_IOPadVdd``    core supply  3345, 98.5
10   VSS        ``sg13g2_IOPadVss``    core ground  3738, 98.5
===  =========  =====================  ===========  ==================

The inputs are ``sg13g2_IOPadIn`` cells without pull resistors, so no input may
be left floating. Every output is a 16 mA driver. ``spi_miso`` floats while
``spi_cs_n`` is high, and the master or the board must hold the line.

Board
-----

The board provides three clocks and takes one back:

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Rate
   * - ``clk``
     - oscillator next to the southwest corner, pad 1 of the south side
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

A packet reaches the input FIFO on the second ``in_clk`` rising edge after the
one that samples its last byte, so a source that stops ``in_clk`` must give two
more rising edges after a packet's last byte first. Otherwise the packet waits
in the port until ``in_clk`` runs again, and an input-port or chip reset in the
meantime loses it.

Timing is closed with 10 pF on every output and with every input driven as by
the kit's ``sg13g2_buf_8``. A board load above 10 pF is not covered. The
output pads (``sg13g2_IOPadOut16mA``) have a Liberty limit on their pad pin of
2.1 pF at the slow corner to 6.5 pF at the fast corner, below the board's
10 pF, but their delay tables end at 15 pF, so the 10 pF is inside the
characterized data.
The three-state pad of ``spi_miso`` is the exception (see "Listed misses").

``test_mode`` and ``scan_en`` are tied low in normal use and driven only by the
tester. ``clk`` must keep its rate while traffic arrives. With a core clock
far below its rating, or stopped, the input FIFO overflows and packets are lost
without being counted (see the specification, "Input FIFO overflow").

Reset
-----

We reset the chip as follows:

1. Hold ``rst_n`` low with ``clk`` running, ``test_mode`` and ``scan_en`` low,
   and ``spi_cs_n`` high.
2. Keep ``rst_n`` low for at least four cycles of the slower of ``clk`` and
   ``in_clk``, which is 40 ns with both at full rate.
3. Release ``rst_n``. The core leaves reset on the second ``clk`` edge after
   the release, and the ``in_clk`` side on its second ``in_clk`` edge.
4. Keep ``spi_cs_n`` high for at least 40 ns more, because the SPI slave arms
   only once the core has seen ``spi_cs_n`` high on two ``clk`` edges.

``rst_n`` is asserted asynchronously and may fall at any time. A transfer that
is under way when the reset ends is ignored to its end. With ``in_clk``
stopped the ``in_clk`` side leaves reset on its third edge once the clock
starts (see the specification, "Clocks and resets").

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` low
     - 4 cycles of the slower of ``clk`` and ``in_clk``
   * - ``spi_cs_n`` high after ``rst_n`` rises
     - 40 ns
   * - ``CTRL.IN_RESET`` (input-port reset)
     - one SPI write to set and one to clear, over 2 us
   * - BIST (input-port reset and datapath flush in hardware)
     - the whole run, 20,488 ``clk`` cycles (199 us)

After the reset ``CTRL.IN_RESET`` is 1, so the input port ignores traffic, and
no stream is enabled. The modulator may request frames at once and then gets
padding-only frames.

Timing at the pins
------------------

The windows below come from sign-off's timing of run R23 (A0) in the functional
mode. ``make pin-windows`` prints them again from a sign-off folder. It times
every port path with sign-off's own layout, parasitics and constraints, and
fails unless its constraints are the ones sign-off timed and its slack at each
output word matches sign-off's. Each bound is the constraint of the interface
document plus the worst slack over the pins of the group, rounded to the safe
side, so the real window is at least as good. Board skew between a clock trace
and its data traces is not included.

Output port
~~~~~~~~~~~

``out_clk`` and the output words are launched by the same ``clk`` edge and
leave through identical 16 mA pads. The modulator captures each word on the
next ``out_clk`` rise.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``out_clk`` pin after the ``clk`` pin rises
     - Words change, after the ``out_clk`` rise at its pin
     - Setup slack
     - Hold slack
   * - slow
     - 7.61 to 8.43 ns
     - 3.48 to 6.16 ns
     - 4.763 ns
     - 2.488 ns
   * - typical
     - 4.70 to 5.21 ns
     - 1.96 to 3.92 ns
     - 7.000 ns
     - 0.965 ns
   * - fast
     - 3.22 to 3.57 ns
     - 1.17 to 2.71 ns
     - 8.211 ns
     - 0.175 ns

The words are ``out_data``, ``out_sof`` and ``out_valid``. The earliest change is
1.0 ns plus the hold slack, and the latest is the 19.416 ns period less the
8.5 ns output delay and the setup slack. The ``out_clk`` delay is counted from
the ``clk`` pin, so the board's own clock driver comes on top of it. Taken over
all corners, a word is stable from 6.16 ns after the rise that launches it
until 1.17 ns after the next rise, so the modulator has at least 13.26 ns of
setup and 1.17 ns of hold at the pins. The worst pins are ``out_data[12]``
(``out_data[4]`` at the fast corner) for setup and ``out_data[6]`` for hold.

``out_req`` may arrive from 0 to 8.0 ns after the ``out_clk`` rise at its pin.
It is sampled at the next ``out_clk`` rise (see the interface document,
"Output frames").

.. list-table::
   :header-rows: 1

   * - Corner
     - ``out_req`` setup slack
     - ``out_req`` hold slack
   * - slow
     - 0.459 ns
     - 8.561 ns
   * - typical
     - 4.518 ns
     - 5.274 ns
   * - fast
     - 6.634 ns
     - 3.628 ns

Input port
~~~~~~~~~~

``in_data``, ``in_sop``, ``in_valid`` and ``in_stream`` are budgeted to change
from 1.0 to 4.0 ns after the ``in_clk`` rise at the pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Accepted change, after the ``in_clk`` rise at its pin
   * - slow
     - 1.627 ns
     - 3.038 ns
     - -2.03 to 5.62 ns
   * - typical
     - 3.141 ns
     - 2.284 ns
     - -1.28 to 7.14 ns
   * - fast
     - 4.007 ns
     - 1.892 ns
     - -0.89 to 8.00 ns

The earliest accepted change is 1.0 ns less the hold slack, and the latest is
4.0 ns plus the setup slack. Over all corners the chip takes data that changes
anywhere from 0.89 ns before to 5.62 ns after the ``in_clk`` rise that launches
it. A source that keeps to the 1.0 to 4.0 ns budget therefore has 1.89 ns of
margin at the early end and 1.62 ns at the late end. The worst pins are
``in_data[2]`` for setup, and ``in_data[6]`` (slow corner) and ``in_data[4]``
for hold.

SPI
~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
     - Setup slack (slow, typical, fast)
     - Hold slack (slow, typical, fast)
   * - ``spi_mosi``, ``spi_cs_n``
     - 0 to 20 ns after the ``spi_sclk`` fall
     - 0.887, 2.292, 3.079 ns
     - 27.011, 26.274, 25.908 ns
   * - ``spi_cs_n`` into the SPI reset (recovery and removal)
     - as above
     - 3.733, 4.056, 4.260 ns
     - 25.260, 25.179, 25.122 ns
   * - ``spi_miso``
     - 20 ns output delay, 0 ns minimum
     - 3.639, 5.921, 7.116 ns
     - 7.090, 4.067, 2.610 ns

The ``spi_mosi`` setup path at the slow corner is the chip's second worst
after ``out_req``, so the master must keep to its 20 ns after the falling edge
at 20 MHz.

SPI protocol
------------

The SPI port is a mode-0 slave, most significant bit first. A transfer starts
with ``spi_cs_n`` falling at least half an ``spi_sclk`` period before the first
rising edge. It carries a read flag (1 for a read), a 7-bit address and then, for
a write, 32 data bits (40 rising edges). A read has eight turnaround bits
before the slave returns 32 data bits on ``spi_miso`` (48 rising edges). The
master changes ``spi_mosi`` on falling edges and samples ``spi_miso`` on rising
edges. Edge 40 loads a write, and ``spi_cs_n`` may rise half a period later. A
transfer that ends earlier writes nothing. The bit-by-bit examples are in the
interface document, "SPI transfers", and the registers in "Registers".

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
We poll ``STATUS`` for drops, late packets, input errors and frames that had no
feasible stream.

BIST
----

BIST runs March C- with all-zero and all-one words on all ten SRAMs through
their functional ports, one macro row at a time, and takes 20,488 ``clk``
cycles (199 us): 20,480 March C- operations and 8 cycles that collect the last
compare results. It runs only while the input port is in reset and the output
port is idle:

1. Set ``CTRL.IN_RESET`` to 1 and stop requesting frames. The frame in flight
   ends within 3,637 ``out_clk`` cycles (70.6 us).
2. Write ``BIST.START``. If ``STATUS.BIST_REFUSED`` comes up, clear it, wait
   for the frame to end and try again.
3. Poll ``BIST`` until ``DONE`` is 1, then read ``PASS`` and ``FAIL``.
4. Clear ``CTRL.IN_RESET`` to resume. The rings start empty.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Access
     - Use
   * - ``CTRL`` (0x01)
     - bit 0 ``IN_RESET``
     - RW
     - must be 1 for a start to be accepted
   * - ``BIST`` (0x04)
     - bit 0 ``START``
     - W
     - writing 1 starts a run, reads as 0
   * - ``BIST`` (0x04)
     - bit 8 ``BUSY``, bit 9 ``DONE``, bit 10 ``PASS``
     - RO
     - run in progress, last run ended, last run found no fault
   * - ``BIST`` (0x04)
     - bits 25:16 ``FAIL[9:0]``
     - RO
     - one bit a macro: 0 to 7 the packet macros of streams 0 to 7, 8 and 9
       the metadata macros
   * - ``STATUS`` (0x03)
     - bit 0 ``BIST_REFUSED``
     - W1C
     - a start was refused

A clean run reads ``BIST`` = 0x00000600 (``DONE`` and ``PASS``). A fault in the
packet macro of stream 5 reads 0x00200200. ``DONE``, ``PASS`` and ``FAIL`` hold
until the next accepted start, the counters and ``STATUS`` keep their values,
and ``STREAM_LEVEL`` reads zero after the run. ``out_req`` is ignored while
BIST runs, so the modulator must request again after it.

Scan test
---------

Every register of the chip is a scan register, in four chains clocked by
``clk``. The chains share pins with the input and output ports, so the port
partners must release those lines during test.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Length (flops)
   * - 0
     - ``in_data[0]``
     - ``out_data[0]``
     - 1,642
   * - 1
     - ``in_data[1]``
     - ``out_data[1]``
     - 1,642
   * - 2
     - ``in_data[2]``
     - ``out_data[2]``
     - 1,642
   * - 3
     - ``in_data[3]``
     - ``out_data[3]``
     - 1,641

The lengths are those that the shift simulation of the final netlist measured
in run R11, 6,567 flops in all besides the 81 spare flops, which are not
stitched. A bit put on a scan input before rising edge ``k`` appears on the
scan output after edge ``k + length - 1``, so a chain is loaded in as many
edges as it has flops. The lockup latches where a chain changes clock branch
add no shift cycle.

While ``test_mode`` is high, ``in_clk`` and ``spi_sclk`` are replaced by
``clk`` and every asynchronous reset follows ``rst_n`` directly. A scan mux in
front of each of ``out_data[3:0]`` selects the chain while ``test_mode`` and
``scan_en`` are both high. The test clock muxes are plain multiplexers, so
``test_mode`` is changed only while ``clk``, ``in_clk`` and ``spi_sclk`` are
low, to avoid a clipped clock pulse.

.. list-table::
   :header-rows: 1

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - ``clk``
   * - enter test, all clocks low
     - 0 to 1
     - 0
     - 1
     - low
   * - shift
     - 1
     - 1
     - 1
     - 25 MHz, length of the longest chain in cycles
   * - capture
     - 1
     - 0
     - 1
     - one 25 MHz cycle
   * - leave test, all clocks low
     - 1 to 0
     - 0
     - pulsed low
     - low, then running

``in_clk`` and ``spi_sclk`` are held low and ``spi_cs_n`` high throughout.
During capture all domains run on ``clk``, and the tester holds ``rst_n`` high,
``scan_en`` low and ``test_mode`` high. Before functional use the chip gets a
full chip reset, because the registers hold scan data.

In shift the ports are timed against ``clk`` at its pin with 0 to 10 ns of
input and output delay. The figures below are read from sign-off's shift-mode
timing of run R11 (worst scan input over ``in_data[3:0]``, scan outputs
``out_data[3:0]``). Output times count from the ``clk`` edge at the tester,
with the clock uncertainty on the safe side:

.. list-table::
   :header-rows: 1

   * - Corner
     - Scan inputs, setup and hold slack
     - Scan outputs change, after the ``clk`` rise
   * - slow
     - 26.811 ns, 0.944 ns
     - 11.78 to 14.87 ns
   * - typical
     - 27.905 ns, 0.583 ns
     - 7.03 to 9.15 ns
   * - fast
     - 28.527 ns, 0.411 ns
     - 4.63 to 6.13 ns

The tester drives the scan inputs from 0 to 10 ns after a ``clk`` rise and
strobes the scan outputs from 14.9 ns after a rise to 4.6 ns after the next.
The capture cycle is timed in its own mode, ``capture``, with every port at 0
to 10 ns against ``clk`` and ``scan_en`` among the inputs, so the tester may
change ``scan_en`` in the same window as the scan data (BBMUX specification,
"Test").

Revision A1
-----------

Revision A1 is a metal-only change of A0's layout. ``CTRL``
resets to 0x1 (CCM = 0) and ``ID`` reads 0xBB3D0002. Pinout, pads, bond pads,
supplies, the register map and the timing at the pins are those of A0, and
the cells and their places are A0's, fill included. ``make eco-a1`` builds A1
from A0's final database:

1. A1's RTL (``BBMUX_REVISION=1``) is synthesized and compared with A0's netlist
   cone by cone (``tools/eco_cones.sh``). Four registers differ in their next
   state: ``u_regs.cfg_ccm``, ``u_framer.ccm_q``, ``u_regs.spi_rsp_rdata[0]``
   and ``spi_rsp_rdata[1]``.
2. ``scripts/eco_decode.py`` simulates A0's final netlist and finds the one net
   that equals ``spi_req_addr == 0``, the ID address.
3. ``flow/eco_a1.tcl`` rewires five spare cells of groups 21 and 9 and holds
   every other net fixed. The touched nets are routed on Metal1 to Metal3.
   No cell is added, moved or resized.
4. The DEF is compared with A0's (only the listed nets change, on Metal1 to
   Metal3, Via1 and Via2), the patched netlist is proved equal to A1's RTL, and
   the GDS is merged with Metal1 to Metal3 filled anew and A0's fill on every
   other layer. ``make xor-a1`` then lists the mask layers in which the two GDS
   files differ.

.. list-table::
   :header-rows: 1

   * - Cone
     - Edit
     - Spare cells
   * - ``cfg_ccm``
     - the register now holds CCM itself, where A0's holds its complement;
       an inverter behind Q gives its readers what they had and one in front
       of D turns the write logic's value back
     - ``spare_21_nor2_1`` (B kept low), ``spare_21_inv_1``
   * - ``ccm_q``
     - none, it reads through the inverter behind ``cfg_ccm``
     -
   * - ``spi_rsp_rdata[0]``
     - D forced low at the ID address
     - ``spare_21_mux2_1`` (A1 kept low)
   * - ``spi_rsp_rdata[1]``
     - one input of its NAND forced low at the ID address, so D is high there
     - ``spare_9_inv_1``, ``spare_9_nor2_1``

The patch report (``build/bbmux_a1/eco/patch.rpt``) gives each spare's
distance to the cell that it serves, the wire length of every rerouted net and
the spares that remain: 400 of 405, with every spare flop and NAND still free.
A group whose inverter, NOR or multiplexer is used leaves those kinds up to
266 um away from some row points, against 148 um before.

Sign-off of A1 (run R24) gave the same verdict and slack as A0's, and the
patched paths keep at least +1.582 ns of setup and +0.198 ns of hold in every
mode and corner. Of the hand-off views that ``make views-a1`` writes into
``build/bbmux_a1/views/``, the LEF and the SDC files are A0's byte for byte.
The GDS, both netlists and the SPEF files are new, and the Liberty models
differ from A0's in table values alone, by 0.9 ps at most.

Test patterns must know one change. The scan chains keep their order and
length, and no spare joins a chain, so a flush test passes as before. The
register ``cfg_ccm`` is the 727th flop from ``in_data[1]`` in chain 1 of
1,642, and in A1 it holds CCM where A0's holds its complement. A pattern that
loads a value there, or captures one, must take it inverted against A0's
patterns, and the captures of ``spi_rsp_rdata[1:0]`` after a read of address
0x00 expect 0b10 where A0 gave 0b01. Patterns must be generated again from
A1's final netlist, which also tests the five spare gates that now carry
logic.

Speed grade BBMUX-120
---------------------

BBMUX-120 is pin-compatible with BBMUX and runs at a 120 MHz core clock. The
board feeds ``clk`` at 120 MHz (8.333 ns) and the modulator receives
``out_clk`` at 60 MHz. Supplies, pads, bond pads, pinout, the register map,
the reset values of revision A1 and every budget at the pins in nanoseconds
are those of BBMUX, so a board built for BBMUX takes the grade with a faster
clock oscillator. The specification's section "Speed grade BBMUX-120" gives
the plan, and the results are in the README and runs R17 and R25.

The ISCR advances every four core cycles, so its tick is 33.333 ns (30 MHz) in
the grade and 38.835 ns in BBMUX. Software must convert receiver delays with
the tick of the grade it runs on. Both grades read 0xBB3D0002 from ``ID``, so
the grade is known from the board (its clock oscillator), not from the chip.

.. list-table::
   :header-rows: 1

   * - Quantity
     - BBMUX
     - BBMUX-120
   * - ``DELAY`` in ticks
     - delay / 38.835 ns
     - delay / 33.333 ns
   * - Largest receiver delay (``DELAY`` plus the longest wait below 2^21 ticks)
     - 81.4 ms
     - 69.9 ms
   * - Frame time at back-to-back requests (3,637 ``out_clk`` cycles)
     - 70.6 us
     - 60.6 us
   * - Output rate
     - 824 Mbit/s
     - 960 Mbit/s
   * - BIST run, 20,488 cycles
     - 199 us
     - 171 us

For example, the 2 Mbps stream 1 with a 30 ms receiver delay and a bound of 40
packets of "Bring-up" gets ``DELAY`` = 30 ms / 33.333 ns = 900,000 ticks in the
grade, so ``STREAM_CFG[1]`` is written with 0x0A0DBBA0 (0x0A0BC994 in BBMUX).
A configuration written for BBMUX gives the grade delays 14% shorter than
intended.

Test patterns must know one change against A1. In scan capture ``out_req``
reaches ``req_pending`` through the register ``u_out_port.req_test_q``, which
loads the pin while ``test_mode`` is high, so a request on the pin shows in
``req_pending`` one capture later than in A1. ``req_test_q`` is a scan flop like
any other, so the chains are one flop longer than A1's. The capture
registers of the packet SRAMs (``cap_q``) now load only on reads and keep their
word afterwards, where A1's clear themselves, so patterns that capture them
after a read expect the word and not zero. Patterns must be generated from the
grade's own final netlist.

Listed misses
-------------

These items are open at release 2.3 (revisions A0 and A1 of BBMUX, and the
speed grade BBMUX-120). None changes the pinout, and the register map differs
between the revisions only as "Revision A1" says.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for integration
   * - ``spi_miso`` load beyond the tri-state pad's delay tables
     - 10.25 pF against tables that end at 10 pF (2.5% extrapolated); sign-off
       ``electrical`` stays open on this row. Every tri-state and bidirectional
       pad of the kit adds 0.16 to 0.39 pF of its own (run R7)
     - the 10 pF board load plus the pad pin's own 0.25 pF; the extrapolation
       costs 0.045 ns of the 3.64 ns setup slack at the slow corner (R23), and a
       board load of 9.75 pF or less stays inside the tables
   * - placed standard cells over the first plan
     - 36,504 in run R23 against the first plan of about 31,000; the
       specification plans the breakdown measured in run R10
     - none at the pins; the utilization target was met at 51.97%
   * - spare-cell share
     - 1.32% of the cell area against "near 1%" (run R23); farthest point
       148.0 um from a group against 150 um
     - 2 um of margin in the reach of a spare group
   * - surviving mutants of BBMUX
     - default draw 30 of 30 and 17 of 20 (runs R26 and R27, as R23 and
       R24), ``--seed 2`` 29 of 30 and 19 of 20, ``--seed 3`` 28 of 30 and 17
       of 20 (on 0be6394, as on baf6822); every survivor is proved equal, except 94 of the third draw,
       which the ``drop_count`` run of ``make long-runs`` catches outside
       sign-off's 40 s
     - none
   * - spare cells after revision A1
     - 400 of 405 spares free; group 21 has no free inverter, NOR or
       multiplexer left and group 9 no inverter or NOR, so those kinds are up
       to 266 um from some row points (NAND and flop still 148 um; run R24)
     - a later metal-only change near the SPI registers takes them from the
       next groups, or uses the NANDs
   * - repeated blocks in the RTL
     - register decoders and lane logic listed by the duplicates tool, and the
       grade's capture stage beside BBMUX's in ``bbmux_buffer.sv``
     - none, left as they are under the RTL freeze
   * - RTL assertions in test mode
     - every assertion of the RTL is off while ``test_mode`` is high, so the
       functional cycles that the ``test_mode`` run spends in test mode with
       ``scan_en`` low are checked only by the testbench's own checks
     - none
   * - scan session of the ``test_mode`` run
     - three patterns from one fixed data seed; with that seed the RTL before
       the assertions were tied to ``test_mode`` failed on ``bbmux_adapter``'s
       and ``bbmux_buffer``'s assertions, and other seeds fire the buffer's only
       now and then
     - none
   * - late frame requests
     - requests sampled 1 to 4 ``out_clk`` rises before a frame's last word are
       checked one by one in ``test_mode``, the others by the request model in
       every run; the ``k + 7`` timing with fewer than eight lanes has no build
       and no run
     - none
   * - CRC-8 of a UP checked from the sent words
     - every UP, the first of a data field against the stream's previous data
       field; the runs split a UP between two data fields only at an offset of
       80 words (after a stream's first full frame), and a stream disabled and
       enabled again between two of its frames is in no run
     - none
   * - surviving mutants of BBMUX-120
     - draws at 8.333 ns on 0be6394, as on baf6822: default 29 of 30 and 16
       of 20 (R28), ``--seed 2`` 29 of 30 and 19 of 20, ``--seed 3`` 28 of 30
       and 17 of 20 (record of R26 to R28); every survivor is proved equal in use by
       ``make proofs`` on the grade's RTL, 92 (``test_mode`` stuck at 1 in
       ``req_test_q``'s input) with ``test_mode`` held from reset and 26 by a
       proof added after the release commit, except two. 94 of the third draw
       is caught by the ``drop_count`` run on the grade's RTL at 8.333 ns
       (outside sign-off's 40 s). 110 of the second draw inverts bit 5 of the
       BIST address, so BIST visits the rows in another order whose down
       elements still mirror its up elements and a working SRAM returns the
       same data. ``make bist-order`` checks the March C- order at the SRAMs'
       ports and catches it (``make bist-order-case``), outside sign-off,
       whose bench may not reach inside the design
     - none

Hand-off views
--------------

``make views`` writes the views that chip integration uses into
``build/bbmux/views/``. It reads the final database as it stands and builds no
stage, and ``make signoff`` runs it after the layout checks. The corners and
modes are those of the sign-off configuration, so a mode added there (capture,
for example) gets its SDC view on the next run. Every file is named after the
top cell, ``bbmux_chip``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``bbmux_chip.gds``
     - the merged layout with pad ring, seal ring and metal fill, a link to the
       file that sign-off reads
   * - LEF
     - ``bbmux_chip.lef``
     - abstract of the die for a package or a larger assembly
   * - Liberty
     - ``bbmux_chip_<corner>.lib``
     - timing model at the pins in functional mode, for each of
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - Verilog
     - ``bbmux_chip.v``
     - netlist for gate-level simulation, without the physical-only cells
   * - Verilog
     - ``bbmux_chip_physical.v``
     - netlist of every instance with its supply connections, for LVS and
       power-aware simulation
   * - SPEF
     - ``bbmux_chip_<corner>.spef``
     - parasitics of the final layout for each corner
   * - SDC
     - ``bbmux_chip_<mode>.sdc``
     - constraints of each mode as the final database reads them

The LEF abstract has one pin for each port. Its ports are the 64 bond pads on
Metal5, so the four supply pins carry several each (6 for ``VDD`` and ``VSS``,
5 for ``IOVDD`` and ``IOVSS``). Every routing layer is obstructed over the whole
die, and Metal5 everywhere except the pads.

The physical-only cells are found by their LEF class: fillers and decap, the
antenna diode, pad-ring fillers and corners, and the bond pads. The design has
no tap cells, since the kit's cells need none.

We extract the parasitics once with the flow's rules. The slow corner scales
their capacitance by 1.12 (maximum RC) and the fast one by 0.88 (minimum RC),
with resistance at its nominal value, which is how sign-off builds its own
corners. The three files differ only in their ``*C_UNIT`` line. The
extraction is the layout tool's, so its values are close to sign-off's but not
the same.

The SDC views are written after the committed constraints are read on the final
database. They are flat, name every port and cell, and set every clock as
propagated, since the clock tree is built.

Each Liberty model comes from a session that loads only its own corner's
libraries and SPEF, because the fast model picks up the slow corner's delays
when several corners are loaded. The model leaves out the following, which the
user must allow for:

- Only the functional mode is modelled. ``test_mode`` and ``scan_en`` are held
  low, so they have no arcs, and scan shift and BIST have no model.
- The board's driving cell of the constraints is not applied, so input arcs
  are indexed by the transition at the pad and the user's own driver is
  counted once.
- Path exceptions with ``-to`` or ``-through`` are dropped, so the user must
  apply them again: the two-cycle paths from ``clk`` to the output port and
  from ``out_req``, and the crossing bound from ``spi_cs_n`` into ``clk``.
  The setup checks of ``out_req`` and ``spi_cs_n`` are then tighter than the
  chip needs.
- Every output, ``out_clk`` included, is timed from ``clk``. The skew of
  ``out_data`` against ``out_clk`` is the difference of the two arcs.
- The model carries no power tables, and no crosstalk or noise figures.

``make views`` checks its own outputs and stops with a failure if any check
misses. The results are in ``views/summary.txt``, with the run time of each
step. ``make check-view-cases`` runs the same checks on a copy of the views
with a fault in each view, and every fault must be caught.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - GDS
     - the link resolves to the GDS that sign-off reads, with a GDS header
   * - LEF
     - die size, one pin for every port of the DEF, one port on each of the 64
       bond pads, the obstructions cover the die less the pads and no pin lies
       under one, and the abstract reads back as a master with every pin
   * - Liberty
     - voltage and temperature of the corner, every signal port a pin with an
       arc (the two straps aside), the latest clock-to-output delay falling
       from slow to typical to fast, and each file reads back in the timer
   * - Verilog
     - the physical netlist holds every instance of the DEF and the other
       every instance but the physical-only ones, so the two differ by
       exactly those
   * - SPEF
     - every routed net of the DEF, the corner's capacitance unit, and the
       same parasitics at every corner
   * - SDC
     - a clock in each mode, and the file reads back and writes out
       unchanged

The README gives the sign-off status and the measured figures against the
targets, and lists whatever is still open.
