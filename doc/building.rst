Building and testing
====================

The build needs the ``signoff`` command, which is the project's sign-off,
OpenROAD, KLayout, Verilator, and the synthesis, place-and-route, simulation
and equivalence tools that ``tools/README.rst`` names with their versions and
the step each one runs. The IHP SG13G2 kit is read from ``$PDK_ROOT/ihp-sg13g2``.
A build is signed off only when ``signoff run`` ends SIGNOFF PASS.

Every stage writes its database under ``build/<build>/<stage>/`` and runs
again only when the content of its inputs changes. ``build/`` may be a link
to a larger disk. The builds are ``build/bbmux`` (A0), ``build/bbmux_a1`` (A1)
and ``build/bbmux120`` (BBMUX-120).

.. list-table:: Make targets
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make test``
     - what CI runs: the lock, design, bench, mutant and coverage checks of ``signoff``, the long testbench runs, the revision runs, the March C- order runs and their case, the port traces of A1's and the grade's RTL, a four-state run of the RTL, the flow through placement, equivalence of the placed netlist with the RTL, ``signoff --early`` on the placed DEF, and the floorplan check with its failing case
   * - ``make long-runs``
     - the testbench runs that are too long for sign-off's 40 s (``drop_count``), on the RTL with the four-state simulator, into ``build/bbmux/long-runs/``
   * - ``make route``
     - synthesis, floorplan, scan, power grid, placement, clock tree, routing
   * - ``make eco``
     - the scripted ECO round on the routed database
   * - ``make signoff``
     - the flow to the merged GDS (``make gds``), the whole ``signoff run``, then ``make checks`` and ``make views``; ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``
   * - ``make views``
     - the hand-off views of the final database into ``build/bbmux/views/``: merged GDS, LEF abstract, Liberty model at each corner, netlists with and without the physical-only cells, SPEF of each corner and the SDC of every mode, each checked (``make check-view-cases`` shows every view check failing on a damaged copy)
   * - ``make checks``
     - the project's own checks on the final layout: scan shift through every chain, the four-state run, clock insertion, skew and clock-path slew, utilization, the placed-cell breakdown by origin, spare reach and share with the spare map, decap and filler coverage, TopMetal2 wide-line spacing, the pad list, the IR report with both BIST rows, memory BIST on the final netlist with a result for each SRAM and the March C- checker, and the resets test from a random start state on the RTL and the final netlist, into ``build/bbmux/checks/``
   * - ``make bist-netlist``, ``make resets-random``
     - the BIST or random-start checks alone, failing on a failed result
   * - ``make check-cases``
     - each own check on its bad input from ``tests/cases``, ``tests/bist`` and ``tests/resets``, which must fail
   * - ``make pin-windows``
     - the timing windows at the pins from a sign-off folder, timed again in sign-off's own session, into ``build/bbmux/checks/pin_windows.rst``
   * - ``make eco-a1``
     - revision A1 on A0's final database: A1's synthesis (``BBMUX_REVISION=1``), the cone comparison with A0's netlist, the ID decode search, the spare-cell patch on Metal1 to Metal3, the DEF comparison with A0, equivalence with A1's RTL and the GDS with A0's fill on every other layer, into ``build/bbmux_a1/``
   * - ``make signoff-a1``
     - ``make eco-a1``, the whole ``signoff run signoff/bbmux_a1.toml`` with ``[frozen]`` against A0's final DEF, then ``make eco-paths-a1``, ``make checks-a1``, ``make views-a1``, ``make xor-a1`` and ``make a1-cases``
   * - ``make eco-paths-a1``
     - setup and hold through the driver of every net that the patch rerouted, in each mode and corner, on A1's sign-off parasitics
   * - ``make xor-a1``
     - the XOR of A0's and A1's GDS layer by layer (``build/bbmux_a1/xor/layers.txt``), failing on any layer but Metal1 to Metal3, Via1 and Via2, and a picture of the patch's area
   * - ``make a1-cases``
     - each A1 check on its bad input, which must fail: a narrower layer list for the XOR and the DEF comparison, a tight clock for the patched paths, A0's final netlist against A1's RTL, each revision's bench expectations on the other's final netlist, unchanged netlists for the cone comparison, and a patch asked for one cone too many
   * - ``make bist-order``
     - the ``bist`` run on A0's RTL and on the grade's at 8.333 ns with the March C- checker of ``tests/bist`` bound to the ten SRAMs, which must report every macro; the checker reaches inside the design, so sign-off's bench leaves it out (in ``make test``)
   * - ``make bist-order-case``
     - the same run on a copy of the RTL in which bit 5 of the BIST address is read inverted, which must fail on the checker (in ``make test``)
   * - ``make revisions``
     - the ``resets`` run on A1's RTL, and each revision's expectations on the other's RTL, which must fail (in ``make test``)
   * - ``make gds-120``
     - the BBMUX-120 layout from the RTL to the merged GDS, into ``build/bbmux120/``
   * - ``make signoff-120``
     - ``make gds-120``, then the grade's whole ``signoff run signoff/bbmux120.toml``, ``make grade-paths-120``, ``make port-trace`` and ``make port-trace-case``, its own checks and views, into ``build/bbmux120/`` and ``build/signoff/bbmux120/``
   * - ``make grade-paths-120``
     - the SRAM read per macro with its planned skew, the SRAM inputs by pin kind, the 18 output words and ``out_req``, in every mode and corner on the grade's sign-off parasitics
   * - ``make check-cases-120``, ``make checks-120``, ``make views-120``
     - the own checks, their bad-input cases and the hand-off views on the grade's build
   * - ``make port-trace``
     - the twelve bench runs on A1's RTL and the grade's at 8.333 ns with a trace of the chip's ports, compared cycle by cycle, into ``build/bbmux120/port-trace/``
   * - ``make port-trace-case``
     - the same comparison against a copy of the grade's RTL with one more cycle on ``out_req``, which must fail
   * - ``make groups-120 STAGE=cts``
     - the failing setup ends of a grade stage grouped by register bank, as in the study at 8.333 ns
   * - ``make spi-miso-trials``
     - the spi_miso pad trials of run R7 at the three corners, in the layout tool's timer, on the final netlist with sign-off's parasitics
   * - ``make proofs``
     - the proofs that surviving mutants change nothing at the core's ports (tests/proofs), with one on a caught mutant that must fail
   * - ``make unit-picture``
     - the final layout's placement with the standard cells coloured by unit, into ``build/bbmux/checks/unit_placement.png`` (the release run's is runs/unit_placement.png (```runs/unit_placement.png```))
