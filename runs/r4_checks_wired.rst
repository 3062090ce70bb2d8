R4: spare groups, decap and the own checks in make signoff
==========================================================

R4 is ``make signoff`` at commit c00a8cc: the flow to the merged GDS, the
whole ``signoff run`` and then ``make checks``. It is the first run whose
spare groups follow the reach rule, whose decap goes under the placement
blockages beside the metadata SRAMs, and whose clock tree balances the output
port's direct leaf. The excerpt is ``signoff/r4_summary.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - sign-off checks passed
     - 25
     - 28
   * - setup slack, worst (sign-off)
     - +0.422 ns
     - +0.836 ns
   * - hold slack, worst (sign-off)
     - +0.083 ns
     - +0.084 ns
   * - clk insertion / skew over every sink (own check)
     - 2.763 / 0.279 ns
     - 2.870 / 0.422 ns
   * - spare groups, share, farthest point
     - 105, 1.64%, 470 um
     - 81, 1.29%, 148 um
   * - filler runs wide enough for a decap
     - 215
     - 0
   * - IR drop at 1.25 times the workload / BIST on a row (own check)
     - 0.10% / 0.28%
     - 0.12% / 0.31%

Sign-off failed on ``electrical`` alone, apart from the open record. Beside
the listed spi_miso load, one SRAM data pin (A_DIN[7] of stream 0) had a slew
of 0.624 ns against 0.595 ns at the slow corner. Its driver is a buf_1 that
hold repair placed after the design repair, and R3's miss had the same cause.
Commit a1af0f6 runs the design repair again after hold repair. On a trial
build of that commit, ``signoff run --only electrical,slack`` left only the
spi_miso row, with setup +0.861 ns and hold +0.078 ns.

Every own check passed. The skew rose from 0.279 to 0.422 ns with the new
spare placement, because the spare flops and the moved groups change the
leaves of the gated branches. The clock fix alone had given 0.250 ns on the
previous placement.
