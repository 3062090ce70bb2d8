R7: clock insertion and skew on sign-off's parasitics
=====================================================

R7 is the clock-tree check run again on R6's layout, after the check was
moved from the kit's nominal extraction to sign-off's own parasitics. It ran
as ``make checks CHECKS=clock_tree THREADS=2``, with R6's final layout and
R6's sign-off parasitics linked into the build folder, and took 9 s for both
modes at all three corners. No stage of the flow ran.

The check now reads each corner's SPEF from ``build/signoff/bbmux/parasitics``
and fails if it is missing or older than the final DEF or database, so it
never falls back to an extraction of its own. Every net of the clock network
inside the chip must be annotated. Each mode and corner is timed in a session
of its own with the mode's SDC, which sets the 5% early and late derates on
cells and nets. Insertion and skew are measured in ``func`` and ``capture``
at the slow, typical and fast corners, over every sink of clk, SRAM clock
pins and lockup latches included.

How the figures are taken
-------------------------

Arrivals are those of the rising clock edge at each sink pin, counted from
the pad pin of the clk pad. For a lockup latch that is its closing edge.
Insertion is the latest late arrival. Skew is the latest late arrival minus
the earliest late arrival over the same sinks, so both ends carry the late
derate and the figure is 1.05 times the underated spread (0.417 ns becomes
0.438 ns at the slow corner). We read the specification's 0.6 ns as this
figure, a balance target for one edge of one tree. On-chip variation between
a launching and a capturing sink is already in sign-off's path slacks, with
credit for the shared trunk. The latest late arrival minus the earliest early
one counts 10% of the whole shared path as skew, so the check prints it only
as information (``window``), at 0.732 ns at the slow corner.

In ``capture`` the in_clk and spi_sclk registers reach clk through the test
clock muxes. They are listed against the core's sinks, and the 0.6 ns limit
is applied to the core's sinks, the same 5,750 as in ``func``. The
specification sets no bound on the muxed domains, whose capture registers sit
on the first level of the in_clk tree on purpose. Their paths into and out of
the core are same-edge paths in ``capture`` and are judged by that mode's
hold slack.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (R6 layout, slow corner)
     - Before, nominal extraction
     - R7, sign-off's parasitics
   * - clk insertion from the pad, ``func``
     - 2.902 ns
     - 2.944 ns (``u_core.u_framer.frame_cnt_q[11]``)
   * - skew over 5,750 sinks, ``func``
     - 0.442 ns
     - 0.438 ns (from ``scan_lockup_2_5`` at 2.506 ns)
   * - late minus early over the same sinks
     - not measured
     - 0.732 ns
   * - SRAM clock pins, registers and latches, ``func``
     - 2.552 to 2.689 ns (SRAM pins only)
     - 2.582 to 2.748 ns, 2.506 to 2.944 ns
   * - insertion over 6,587 sinks, core skew, ``capture``
     - not measured
     - 2.944 ns, 0.438 ns
   * - in_clk's 721 and spi_sclk's 116 sinks, ``capture``
     - not measured
     - 2.045 to 2.898 ns and 2.568 to 2.661 ns
   * - spread over all 6,587 sinks, ``capture``
     - not measured
     - 0.899 ns (not bounded)

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion, ``func`` / ``capture``
     - Skew (limit 0.6 ns)
     - Window
     - Spread in ``capture``
   * - slow_1p08V_125C
     - 2.944 / 2.944 ns
     - 0.438 ns
     - 0.732 ns
     - 0.899 ns
   * - typ_1p20V_25C
     - 1.835 / 1.835 ns
     - 0.265 ns
     - 0.446 ns
     - 0.554 ns
   * - fast_1p32V_m40C
     - 1.210 / 1.213 ns
     - 0.168 ns
     - 0.303 ns
     - 0.358 ns

Sign-off's parasitics, with 12% more capacitance at the slow corner, move
both ends of the tree by about 0.04 ns, so the skew is unchanged. Every result passed::

   PASS clock_tree insertion func slow_1p08V_125C: 2.944 ns from the clk pad to u_core.u_framer.frame_cnt_q[11]$_DFF_PN0_/CLK, late arrivals over 5750 sinks (limit 3.5 ns)
   PASS clock_tree skew func slow_1p08V_125C: 0.438 ns over 5750 sinks, late arrivals from 2.506 ns at scan_lockup_2_5/GATE_N to 2.944 ns at u_core.u_framer.frame_cnt_q[11]$_DFF_PN0_/CLK (limit 0.6 ns)
   INFO clock_tree domains capture slow_1p08V_125C: the core's 5750 sinks from 2.506 to 2.944 ns, in_clk's 721 from 2.045 to 2.898 ns, spi_sclk's 116 from 2.568 to 2.661 ns

Sign-off's clock_skew_ns
------------------------

Sign-off's ``clock_skew_ns`` of 1.268 ns is the largest spread of its sink
arrivals in one clock, mode and corner. It comes from clk in ``shift`` at the
slow corner, between ``u_core.u_in_port.cap_valid$_DFF_PN0_/CLK`` at 2.067 ns
and ``scan_lockup_2_4/GATE_N`` at 3.335 ns. Sign-off's arrivals are underated
and count from the clk port. For the lockup latch it takes the falling edge,
which opens a latch with an active-low gate, and for the flop the rising
edge. We timed both pins in ``shift`` on the same parasitics and split the
figure as follows.

.. list-table::
   :header-rows: 1

   * - Underated arrival from the port, slow corner
     - ``cap_valid`` CLK
     - ``scan_lockup_2_4`` GATE_N
   * - rising edge
     - 2.066 ns
     - 2.712 ns
   * - falling edge
     - 2.669 ns
     - 3.336 ns

So 0.62 ns of the figure is the difference between the two edges, and 0.59 ns
of that lies in the clk input pad alone, which passes a rising edge in 0.20 ns
and a falling one in 0.79 ns at the slow corner. The other 0.65 ns is the
in_clk tree as seen through the test clock mux. ``cap_valid`` hangs on the
first level of that tree, as the specification places the capture registers,
and the lockup latch sits at the end of FIFO entry 6's gated branch, behind
its clock gate and four buffer levels.

It is not skew between registers that talk to each other. The two pins
exchange no data. The latch takes its data from
``u_core.u_in_fifo.g_entry[6].word[38]`` on its own gated branch (hold slack
+0.496 ns in ``shift`` at the slow corner) and passes it to
``u_core.u_adapter.word[15]`` in the core, which is the lockup's purpose. The
same mix of edges gives the 1.242 ns of in_clk and the 0.665 ns of clk in
``func``. Nothing in the tree needs to change for it, and the figure will stay
near 1.27 ns as long as the pad's edges differ and the capture registers stay
on the first level. The pad's difference also shortens the high phase of clk
by about 0.6 ns at every sink, which sign-off's pulse-width check covers.

Checks of the check
-------------------

The late SRAM clock case still fails, now also on the annotation of its 11
new and changed clock nets, run with the case's own commands from the
Makefile::

   PASS case late_sram_clock: FAIL insertion func slow_1p08V_125C: 8.517 ns from the clk pad to u_core.u_buffer.g_macro[0].u_sram.u_macro/A_CLK, late arrivals over 5750 sinks (limit 3.5 ns)

With the parasitics folder pointed at an empty folder, every corner failed
with ``FAIL parasitics slow_1p08V_125C: ... does not exist``, and with the
slow SPEF dated before the final layout, that corner failed with ``... is
older than build/bbmux/final/bbmux_chip.def and
build/bbmux/final/bbmux_chip.odb`` and was not timed. A sign-off
configuration without the ``capture`` mode failed with ``FAIL modes``. No SDC
limits clock-path slew, so that part only reports as much. With
``set_max_transition -clock_path`` added to the capture SDC for a trial, 0.05
ns failed at all three corners and 0.5 ns passed, the worst clock-tree pin
being the clk pad's core output at 0.335 ns at the slow corner.

Not covered: ``shift`` and ``bist`` are not measured for insertion and skew
(``bist`` reads the ``func`` SDC, and ``shift`` differs from ``capture`` only
in ``scan_en``). The skew gives no credit for the shared trunk, and no
figure with that credit was computed. The check uses the kit's Liberty, and
sign-off its own copies, which differ only in details. On the two pins above
the check's arrivals and sign-off's agree within 2 ps.
