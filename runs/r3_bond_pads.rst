R3: the chip's own bond pad
===========================

R3 is ``make gds`` and the whole ``signoff run`` at commit 3839cda, the first
layout with the bond pad of ``flow/bondpad.py``. In R2 the bond pads came
from the open flow's platform and abutted their I/O cells, so three checks
failed on the pad ring. The new pad is 70 x 77 um, a 70 um square pad with a
7 um bridge of Metal3 to TopMetal2 toward its I/O cell, and its port stands
on Metal5. The excerpt of the run is ``signoff/r3_summary.txt`` beside this
record.

Before the full run, a small layout of three I/O cells with the new pads
passed the kit's BEOL deck with its recommended rules, while the same pad
without the bridge failed Pad.fR on Metal3, Metal4, Metal5, TopMetal1 and
TopMetal2 (the kit's I/O cells bring only 3 um of those metals to their
edge).

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - R2
     - R3
   * - ``routing:top_layer``
     - 42 ports on TopMetal2
     - pass
   * - ``drc`` Pad.fR markers
     - 353
     - 0
   * - ``lvs`` bond-pad view
     - one fault (Metal2 pin without layout)
     - pass
   * - setup slack, worst
     - +0.755 ns
     - +0.422 ns (func, slow, u_meta to u_sched)
   * - hold slack, worst
     - +0.092 ns
     - +0.083 ns
   * - die
     - 4238 x 2544 um
     - 4252 x 2558 um
   * - verdict
     - FAIL, 25 checks passed
     - FAIL, 25 checks passed

R3 still failed, for these reasons:

* The rows for the three bond-pad items stood in signoff/pending although
  nothing failed under them. They are removed.
* ``electrical`` has a new miss, the slew at A_WEN of the SRAM of stream 4
  (0.607 ns against 0.595 ns at the slow corner). A hold delay cell
  (sg13g2_dlygate4sd1_1) drives that pin directly. The ECO round's design
  repair runs without a slew margin and on estimated wires in a clean build.
* spi_miso's 10.25 pF stays open, as listed.
* ``record`` stays open until a run with ``--record``.

The project's own checks (``make checks``) ran on the same layout: scan
shift, four-state run, clock insertion (2.763 ns) and skew (0.279 ns),
utilization (52.00%), TopMetal2 spacing, pad list and IR report passed, and
spare share (1.64%), spare reach (470 um at the southwest corner) and decap
under the placement blockages (215 filler runs) failed.
