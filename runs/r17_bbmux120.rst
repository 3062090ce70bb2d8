R17: speed grade BBMUX-120, release 2.0
========================================

R17 is ``make signoff-120 THREADS=8 SIGNOFF_FLAGS="--record -j 7"`` on a
clean clone of commit e97750d with an empty build folder. It synthesized A1's
RTL with the grade's define for 8.333 ns, built the layout to its merged GDS,
ran the whole ``signoff run signoff/bbmux120.toml`` in the func, shift,
capture and bist modes at the three corners, then ``make grade-paths-120``,
every own check and ``make views-120``, in 80 minutes. ``make check-cases-120``
ran afterwards on the same build. Its first attempt missed the late SRAM clock
case, which read A0's parasitics and failed on the missing files instead of on
skew; with 150b407 every case was caught, the grade's tight-clock case for
``scripts/grade_paths.tcl`` included (``signoff/r17_check_cases.txt``). The clone stood where sign-off finds no
locked files beside it, so ``lock`` was not applicable there; ``signoff lock``
in the project passed. The excerpts are in ``signoff/r17_*.txt``; the worst
setup path (macro 2's read, +0.148 ns) and the worst hold path (a data input
of macro 0, +0.060 ns at the fast corner) are in
``signoff/r17_worst_paths.txt``.

The verdict was SIGNOFF OPEN. 23 checks passed, and five stayed open on the
rows of ``tb/pending``: ``electrical`` on spi_miso's load (12 items, as in
BBMUX), and ``bench``, ``gatesim``, ``mutants`` and ``coverage`` on the runs
``sched_turn`` and ``iscr_wrap``. Those two fail at 8.333 ns on their own
traffic preconditions, which the locked testbench times in nanoseconds, at the
same cycles (126,813 and 79,620) on A1's RTL, on the grade's RTL and on both
of its netlists. Every own check passed, and so did the 48 results of
``make grade-paths-120``. ``record`` wrote the grade's 15 figures to
``runs/signoff.csv`` under ``bbmux120``.

Study
-----

Before any change, two timings of A1 at 8.333 ns showed what binds
(``signoff/r17_study_r15_at_8333.txt`` and ``signoff/r17_study_cts_groups.txt``,
both by ``scripts/path_groups.tcl``). R15's routed layout, built for 9.708 ns,
fails at 545 ends in 11 groups, worst ``out_req`` to ``req_pending`` at
-1.821 ns behind four hold delay cells, then the scheduler's due time at
-0.485 ns and the 512 capture registers of the packet SRAMs at -0.464 ns. A1's
RTL synthesized for 8.333 ns and taken through placement and the clock tree
(run G0, on d9dc79e with the grade's constraints) fails only at those 512
capture registers, by 0.379 ns. Repair at the grade's period closes every
logic group, so the RTL changes only the capture stage and the ``out_req``
path (36d9b5b), and the flow adds the SRAM read clock (190e9fb).

The twelve testbench runs at 8.333 ns on A1's RTL and on the grade's RTL wrote
the same logs line for line, both failing ``sched_turn`` and ``iscr_wrap``
at the same cycle, and the grade's RTL passes all twelve at 9.708 ns. The logs
hold the frame counts and each run's verdict, not a trace of every port, so
this supports but does not prove that the grade changes no cycle at the ports.

Closure
-------

The first placed and routed grade layout met setup at -0.004 ns on its worst
SRAM read: the tree stage had set each SRAM clock pin 0.28 to 0.35 ns ahead of
its capture registers on estimated wires, but on routed wires the lead was
0.09 to 0.23 ns, and the SRAM pins were already the earliest sinks, 0.49 ns
below the latest. The ECO round now puts one or two buffers behind each
capture clock gate instead, up to the latest other sink (190e9fb). Trial T1,
a sign-off of that layout on the working tree, then missed setup by 0.209 ns
at ``bist_ebit_q[2]`` to ``bist_fail_q[1]``, where a NAND4 and a NOR4 of
strength 1 drove long wires with 1.6 to 1.8 ns edges and our extraction read
+0.091 ns. The grade's round now sharpens every signal edge to 1.2 ns before
repair, which resized 78 cells and buffered 67 nets (194370e). T1's own checks
also found eight tree buffers without load, one above each SRAM leaf that the
tree stage had removed, and fifteen ECO buffers outside every category of the
cell breakdown (e97750d). ``signoff/t1_summary.txt`` has T1's lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1 (190e9fb, working tree)
     - R17 (e97750d, clean clone)
   * - setup / hold slack, every mode and corner (sign-off)
     - -0.209 / +0.064 ns
     - +0.148 / +0.060 ns
   * - worst SRAM read setup, func, slow (``grade_paths``)
     - about +0.08 ns (our extraction)
     - +0.123 ns (``g_macro[2]``)
   * - SRAM pin lead over its capture registers, late arrivals
     - 0.19 to 0.44 ns
     - 0.23 to 0.47 ns
   * - clk insertion / skew, slow (own check)
     - 3.054 / 0.543 ns
     - 3.021 / 0.504 ns
   * - clock nets without parasitics (own check)
     - 8
     - 0
   * - placed standard cells
     - 35,775
     - 35,810
   * - IR drop, sign-off at the workload
     - 0.110%
     - 0.106% at 34.3 mW

Results
-------

.. list-table::
   :header-rows: 1

   * - Path group (``make grade-paths-120``, sign-off's parasitics)
     - Setup, slow corner
     - Hold, fast corner
   * - SRAM read, per macro
     - +0.123 to +0.281 ns
     - +2.348 ns
   * - SRAM inputs (address, data, write, enables)
     - +1.284 ns (metadata ``A_ADDR``), ``A_WEN`` +4.793 ns
     - +0.039 ns
   * - output words (18 ports)
     - +1.133 ns (``out_data[3]``)
     - +0.139 ns
   * - ``out_req``
     - +1.368 ns
     - +2.221 ns in func, +0.340 ns in capture (``req_test_q``)

The clk tree measured 3.021 ns of insertion and 0.504 ns of skew at the slow
corner on sign-off's parasitics, from the SRAM clock pin of macro 0 (2.518 ns)
to a capture register of macro 6 (3.021 ns). The static IR drop at 1.25 times
the workload's power at 120 MHz is 0.13% on VDD and 0.09% on VSS, and 0.34%
with BIST on the north row. Scan shifts through four chains of 1,642 flops
(one more than A1, ``req_test_q``), BIST passes on all ten SRAMs of the final
netlist, and the resets test from a random start passes on the RTL and the
final netlist, all at 8.333 ns. Utilization is 51.92% from the synthesized
cells and the macros, against BBMUX's 52.00%, and 53.69% with all 35,810
placed cells. Spares take 1.35% of the cell area, 148.0 um from any point.

The bench-based figures that sign-off cannot take at 8.333 ns were taken on
the grade's RTL at 9.708 ns (``signoff run signoff/bbmux120.toml -D
bench_clock=_at_103 --only bench,mutants,coverage``, in
``signoff/r17_mutant_draws.txt``): all twelve runs pass, lines 99.85% and
branches 99.80%, mutants 30 of 30 and 15 of 20. Of the five survivors, three
are the mutations of A0's survivors 96, 104 and 109 of the same draw in the
unchanged metadata unit, which ``make proofs`` proves equal at the core's
ports for A0's RTL, one is ``head_issue[6]`` inverted in the metadata unit,
and one is the grade's own: ``test_mode`` stuck at 1 in ``req_test_q``'s input, which
changes nothing in use because ``req_test_q`` is read only in test mode. Neither
of the last two was proved. That run also reports the pending rows as
matching nothing, which is expected where every run passes.

The three mutant draws of BBMUX were run again on the RTL and bench of the
release (default, ``--seed 2`` and ``--seed 3``) and gave 30/30 and 17/20,
29/30 and 19/20, and 28/30 and 17/20 with the same survivors as before.

What was not run: ``signoff run --release``, since rows stay open; a port
trace comparison of A1 and the grade in place of the log comparison.
