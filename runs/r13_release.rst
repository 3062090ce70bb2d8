R13: release 1.2 candidate
==========================

R13 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 422e5e7. R14 repeated it on b882385, which adds one ``fifo_full`` trial
and became release 1.2 (:doc:`r14_release`). Release 1.2 changes the testbench, the specification and
``make test``, and leaves the RTL, the constraints and the flow as they were in
R11. ``make gds THREADS=8`` built the layout stages in the clone first (9
minutes), while the clone stood at 81ed306, whose flow inputs are those of
422e5e7. The clone then moved to 422e5e7, and ``make signoff`` found every
layout stage up to date and ran the whole ``signoff run`` in the func, shift,
capture and bist modes at the three corners, every own check and ``make
views``, in 44 minutes. The final DEF and the synthesized netlist are the
same as R11's and R12's, byte for byte (the merged GDS differs only in its
header's date). The excerpt is ``signoff/r13_summary.txt``.

The verdict was SIGNOFF OPEN, as in R11 and R12: 28 checks passed and
``electrical`` stayed open on the listed spi_miso row alone. ``record`` wrote
the same 15 figures to ``runs/signoff.csv`` as R12 did. Every own check
passed, and ``make views`` wrote and checked every view
(``signoff/r13_views_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - setup / hold slack, every mode and corner (sign-off)
     - +0.898 / +0.079 ns
     - +0.898 / +0.079 ns
   * - bench runs, simulated time of the changed runs
     - 12 runs; iscr_wrap 756 us, input_errors 829 us
     - 12 runs; iscr_wrap 1,053 us, input_errors 845 us
   * - bench wall time, all runs (sign-off's figure)
     - 44.0 s at a load average of about 10
     - 39.6 s at a load average of about 8
   * - gate level, coverage
     - 24 of 24, 99.85% / 99.80%
     - 24 of 24, 99.85% / 99.80%
   * - mutants, default draw, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - mutants, ``--seed 2``
     - 29 of 30 (25 set aside by sign-off), 19 of 20
     - 29 of 30, 19 of 20 (on 81ed306)
   * - mutants, ``--seed 3``
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (on 81ed306)
   * - ``make long-runs``
     - not in the project
     - ``drop_count`` passes, 5,434 us simulated

Two survivors were left after R12, and each is now caught. 28 of the second
draw delays a metadata refresh by a cycle when the round robin of metadata
macro 0 starts at the oldest copy of stream 1 and nothing before the head
copy of stream 1 asks. In a past-due run of stream 0 the refresh has two
cycles of slack before the stream's next visit, and the mutant spends one of
them; at a pick of stream 2 whose advance falls in the cycle of a stream-0
release, the head refresh of stream 2 and the frame builder's first metadata
read take the other, and the run loses a round. The real design keeps the
round there, and loses one only at a pick of a stream whose model is empty and
which keeps packets in the chip, since both of that stream's copies are then
refreshed. ``pick_in_run`` at the end of ``iscr_wrap`` sets up exactly that
pick. Because the difference is one release in a round of eight cycles, the
check needs the release schedule to the cycle, so the specification now gives
the visit cycles from the reset, the cycle a release shows in the occupancy,
and when an SPI write takes effect and a read takes its value (each through a
two-stage synchronizer). The bench places the ISCR write's 40th and the read's
8th SCLK edge in the middle of a core cycle and expects stream 0's occupancy
to be exactly 15 after 21 releases. The mutant reads 16. Of the four
alignments that a port request can reach, only this one catches the mutant,
and the other three passed in a scratch run of the design with no mutant on;
the bench keeps the one, since each case costs about 300 us of simulated time.

94 of the third draw removes the drop counter's stop at 65,535. The
``drop_count`` run fills the data ring of stream 1 with no frame requested and
sends 65,537 packets cut after their first word, which the adapter drops at
that word, and reads DROP_COUNT at 65,534 and after three more drops. The
mutant reads 1. The run simulates 5.4 ms, 13 s in Verilator and about a minute
in the four-state simulator, so it cannot join sign-off's runs, whose 40 s
budget the twelve nearly fill; ``make test`` runs it as ``make long-runs``,
and sign-off's own third draw still lists 94 as a survivor. Both draws were
run with ``signoff run --only mutants --seed N`` on 81ed306 before R13
(``signoff/r13_mutant_draws.txt``, with the failing ``drop_count`` run of
mutant 94).

Counting drops of cut packets showed that the bench model ignored what a cut
packet's first word had decided. The specification now says that those counts
stand, the model counts a deleted null packet in DNP and a full ring in
DROP_COUNT for a cut packet too, and both counters saturate in the model.
``input_errors`` gained a cut packet of a disabled stream and a cut null packet
of an NPD stream, and compares IN_ERROR with the model after the short cuts,
which now come 2 us after the input port leaves reset so that the model judges
them instead of the reset window. Each change was seen to fail once: the
flipped IN_ERROR expectation of the disabled stream, the model without the
DNP count (the next UP's DNP byte 4 against 3), the model without the drop
count (DROP_COUNT 65,534 against 0), and a model that sets IN_ERROR for cuts
within eight bytes.

The bench's wall time is sign-off's sum over the twelve runs. It came to 39.6 s
in R13 with the machine busy only with R13 itself, against 44.0 s in R12 at a
higher load. Run one after another with R13's own bench binary and commands at
a load average of about 0.5, the twelve runs took 32.4 s, each ending in BENCH
PASS (``signoff/r13_bench_quiet.txt``); R12's binary took 30.0 s the same way
on the same day. The margin under sign-off's 40 s is therefore small on a busy
machine.
``.ci/run`` on a clean clone of df2596c, the first commit with ``make
long-runs``, passed in 733 s on a busy machine.
