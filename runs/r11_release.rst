R11: release 1.0
================

R11 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 9fa6e5e, with an empty build folder. It rebuilt the chip from the RTL
to the merged GDS, ran the whole ``signoff run`` in the func, shift, capture
and bist modes at the three corners, then every own check and ``make views``,
in 75 minutes on a shared machine. Its layout is the same as R10's, file for
file. The excerpt is ``signoff/r11_summary.txt``, and the pad list, spare map,
IR report and views summary of the run are beside it.

The verdict was SIGNOFF OPEN: 28 checks passed and ``electrical`` stayed open
on the listed spi_miso row alone (10.25 pF against tables that end at 10 pF).
``record`` wrote ``runs/signoff.csv`` from this run. Every own check passed, and
``make views`` wrote and checked every view, with sign-off's own SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R11
   * - setup / hold slack, every mode and corner (sign-off)
     - +0.861 / +0.078 ns, three modes
     - +0.898 / +0.079 ns, four modes
   * - timed endpoints, exceptions
     - 61,758, 22
     - 82,488, 25
   * - placed standard cells, cell area
     - 39,831, 730,811 um2
     - 36,108, 704,100 um2
   * - wire length
     - 3,996 mm
     - 3,822 mm
   * - power at the slow corner, IR drop VDD / VSS (sign-off)
     - 30.1 mW, 0.095% / 0.069%
     - 30.2 mW, 0.097% / 0.071%
   * - clk insertion / skew, slow corner (own check)
     - 2.902 / 0.442 ns, nominal extraction
     - 2.994 / 0.399 ns, sign-off's parasitics and derates
   * - spare share, farthest point
     - 1.29%, 148.0 um
     - 1.34%, 148.0 um
   * - bench simulation, gate level, coverage
     - 27.1 s, 24 of 24, 99.85% / 99.80%
     - 30.7 s, 24 of 24, 99.85% / 99.80%
   * - mutants, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

The new own checks of this release all passed on the final netlist: memory
BIST with every one of the ten SRAMs passing by instance name, and the resets
test from a random start state (seed 7) on the RTL and on the final netlist.

``signoff run --release`` was tried once, on the same build, with its own
output folder. It ended SIGNOFF FAIL on two checks: ``electrical``, because at
a release nothing may stay open and the spi_miso row is open, and ``record``,
because the checkout it read still held R5's figures (cell area, wire length,
exceptions and timed endpoints differ), which R11 has since replaced. All
other checks passed as in the main run. Its excerpt is
``signoff/r11_release_summary.txt``.

On the same build, ``make check-cases`` caught every one of its 13 bad inputs
(a broken scan chain, a late SRAM clock, a missing macro, a stray cell, a
missing spare group, a missing decap, swapped pads, close TopMetal2 lines, one
supply pad, a stuck SRAM bit under BIST, a stuck core reset, a lost register
reset, a missing timing report), and ``make check-view-cases`` caught every
damaged view. The missing-macro case first stopped on the shared tie nets,
which are held against repair; commit 39c76e0's fix to the case itself was
applied to the clone for these two runs. ``make proofs`` passed 11 of 11 as
expected in 264 s, the caught mutant's property failing as it must, and
``make pin-windows`` gave the windows at the pins that the integration notes
list. The layout picture and the placement picture by unit are drawn from
R11's final DEF.

The other two mutant draws were run on the release build too, each as
``signoff run --only mutants --seed N`` with its own output folder. With
``--seed 2`` the benches caught 28 of 30 and 19 of 20 (pass), with survivors 25
and 95, which ``make proofs`` shows equal at the core's ports, and 28, which
stays open. With ``--seed 3`` they caught 25 of 30, one below the bar of 26, and
17 of 20: of its survivors 24, 93 and 102 are proved equal, and 5, 7, 26, 30 and
94 stay open (README, "Open").
