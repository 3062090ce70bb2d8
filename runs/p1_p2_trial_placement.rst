P1 and P2: trial placement and the lane count
=============================================

P1 placed the first full netlist (LANES = 8) at 103 MHz with scan flops, clock
gates, 5% derates and 0.3 ns setup uncertainty. It missed the 5% bound of the
period (-0.49 ns) on the scheduler lanes::

    Endpoint: u_core.u_sched.g_lane[6].u_lane.raw_slack_1[21]
    ...
              -1.535   slack (VIOLATED)
    wns max -1.53
    tns max -2.34

The path is the lane's first stage, ``head + DELAY - frame_end``, a 22-bit
three-operand sum that synthesis built as a ripple chain (about 20 AOI/OAI
levels after the snapshot register). Synthesis had judged it met, because its
wire estimate came out about 1.5 ns better than placement and it spends
estimated spare time on area.

Two changes went into P2. The scheduler now forms the due time ``h + DELAY``
ahead of its snapshot register (both operands are registers one cycle
earlier), so the lane's first stage holds a single subtraction. Synthesis
also aims 1.0 ns inside the core period (1.3 ns setup uncertainty in the
synthesis script only). The snapshot lost its 176 DELAY flops on the way.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - synthesized standard cells
     - 26,379
     - 26,056
   * - flip-flops
     - 6,682
     - 6,506
   * - worst slack at placement
     - -1.53 ns
     - +1.09 ns (a recovery check from ``spi_cs_n``)
   * - placed standard cells
     - not counted
     - 30,744 (735 spare cells, 4,914 repair buffers)
   * - utilization at the floorplan
     - 52.04%
     - 52.04%

The lane count follows the placed count. Synthesis gave 26,372 cells at
LANES = 8 and 23,427 at LANES = 4 (the same RTL before P2). P2 placed 30,744
standard cells at LANES = 8. The clock tree and hold repair are still to come
and will add roughly a thousand cells, so LANES = 4 would end near 28,700 and
LANES = 8 near 31,800. LANES = 8 comes nearest the planned 31,000 and stays.

Not checked in these runs: global routing (the placer's own overflow estimate
was 0.099), hold, and any corner but the slow one. The placed logic bunches in
the middle of the band at a placement density of 0.62, as the picture shows,
rather than spreading west to east along the data flow.

.. image:: trial_placement.png
   :width: 600
