R5: make signoff from a clean checkout, recorded
================================================

R5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit a1af0f6 with an empty build folder. It ran synthesis, floorplan, scan,
power grid, placement, clock tree, routing, the ECO round, the final database
and the merged GDS with seal ring and fill, then the whole ``signoff run`` in
the three modes and three corners, and then ``make checks``. The whole took
57 minutes. The run wrote ``runs/signoff.csv``. The excerpt is
``signoff/r5_summary.txt``, and ``signoff/r5_pad_list.csv``,
``signoff/r5_spare_map.csv`` and ``signoff/r5_ir_report.rpt`` are the pad
list, spare-cell map and IR report that ``make checks`` wrote (the picture of
the spare map is ``spare_map.png``).

Sign-off ended with 28 checks passed, ``electrical`` open on its listed row
(spi_miso's 10.25 pF beyond the tri-state pad's 10 pF tables) and ``record``
failed only because its pending row had nothing left under it. That row is
removed. Every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
   * - setup slack, worst of every mode and corner (sign-off)
     - +0.861 ns (func, slow, spi_mosi to the SPI address register)
   * - hold slack, worst (sign-off)
     - +0.078 ns (func, fast, an SRAM data pin)
   * - clock latency, port skew, clock slew at typical (sign-off)
     - 2.64 ns, 0.187 ns, 103 ps
   * - clk insertion from the pad, skew over all 5,750 sinks (own check)
     - 2.902 ns, 0.442 ns
   * - IR drop (sign-off, workload power)
     - VDD 0.095%, VSS 0.069% (limit 1.6%)
   * - IR drop at 1.25 times the power (own check), workload and BIST on a row
     - 0.12% and 0.31%
   * - power at the workload (sign-off)
     - 30.1 mW, of which 23.1 mW in the pads
   * - placed standard cells, without fill and decap
     - 39,830 (cell area 730,811 um2)
   * - spare groups, share, farthest point
     - 81, 1.29%, 148.0 um
   * - decap and filler cells, filler runs that fit a decap
     - 208,455 together, none
   * - router markers, DRC markers, LVS
     - 0, 0, clean
   * - outline
     - core 3497.76 x 1598.94 um, die 4252 x 2558 um

The bench of this commit had nine runs. Commit efab220 added three runs for
the surviving mutants after R5 started; ``make bench`` on that commit passed
with 12 runs in 30.6 s of simulation, mutants 30 of 30 and 17 of 20, lines
99.85% and branches 99.80%. R5 itself read 28 of 30 and 16 of 20 with the old
bench.

Not covered by R5: the ``capture`` timing mode has no constraints, so the
scan capture cycle is untimed. Sign-off's ``clock_skew_ns`` figure (1.27 ns)
is not a bar and was not analysed. The 0.6 ns target is held by the own
check, which measures the spread of late arrivals of clk from the pad over
every sink at the slow corner, with the kit's nominal extraction rules.

R6: the same from the final code
--------------------------------

R6 is ``make signoff THREADS=8`` without ``--record`` on a fresh clone of
commit bdb63dc, which holds the twelve-run bench, the recorded figures and the
pending list without the record row. It took 46 minutes. The layout came out
exactly as in R5 (the same slack, area, wire length and power), so the flow
repeats at a fixed thread count. The verdict was SIGNOFF OPEN: 29 checks
passed, ``record`` among them with 17 of 17 figures within 2%, and
``electrical`` open on the spi_miso row alone. The gate-level runs passed 24
of 24 with the twelve runs, mutants read 30 of 30 and 17 of 20, coverage
99.85% of lines and 99.80% of branches, and every own check passed again. The
excerpt is ``signoff/r6_summary.txt``.
