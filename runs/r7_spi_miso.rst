R7: spi_miso's load and the kit's tri-state pads
=================================================

R7 is not a flow run. It takes the layout of R6 (the final netlist and sign-off's
extracted parasitics at each corner) and asks whether any pad of the kit can
drive ``spi_miso`` into the board's 10 pF within its delay tables while it
still floats with ``spi_cs_n`` high. ``scripts/pad_load_range.py`` reads the
pad Liberty of the three sign-off corners, and ``scripts/spi_miso_pad.tcl``
times each trial in OpenSTA with the functional constraints. The trial with
the pad as built gives sign-off's own slack figures to 0.1 ps. The output of
both is ``signoff/r7_pad_trials.txt`` beside this record. A trial is run from
the project's root as, for example::

    SPI_CORNER=slow_1p08V_125C SPI_PAD_CELL=sg13g2_IOPadTriOut4mA \
        sta -no_init -exit scripts/spi_miso_pad.tcl

with ``SPI_TWIN=1`` for a second pad cell on the same net and ``SPI_BOARD_PF``
for another board load.

Sign-off's ``electrical`` check holds the pad pin to its tables' range, and
the tables of ``sg13g2_IOPadTriOut16mA`` end at 10 pF. The timer counts a
three-state or bidirectional driver's own pad-pin capacitance as load on its
net, so the net reaches 10.25 pF at the slow corner::

    Driver pins
     u_pad_spi_miso/pad tristate (sg13g2_IOPadTriOut16mA) 0.2470-0.2505
    Load pins
     spi_miso output port pin 10.0000

The output pads (``sg13g2_IOPadOut16mA``) declare no capacitance on their pad
pin, so ``out_data`` and the other outputs see exactly 10 pF, well inside
tables that end at 15 pF.

The kit's pads
--------------

Every tri-state and bidirectional pad of the kit has load tables that end at
10 pF, on the data and on the enable arcs alike, and every one adds a pad-pin
capacitance of its own. None can hold 10 pF of board within its tables. The
own capacitance is the largest value the view gives for the pin, which is the
one the timer takes (the InOut pads give a range).

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Own pF (slow, typical, fast)
     - Net with 10 pF board, slow (pF)
     - Last table point (pF)
     - max_capacitance, slow to fast (pF)
     - Within the tables
   * - ``sg13g2_IOPadTriOut4mA``
     - 0.171, 0.167, 0.164
     - 10.171
     - 10
     - 0.66 to 1.69
     - no, 1.6% to 1.7% beyond
   * - ``sg13g2_IOPadTriOut16mA`` (as built)
     - 0.251, 0.243, 0.237
     - 10.251
     - 10
     - 2.22 to 6.50
     - no, 2.4% to 2.5% beyond
   * - ``sg13g2_IOPadTriOut30mA``
     - 0.347, 0.332, 0.321
     - 10.347
     - 10
     - 0.70 to 10.08
     - no, 3.2% to 3.5% beyond
   * - ``sg13g2_IOPadInOut4mA``
     - 0.213, 0.209, 0.206
     - 10.213
     - 10
     - 0.60 to 1.65
     - no, 2.1% beyond
   * - ``sg13g2_IOPadInOut16mA``
     - 0.292, 0.284, 0.278
     - 10.292
     - 10
     - 2.19 to 6.47
     - no, 2.8% to 2.9% beyond
   * - ``sg13g2_IOPadInOut30mA``
     - 0.388, 0.374, 0.363
     - 10.388
     - 10
     - 0.67 to 10.00
     - no, 3.6% to 3.9% beyond
   * - ``sg13g2_IOPadOut16mA`` (push-pull, for comparison)
     - none
     - 10.000
     - 15
     - 2.10 to 6.50
     - yes

Trials
------

We tried three ways to keep the function and bring the load within the
tables. The figures are at the slow corner, where setup is tightest. The
other corners are in the excerpt, and every trial meets hold at each of them.
The enable path runs from ``spi_cs_n`` through the pad's ``c2p_en`` arc
and is bounded by the 50 ns maximum delay of the SPI constraints. The data
path runs from the ``spi_miso`` register on the rising ``spi_sclk`` edge.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pads on ``spi_miso``
     - Net at the pad, slow (pF)
     - Setup slack, enable path (ns)
     - Setup slack, data path (ns)
     - Hold slack (ns)
     - Outcome
   * - as built
     - one ``sg13g2_IOPadTriOut16mA``
     - 10.251
     - +3.624
     - +21.843
     - +6.756
     - 2.5% beyond the tables
   * - 1
     - one ``sg13g2_IOPadTriOut4mA``, the tri-state pad of smallest own
       capacitance
     - 10.171
     - -1.206
     - +17.186
     - +11.154
     - still beyond, and the enable path misses its bound
   * - 2
     - one ``sg13g2_IOPadInOut4mA`` with its input left open
     - 10.213
     - -1.252
     - +17.177
     - +11.145
     - beyond, and the enable path misses its bound
   * - 2
     - one ``sg13g2_IOPadInOut16mA`` with its input left open
     - 10.292
     - +3.651
     - +21.876
     - +6.722
     - further beyond than the pad as built
   * - 3
     - two ``sg13g2_IOPadTriOut16mA`` on one pad net
     - 10.501
     - +3.579
     - +21.798
     - +6.794
     - each driver sees the whole net and both own capacitances
   * - 3
     - two ``sg13g2_IOPadTriOut4mA`` on one pad net
     - 10.342
     - -1.322
     - +17.067
     - +11.255
     - beyond, and the enable path misses its bound

The 4 mA pads take 9.6 ns from ``c2p_en`` to the pad into 10.16 pF at the
slow corner (13.5 ns of edge), against 4.7 ns for the 16 mA pad, which is why
the ``spi_cs_n`` bound fails with them. The 30 mA pads gain about 0.2 ns of
slack and go further beyond the tables (10.35 and 10.39 pF).

Parallel drivers would share the load on the board, but the timer gives each
driver the whole net and adds both pad-pin capacitances, so the figure gets
worse. Two pads with separate bond pads joined on the board fare no better.
Each port would still carry the whole 10 pF of the specification, and the
extra pad does not fit the pad order that the board fixes. We also looked at
``sg13g2_IOPadAnalog`` with a core three-state buffer behind it. The analog
pad has no driver and only a placeholder view (a 2 x 2 table up to 30,000 pF),
and the strongest core three-state buffer (``sg13g2_ebufn_8``) has tables that
end at 2.43 pF and swings only the core supply, so this was not timed.

A push-pull pad (``sg13g2_IOPadOut30mA``, tables to 30 pF) would fit the load
but cannot release the line while ``spi_cs_n`` is high, as the specification
requires. It is not a fix.

spi_miso slack at 10.25 pF
--------------------------

These are sign-off's own figures from R6 in the functional mode. The setup
figure is sign-off's ``output_setup`` item, whose worst path is the enable path
from ``spi_cs_n``, and the hold figure is the output hold of the path from the
``spi_miso`` register. The data-path setup slack is not listed by sign-off,
because it is not the worst at that endpoint, and comes from the R7 trial.
The last column is the trial with the board load cut so that the net ends at
exactly 10 pF. It shows what the extrapolated part of the table costs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Net (pF)
     - Setup, enable path (ns)
     - Setup, data path (ns)
     - Hold (ns)
     - Setup, enable path, net at 10 pF (ns)
   * - slow, 1.08 V, 125 C
     - 10.251
     - +3.624
     - +21.843
     - +6.756
     - +3.670
   * - typical, 1.20 V, 25 C
     - 10.243
     - +5.914
     - +24.918
     - +3.873
     - +5.943
   * - fast, 1.32 V, -40 C
     - 10.237
     - +7.114
     - +26.488
     - +2.496
     - +7.134

The extrapolated 0.25 pF adds 0.045 ns of pad delay and 0.084 ns of edge at
the slow corner. The last two segments of the pad's tables (4 to 7 pF and 7 to
10 pF) differ in slope by 3.6% at the slow corner and 5.0% at the fast one, so
a straight-line extrapolation over 0.25 pF is close. Note that the extra delay
helps hold, by 0.038 ns at the slow corner, against at least 2.49 ns of hold
slack.

Conclusion
----------

No pad of the kit drives the specified 10 pF within its tables while it can
float, because each tri-state or bidirectional pad brings 0.16 to 0.39 pF of
its own to tables that end at 10 pF. The pad as built is kept, with no change
to the RTL. The 4 mA pads, the only ones closer to the tables, still lie 1.7%
and 2.1% beyond them and miss the ``spi_cs_n`` bound by 1.2 ns at the slow
corner. The row stays in ``signoff/pending`` with its figure (10.25 pF, 2.5%
beyond the last table point, 0.045 ns of the 3.62 ns setup slack). The cause
is the kit's characterization range, not the sign-off check.

The reason of the ``[[timing.macro_pin]]`` entry in ``signoff/bbmux.toml`` is
corrected. It said the tables reach 30 pF, which holds only for
``sg13g2_IOPadOut30mA``. The pads in use end at 15 pF (``sg13g2_IOPadOut16mA``)
and at 10 pF (``sg13g2_IOPadTriOut16mA``).

With the new reasons, sign-off's ``electrical`` check alone was run on R6's
layout (``signoff run signoff/bbmux.toml --only electrical -j 2``, 258 s). It
stayed open on this row in each mode and corner, at 10.25 pF (slow) and
10.24 pF (typical and fast), and every other item passed::

    OPEN  electrical   19 of 28 items passed, 258 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

Not checked in R7: the pad was not simulated at transistor level beyond
10 pF, so the extrapolation rests on the shape of the kit's tables. The rest
of sign-off was not run again, because nothing in the design or the
constraints changed.
