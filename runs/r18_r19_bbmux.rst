R18 and R19: BBMUX's revisions A0 and A1 from the tree of release 2.0
=======================================================================

The grade's changes touch files that A0 and A1 also read: the functional
constraints, the layout settings, the clock-tree and ECO scripts, the sign-off
configuration and the RTL of the capture stage and the output port. Each is
behind the grade's define or ``BBMUX_GRADE=120``. R18 and R19 rebuilt both
revisions from clean clones to show that nothing of A0 or A1 moved.

R18 is ``make signoff-a1 THREADS=8 SIGNOFF_FLAGS="--record -j 5"`` on a clean
clone of 194370e. It built A0 from the RTL to its merged GDS and A1 on A0's
final database, ran A1's whole sign-off and its own checks, and was stopped
there. A0's synthesized netlist and final DEF were R15's byte for byte (DEF
sha256 288db706ff1a63cd...). A1's sign-off passed every check that R16 passed
but ``electrical``, which failed instead of staying open: at 194370e the row
for spi_miso's load had left ``signoff/pending`` without yet reaching
``tb/pending``, where be14cfb put it. ``signoff/r18_summary.txt`` has its
lines.

R19 is the same command on a clean clone of e97750d, the commit of R17, run to
its end: A1's sign-off, ``make eco-paths-a1``, ``make checks-a1``, ``make
views-a1``, ``make xor-a1`` and ``make a1-cases``. A0's synthesized netlist
and final DEF are again R15's byte for byte, and A1's synthesized netlist and
final DEF are R16's byte for byte. The verdict was R16's: SIGNOFF OPEN with
29 checks passing, ``lock`` and ``frozen`` (15 of 15) included, and
``electrical`` open on the spi_miso row alone, with setup +0.898 ns and hold
+0.079 ns in every mode and corner. The patched paths keep +2.346 ns of setup
and +0.436 ns of hold at the slow corner, every own check passed, the 44 view
checks passed, the XOR differs on Metal1 to Metal3, Via1 and Via2 alone, and
every A1 bad-input case was caught. ``record`` wrote A1's figures, and
``runs/signoff.csv`` stayed as it was. The run took 116 minutes beside other runs, and
``signoff/r19_summary.txt`` has its lines.

R18's clone stood where sign-off finds no locked files beside it, so its
``lock`` was not applicable; R19's clone stood beside them and ``lock``
passed.
