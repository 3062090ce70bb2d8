R2: the first whole sign-off run
================================

R2 is ``make signoff`` at commit 8a4bd4d (RTL of 3281fdc): the flow from
synthesis through the ECO round, the final database, the merged GDS with
seal ring and fill, and the whole ``signoff run`` on it, about 70 minutes of
sign-off at patience 4. The verdict was SIGNOFF FAIL with 25 checks passed,
electrical open on its listed row, and routing, drc, lvs and record failed.
The summary is in ``signoff/r2_summary.txt`` beside this record.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R2
   * - setup slack, worst of every mode and corner
     - +0.755 ns (func, slow)
   * - hold slack, worst
     - +0.092 ns (shift, fast)
   * - clock latency at the registers (clk, slow)
     - 2.84 ns
   * - clock slew at the typical corner
     - 86.5 ps
   * - port skew
     - 0.23 ns
   * - IR drop at the workload's power, VDD / VSS
     - 0.087% / 0.056% (limit 1.6%)
   * - power at the workload
     - 30.1 mW, of which 23.1 mW in the pads
   * - coverage, lines / branches
     - 99.85% / 99.39%
   * - mutants, all / control
     - 28 of 30 / 16 of 20
   * - placed cells (no fill, decap or tap)
     - 39,886
   * - router markers, opens, shorts
     - 0, 0, 0
   * - DRC markers
     - 353, all Pad.fR exit-length rules at the bond pads

What failed, and why:

* ``routing:top_layer``: the 42 signal ports are terminals on their bond
  pads' TopMetal2. No signal wire runs above Metal5.
* ``drc:rule/Pad.fR_*``: the bond pads abut their I/O cells without the
  recommended 7 um of exit metal on Metal3 to TopMetal2.
* ``lvs:macro/bondpad_70x70``: the bond-pad abstract, taken from the open
  flow's IHP platform because the kit ships none, declares its pin on Metal2
  while its layout has no Metal2 there.
* ``electrical:capacitance``: spi_miso's pad drives 10.25 pF, beyond the 10 pF
  end of the tri-state pad's tables (listed as open before the run).
* ``record``: there is no runs/signoff.csv yet; it needs a run with
  ``--record``.

All of them stand in signoff/pending. The first three share one fix, a
bond-pad view of the project's own with the ports on its lower metal and the
bond pads set 7 um out from their cells, which needs a new floorplan and a
new run.

Not checked in R2: the project's own scripts for the scan shift simulation,
clock insertion and skew over every sink, spare-cell coverage, decap and
filler coverage, TopMetal2 spacing, the pad list and the IR report with BIST
activity are written but not yet run by ``make signoff``. Sign-off's own
``clock_skew_ns`` figure reads 1.26 ns, which is not its limit, while the
flow's report of the clk tree gives 0.46 ns over its sinks; the project's
clock script that would settle the 0.6 ns target was not run. The placed
cell count is 29% over the planned 31,000, with 5,059 placement repair
buffers, 1,252 hold buffers and 1,537 clock-tree cells (LANES = 8, chosen on
the trial placement's 30,744).
