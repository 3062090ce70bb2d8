R23 to R25: release 2.2, three RTL mends and three new layouts
==================================================================

Release 2.2 mends three defects of the RTL. The CRC-8 that replaces a UP's
sync byte covered packet bytes 1 to 187 only, where EN 302 307-1 5.1.4 and
annex D.3 ask for the UP's UPL - 8 bits, so its ISSY and DNP bytes were left
out and a standard receiver rejected every UP after a stream's first. A frame
request sampled 1 to 4 ``out_clk`` rises before a frame's last word waited
for the end of the frame and launched at ``R + 6``, where ``k + 6`` was due.
The RTL's assertions fired in scan test, where scan data puts arbitrary
values into every register. The first two change cells, so A0 and BBMUX-120
were laid out again from the RTL and A1 was patched again on the new A0.

Cause and fix
-------------

- The adapter formed the CRC of the 24th word from bytes 184 to 187 alone
  (``crc_final``). It now runs the CRC on over ``{bytes 184 to 187, 2'b10,
  ISCR, DNP}``, a 64-bit step with the same masks as every other word, since
  the packet's ISCR and its DNP count are both known when the last word is
  taken. The masks became constants, because the extra step took the
  elaboration past the proof flow's loop limit; synthesis writes the same
  netlist either way.
- The frame builder started a pick on a waiting request only with the port
  idle or at the one frame count ``AHEAD_AT``. A request registered after that
  count matched neither until the output stage had drained. The pick now
  starts once no pick is pending and the frame, if any, has reached
  ``AHEAD_AT``.
- The assertions of seven modules now have ``test_mode`` in their disable
  condition. ``test_mode`` reaches those modules as a port that drives no
  cell.

The testbench checks came first (commit 5c2a3ec) and failed on the RTL before
the mends, in 10 of 12 runs on the CRC and in ``test_mode`` on the CRC, on
all four late requests and on the assertions in the scan session:

.. code-block:: text

   ERROR [317338.7 ns, cycle 31978] stream 3: UP at data field word 192 starts with 0x9f, but the UP before it (ISSY 0x800136, DNP 2) has CRC-8 0x34
   ERROR [317455.2 ns, cycle 31990] request sampled 1 out_clk rises before a frame's last word: first word 6 rises after the last word, expected 5
   ERROR: .../rtl/bbmux_buffer.sv:354: [ProcAssertFail] concurrent assertion failed   (g_count[0])

On the mended RTL all twelve runs pass on A0, A1 and BBMUX-120, the port
traces of A1 and the grade are equal in every cycle of all twelve runs (the
``test_mode`` run now ends in functional mode and is compared whole), the
one-cycle ``out_req`` case is still caught in ``resets`` and ``sched``, and
``make proofs`` passed 23 of 23 before the proof below was added.

Runs
----

Each run is a clean clone of baf6822 beside the locked files, with an empty
build folder, at ``THREADS=8``, the three side by side on one host. R24 built
A0 again in its own clone; its final DEF is R23's byte for byte, and a trial
build in the working tree before the runs gave the same DEFs for A0 and the
grade.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - R23
     - ``make gds``, then ``make signoff SIGNOFF_FLAGS="--record -j 3"`` and
       ``make check-cases``
     - SIGNOFF OPEN on ``electrical`` (spi_miso) alone, 28 checks pass,
       ``lock`` included; 67 own results, 44 view checks and the 16
       bad-input cases pass
   * - R24
     - ``make gds``, then ``make signoff-a1 SIGNOFF_FLAGS="--record -j 3"``
     - SIGNOFF OPEN on ``electrical`` (spi_miso) alone, 29 checks pass,
       ``lock`` and ``frozen`` included; patched paths, checks, 44 view
       checks, XOR and the 9 A1 cases pass
   * - R25
     - ``make gds-120``, then ``make signoff-120 SIGNOFF_FLAGS="--record -j 3"``
     - SIGNOFF OPEN on ``electrical`` (spi_miso) alone, 28 checks pass;
       grade paths, port traces and their case, own checks and 44 view checks
       pass

Sign-off's result lines are in ``signoff/r23_summary.txt``,
``signoff/r24_summary.txt`` and ``signoff/r25_summary.txt``.

Before and after
----------------

Release 2.1's figures are R21 (A0) and R20 (BBMUX-120). Timing is sign-off's
at the slow corner for setup and the worst corner for hold; insertion and
skew are the own clock check's at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, R21
     - A0, R23
     - BBMUX-120, R20
     - BBMUX-120, R25
   * - synthesized cells (sign-off)
     - 26,369
     - 26,467
     - 26,089
     - 26,160
   * - placed standard cells, area
     - 36,108, 704,100 um2
     - 36,504, 712,567 um2
     - 35,810, 698,780 um2
     - 35,929, 707,656 um2
   * - worst setup
     - +0.898 ns
     - +0.459 ns (``out_req`` to ``req_pending``)
     - +0.148 ns
     - +0.203 ns (SRAM read, estimate)
   * - worst hold
     - +0.079 ns
     - +0.068 ns (SRAM input, estimate)
     - +0.060 ns
     - +0.043 ns (SRAM input, estimate)
   * - SRAM read (grade path report)
     -
     -
     - +0.123 ns, macro 2
     - +0.187 ns, macro 0 (estimate)
   * - clk insertion / skew
     - 2.994 / 0.399 ns
     - 3.440 / 0.531 ns
     - 3.021 / 0.504 ns
     - 3.330 / 0.513 ns
   * - power at the workload (sign-off)
     - 30.22 mW
     - 30.54 mW
     - 34.69 mW
     - 35.19 mW
   * - bench, 12 runs (sign-off)
     - 34.9 s
     - 20.8 s
     - 25.2 s
     - 21.0 s

A0's worst setup is now the ``out_req`` input, which carries six delay cells
(3.8 ns at the slow corner) from the hold repair of scan capture, the path of
design review T1; in R21 that path had +1.383 ns. The clock insertion rose by
0.45 ns, with the latest sink at the output port's ``out_data[0]`` register,
and leaves 60 ps to the 3.5 ns limit. The bench is faster on this host than
on the one of R21, although the ``test_mode`` run is longer.

A1's patch (R24) now uses spare groups 21 and 9: five spares, 12 nets on
Metal1 to Metal3, no neighbour released, the patched paths at least
+1.582 ns of setup and +0.198 ns of hold, seven GDS layers changed, all of
them Metal1 to Metal3, Via1 and Via2. ``A1_PATCH_AREA`` moved with it
(a863469) so that ``make xor-a1`` draws the new area (``a1_patch.png``).
In A1 ``cfg_ccm`` is now the 727th flop from ``in_data[1]`` in chain 1.

Mutants and what was left open
------------------------------

The default draws caught 30 of 30 and 17 of 20 on A0 and A1, with the
survivors 96, 104 and 109 that ``make proofs`` proves, and 29 of 30 and 16 of
20 on the grade. The grade's survivors 92, 97, 105 and 110 are those of
release 2.1's draw; 26 is new (stream 4's ``oldest_return`` stuck at 1 where
the oldest copy's flags take a return). ``oldest_return_high_4_120`` proves
it equal after the release commit (a863469), and fails with the property
turned round. ``make proofs`` then passed 24 of 24.

The draws with seeds 2 and 3 ran on the clones after the runs
(``signoff/r23_mutant_draws.txt``). A0 drew 29 of 30 and 19 of 20, then 28
of 30 and 17 of 20, with the survivors of release 2.1's draws (25, 94; 6, 24,
93, 94, 102), each proved or, for 94 of the third draw, caught by
``drop_count``. The grade drew the same, with the same survivors except 110
of the second draw in place of 94, and 94 of the third. ``drop_count`` was
run on a copy of the grade's RTL with mutant 94 at 8.333 ns and failed
(``two drops beyond the counter's limit: stream 1 DROP_COUNT 1, expected
65535``), and passed on the grade's RTL. Mutant 110 inverts bit 5 of the BIST
address, so BIST visits the rows in another order whose down elements still
run exactly against its up elements. A working SRAM returns the same data to
March C- in that order, so no run can see the mutant at the pins; it has no
test and no proof and is listed.

Not run or not covered: ``signoff run --release``; a late request with fewer
than eight lanes, which no build has; RTL assertion checks of functional
cycles in test mode, which the mend turns off with the rest; a CRC-8 check
from the sent words across two frames (the reference model covers it).
