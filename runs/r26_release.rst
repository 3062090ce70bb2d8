R26 to R28: release 2.3, testbench checks at the SRAMs and across data fields
==============================================================================

Release 2.3 changes no design. The RTL, constraints, flow and the three
layouts are release 2.2's, and the final DEFs of A0, A1 and the grade came out
byte for byte as R23 to R25's. What changed is verification, for two items
that release 2.2 left listed: the grade's mutant 110, which no test caught,
and the CRC-8 of a data field's first UP, which only the reference model
judged. The interface notes also name the right cycle for a ``BIST.START``
that meets a frame request.

Cause and fix
-------------

Mutant 110 of the grade's second draw reads bit 5 of the BIST address
inverted. BIST then walks each macro in another order whose down elements
still mirror its up elements, so a working SRAM returns the same words and no
pin of the chip changes. The specification's March C- names the order (up
and down), so we check it where it shows, at the macros' functional ports.
The checker in ``tests/bist`` is bound to both SRAM types and follows every
operation of a BIST run: address, read or write, written word, no other
access, each macro complete and the first row before the second. It never
judges read data, so the netlist run with a stuck read bit still ends in
``BIST.FAIL``. The bench's own BIST flag rises seven cycles after the first
write, so a run opens at the start write's last SPI edge.

The first version went into sign-off's bench, and the first start of these
runs, on 12cba5d, failed sign-off's design check on it (``bench/inside``: the bench may not
reach inside the design). They were stopped 31 minutes in and the checker moved
out of the bench (0be6394): ``make bist-order`` runs the ``bist`` test with it
on A0's RTL and the grade's, ``make bist-netlist`` on the final netlist, and
``make bist-order-case`` on a copy of the RTL with the mutant's change, which
must fail. Sign-off's draws therefore still list 110; the project's run
catches it:

.. code-block:: text

   PASS bist_order_a0: March C- order at all 10 SRAMs, test bist: 5 frames checked in 785.4 us
   PASS bist_order_grade: March C- order at all 10 SRAMs, test bist: 5 frames checked in 705.1 us
   PASS case bist_order: ERROR [206693.4 ns, cycle 21291] March C- packet macro 0: write of all zeros at 0x020 in cycle 21285, expected write of all zeros at 0x000 (element 1, up: w0, operation 1 of the run)

Byte 0 of a UP is the CRC-8 of the stream's UP before it as sent. The bench
checked it from the sent words only where that UP lay whole in the same data
field. Each stream now keeps the sent words of its latest UP from one data
field to its next, and the first UP start of a field is checked against them,
or against zero after chip reset or BIST; the kept words must match the offset
that the headers give. ``workload`` and ``sched`` fail if they checked no such
UP (``sched`` needs one after a split UP). On the RTL before release 2.2's CRC
mend, the new check fails in ``bist``, ``iscr_wrap``, ``overflow``, ``resets``
and ``sched_turn``:

.. code-block:: text

   stream 0: UP at data field word 0 starts with 0x16, but the UP before it, at the end of the stream's previous data field (ISSY 0x801aaa, DNP 0), has CRC-8 0xc2

Runs
----

Each run is a clean clone of 0be6394 beside the locked files, with an empty
build folder, at ``THREADS=8``, the three side by side on one host. The
mutant draws with seeds 2 and 3 and the CI run of ``.ci/run`` on efbcb48
(968 s) ran beside them, so the runs took longer than R23 to R25 (A0 8,640 s
of sign-off against 5,979 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - R26
     - ``make gds``, then ``make signoff SIGNOFF_FLAGS="--record -j 3"`` and
       ``make check-cases``
     - SIGNOFF OPEN on ``electrical`` (spi_miso) alone, 28 checks pass,
       ``lock`` included; 67 own results, 44 view checks and the 16
       bad-input cases pass
   * - R27
     - ``make gds``, then ``make signoff-a1 SIGNOFF_FLAGS="--record -j 3"``
     - SIGNOFF OPEN on ``electrical`` (spi_miso) alone, 29 checks pass,
       ``lock`` and ``frozen`` included; patched paths, 67 own results, 44
       view checks, XOR and the A1 cases pass
   * - R28
     - ``make gds-120``, then ``make signoff-120 SIGNOFF_FLAGS="--record -j 3"``
     - SIGNOFF OPEN on ``electrical`` (spi_miso) alone, 28 checks pass;
       grade paths, port traces and their case, 67 own results and 44 view
       checks pass

The final DEFs of all three and A0's and the grade's GDS equal R23 to R25's
byte for byte; A1's GDS differs only in the library's date in its header.
The figures that sign-off wrote to ``runs/signoff.csv`` are unchanged. In
every final-netlist BIST run of ``make checks`` the March C- checker passed
all ten macros.

Sign-off's result lines are in ``signoff/r26_summary.txt``,
``signoff/r27_summary.txt`` and ``signoff/r28_summary.txt``.

Before and after
----------------

Timing, area, power, clock tree and IR are R23 to R25's, since the layouts
are the same. What moved is the testbench's time, and only with the host.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, R23
     - A0, R26
     - A1, R24
     - A1, R27
     - BBMUX-120, R25
     - BBMUX-120, R28
   * - bench, 12 runs (sign-off)
     - 20.8 s
     - 29.4 s
     - 20.9 s
     - 28.7 s
     - 21.0 s
     - 26.2 s
   * - line and branch coverage
     - 99.85 / 99.80%
     - 99.85 / 99.80%
     - 99.85 / 99.80%
     - 99.85 / 99.80%
     - 99.85 / 99.80%
     - 99.85 / 99.80%
   * - mutants, default draw
     - 30/30, 17/20
     - 30/30, 17/20
     - 30/30, 17/20
     - 30/30, 17/20
     - 29/30, 16/20
     - 29/30, 16/20

The bench's time grew with the host, not with the testbench. On this host,
idle, sign-off's bench alone took 32.9 s with release 2.3's testbench and
33.9 s with release 2.2's (79bcb99), against 20.8 s in R23 on the host of
that session. The budget is 40 s, so on a host like this one the twelve runs
leave about 7 s.

Mutants and what was left open
------------------------------

The default draws are R23 to R25's, with the same survivors, each proved by
``make proofs`` (96, 104 and 109 on A0 and A1; 26, 92, 97, 105 and 110 on the
grade). The draws with seeds 2 and 3 ran in the working tree at 0be6394
beside the runs (``signoff/r26_mutant_draws.txt``) and gave release 2.2's
figures and survivors: A0 29 of 30 and 19 of 20, then 28 of 30 and 17 of 20;
the grade the same, with 110 of its second draw still a survivor there,
because sign-off's bench cannot hold the checker. A draw made while the
checker was still in the bench (170f8cb) caught 110 in ``bist`` and gave the
grade's second draw 20 of 20. ``make bist-order-case`` shows the same change
caught by ``make bist-order``.

Left open or not covered: the checker is not part of sign-off's runs, so
sign-off's own mutant figure cannot count it; only the ``bist`` run starts a
BIST run, so the checker judges one run on each build; reads on a macro
before its first March operation are taken as the datapath's as long as they
come no later than the run's first operation on any macro; cycle numbers are
those of zero-delay simulation. The CRC-8 check meets a UP split between two
data fields only at an offset of 80 words, never a field that ends a split UP
without starting another, and no run disables and enables a stream between
two of its frames. The duplicates tool, run on the change from 79bcb99,
lists three pairs, all in the checker: its two ``bind`` statements, and
their port lists against those of the SRAM wrappers, since each names the
same macro pins. ``signoff run --release`` was not run.
