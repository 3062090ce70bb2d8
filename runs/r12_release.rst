R12: release 1.1
================

R12 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 55b6e2b. Release 1.1 changes the testbench, the specification and the
mutant proofs, and leaves the RTL, the constraints and the flow as they were in
R11. The layout stages were built in the same clone by ``make gds THREADS=8``
at 7a70ae6, whose flow inputs are those of 55b6e2b; after the clone moved to
55b6e2b, make found every layout stage up to date and ran the whole
``signoff run`` in the func, shift, capture and bist modes at the three
corners, then every own check and ``make views``, in 60 minutes on a shared
machine. The final DEF and the synthesized netlist are the same as R11's,
byte for byte. The excerpt is ``signoff/r12_summary.txt``.

The verdict was SIGNOFF OPEN, as in R11: 28 checks passed and ``electrical``
stayed open on the listed spi_miso row alone. ``record`` wrote the same 15
figures to ``runs/signoff.csv`` as R11 did. Every own check passed, and
``make views`` wrote and checked every view.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - setup / hold slack, every mode and corner (sign-off)
     - +0.898 / +0.079 ns
     - +0.898 / +0.079 ns
   * - bench runs, simulated time of the changed runs
     - 12 runs; keys 1,891 us, overflow 1,174 us, iscr_wrap 380 us,
       fifo_full 120 us, input_errors 816 us
     - 12 runs; keys 2,212 us, overflow 1,418 us, iscr_wrap 756 us,
       fifo_full 145 us, input_errors 829 us
   * - bench wall time, all runs (sign-off's figure)
     - 30.7 s
     - 44.0 s at a load average of about 10, see below
   * - gate level, coverage
     - 24 of 24, 99.85% / 99.80%
     - 24 of 24, 99.85% / 99.80%
   * - mutants, default draw, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - mutants, ``--seed 2``
     - 28 of 30, 19 of 20
     - 29 of 30 (25 set aside by sign-off), 19 of 20
   * - mutants, ``--seed 3``
     - 25 of 30 (below the bar of 26), 17 of 20
     - 28 of 30, 17 of 20
   * - ``make proofs``
     - 11 of 11 as expected, 264 s
     - 12 of 12 as expected, 262 s

Four cases were added to existing runs, since the sign-off allows twelve runs
at most. ``late_ladder`` in ``keys`` judges three one-packet streams at a pick
whose ISCR is known exactly (the chip reset is released on a falling clk edge)
and compares LATE_COUNT and STATUS.LATE with the late rule to the tick, using
each packet's stamp read back from its ISSY field. ``ring_meet`` in
``overflow`` aims seven packets of stream 2 at the slot frees of its own frame,
0.84 cycle apart, so that a commit and a free meet in one cycle at any
``in_clk`` phase, and then expects an empty data ring. ``past_due_run`` in
``iscr_wrap`` writes the ISCR past the due time of 36 packets in each of
streams 4 to 7 with the output quiet and reads the receiver-model occupancy
against one release every eight cycles, the rate that the specification now
states. ``input_errors`` and ``fifo_full`` check STATUS.IN_ERROR against the
corrected "Input port" text. Each new check was seen to fail on a bad input:
the first three on mutants 26, 30 and 5 of the third draw, the IN_ERROR checks
on flipped expectations.

The bench's wall time is sign-off's sum over the twelve runs, and it follows
the machine's load: the runs whose simulated time did not change took up to
1.8 times their R11 time in R12 (``bist`` 1.89 s against 3.40 s). Run again one after another with sign-off's own bench
binary and commands, at a load average of about 3 after R12 had ended, the
twelve runs took 27.2 s, each ending in BENCH PASS
(``signoff/r12_bench_quiet.txt``).

The two other draws were run after R12 on the same tree, each as ``signoff
run --only mutants --seed N`` with its own output folder
(``signoff/r12_mutant_draws.txt``). Of the third draw's survivors, 7 is now
proved equal at the core's ports (``snap_due``), and 24 (with 93 and 102 in
control logic) was proved in R11. 94 needs 65,535 drops of one stream and
stays open. In the second draw, sign-off's own analysis set 25 aside this time
(it survived in R11's run, and ``make proofs`` proves it equal), 95 is proved,
and 28 stays open. 28 delays a metadata refresh by a cycle, which shows at the
ports only when a pick's advance meets a past-due release run of stream 0 in
one alignment out of eight. The real design delays a release by one round at
such a pick too, when the picked stream shares the metadata macro, its model is
empty and some of its packets stay in the chip: the advance then requests both
of the picked stream's copies, the frame builder's first metadata read takes
the port two cycles later, and the running stream's oldest copy is granted
fourth, one cycle too late for its next visit. That was traced in the RTL and
seen in a scratch simulation of the metadata and model units, which is not kept
in the repository. The specification therefore fixes the release rate only
while no frame is in progress, and no test of it can catch 28.

After R12, commit 235ee5c bounded the testbench's stream loops in the test
process by a variable. The simulator had inlined every task into that process
and unrolled each constant loop, which made it one C++ function of 219,644
lines and the bench build in CI about 18 minutes; it is now 166,067 lines and
builds in 314 s at four jobs on an idle machine. The twelve runs took 28.9 s
one after another against 29.7 s for R12's own binary in the same conditions.
``.ci/run`` on a clean clone of 235ee5c passed in 609 s, with the default
mutant draw at 30 of 30 and 17 of 20, against 1,417 s on 55b6e2b.
Both other draws were run again on 235ee5c: the third gave 28 of 30 and 17 of
20 as before, and the second 28 of 30 and 19 of 20, because sign-off's own
analysis did not set mutant 25 aside this time (it is proved equal by ``make
proofs``). Both runs are in ``signoff/r12_mutant_draws.txt``.
