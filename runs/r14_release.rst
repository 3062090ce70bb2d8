R14: release 1.2
================

R14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in R13's clone after
it moved to commit b882385, which adds one trial to the testbench's
``fifo_full`` run (:doc:`r13_release` has the rest of release 1.2). Every
layout stage was up to date, and the whole ``signoff run`` in the func, shift,
capture and bist modes at the three corners, every own check and ``make
views`` took 51 minutes. The final DEF and the synthesized netlist are R13's,
byte for byte, and ``record`` wrote the same 15 figures to
``runs/signoff.csv``. The excerpt is ``signoff/r14_summary.txt``.

The verdict was SIGNOFF OPEN: 28 checks passed and ``electrical`` stayed open
on the listed spi_miso row alone. Every own check passed, and ``make views``
wrote and checked every view (``signoff/r14_views_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - setup / hold slack, every mode and corner (sign-off)
     - +0.898 / +0.079 ns
     - +0.898 / +0.079 ns
   * - ``fifo_full``, simulated time
     - 145 us
     - 161 us
   * - bench wall time, all runs (sign-off's figure)
     - 39.6 s at a load average of about 8
     - 42.7 s at a load average of 9 to 11, with sign-off's note that over
       40 s makes gatesim and mutants slow
   * - gate level, coverage
     - 24 of 24, 99.85% / 99.80%
     - 24 of 24, 99.85% / 99.80%
   * - mutants, default draw, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

The new trial fills the input FIFO with a packet's last word while ``clk`` is
stopped and then sends two whole packets. The first loses its first word, and
the second completes its first word while the abort word waits, so both must
vanish and ``STATUS.IN_ERROR`` must stay clear (the specification's "Input
FIFO overflow" table). A flipped IN_ERROR expectation failed there once.

The bench's wall time moved with the host more than with the testbench. Run
one after another after R14 on an otherwise idle machine, R14's own binary took
45.0 s and then 42.7 s for the twelve runs, and R12's binary 35.9 s, against
30.0 s for R12's binary earlier on the same day; two repeats of the ``keys``
run alone took 7.3 s and 5.6 s (``signoff/r14_bench_quiet.txt``). The twelve
runs therefore stand near sign-off's 40 s, and over it when the host is slow.
