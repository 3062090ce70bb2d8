R8 to R10: capture timing in the flow, hold padding, shared ties
=================================================================

These runs take the new ``capture`` mode into the flow and then cut the cells
that no limit asks for. Each is ``make gds THREADS=8`` followed by sign-off.
R8 and R10 ran ``signoff run --only timing`` on their layout, and R9 the whole
``make signoff``.

Capture before and after
------------------------

On R6's layout (R7), ``capture`` missed hold at one end. ``out_req`` goes
straight from its pad to ``req_pending``, and with the tester's 0 ns minimum
input delay it arrived 1.728 ns (slow corner) and 0.786 ns (fast corner)
ahead of the clock, which the ``clk`` tree brings there 2.6 ns after the pad.
With ``scan_en`` timed as an input too, about 6,600 scan enables and
clock-gate test pins missed hold by up to 1.87 ns (slow) and 0.80 ns (fast),
for a total of -917 ns, in our timer on sign-off's parasitics. The in_clk and
SPI domains' registers, which reach ``clk`` through the test clock muxes,
met hold in ``capture`` by at least 0.146 ns, so the tree did not need to be
rebalanced for them.

Both groups were fixed at the cause. Six delay cells behind the ``scan_en``
pad, ahead of its buffer tree, delay every scan enable at once (the flow
measures the worst capture hold from ``scan_en`` after each cell and stops at
0.3 ns: -1.981, -1.300, -0.766, -0.232, +0.025, +0.257, +0.488 ns). The clock
tree stage then repairs hold over ``func``, ``shift`` and ``capture`` at both
corners, which puts a few hold cells on ``out_req``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R7, R6's layout
     - R8
   * - hold in ``capture``, slow / fast
     - -1.728 / -0.786 ns (``out_req``)
     - +0.393 / +0.104 ns
   * - setup / hold, every mode
     - +0.861 / -1.728 ns
     - +0.754 / +0.104 ns
   * - placed standard cells
     - 39,831
     - 40,201

Cells that no limit asks for
----------------------------

The breakdown of R6's cells (``scripts/cell_breakdown.tcl``) showed two groups
without a reason. Hold repair padded every end near its 0.1 ns margin, not
only those below it: the ECO round added 2,208 buffers for 56 ends under the
margin. And design repair gave each constant SRAM pin (BIST, mask and delay
pins) a tie cell of its own, 2,172 in all, where the Liberty fanout limit of
eight allows a tie to serve eight pins.

R9 passes the router's option for missed ends only to every hold repair, and
R10 joins up to eight neighbouring pins of one macro on one tie. A trial of
the placement without the placer's own timing buffers saved only 232 cells
after the tree, for less slack, and was not taken. Removing the slew margin of
design repair changed nothing, since its buffers come from the SRAM input
limits.

.. list-table::
   :header-rows: 1

   * - Placed cells
     - R8
     - R9
     - R10
   * - hold and delay cells
     - 3,531
     - 1,239
     - 1,302
   * - tie cells
     - 2,180
     - 2,180
     - 292
   * - all placed standard cells
     - 40,201
     - 37,920
     - 36,108
   * - setup / hold (sign-off, every mode)
     - +0.754 / +0.104 ns
     - +0.804 / +0.072 ns
     - +0.898 / +0.079 ns

The first build of R10 showed two faults, and both are fixed in the R10 that
is listed. Its ECO round had read R9's sign-off parasitics, which belong to
another layout: the round read them whenever they were present, so a second
``make`` after a sign-off run repaired against wires that it then changed and
gave another layout than a clean checkout. The round now always extracts its
own wires. And sign-off found 282 nets without parasitics, those of the shared
ties, whose nets had the same names as their cells; they now have names of
their own.

R9 ran the whole ``make signoff`` (49 minutes after the flow). Every check
passed except ``record``, whose figures of R5 count 22 exceptions and 61,758
timed endpoints where the new mode brings 25 and 82,488, and ``electrical``
stayed open on the listed spi_miso row alone: DRC, LVS, antennas, routing,
gate-level simulation (24 of 24), crossings in all four modes, mutants and IR
all passed, with 30.06 mW at the slow corner. Every own check passed,
the new BIST and random-start checks among them, and ``make views`` wrote and
checked every view. R10's layout is the one that the release run rebuilds.
