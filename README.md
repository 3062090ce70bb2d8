# Hanksite-BBMUX

BBMUX is an eight-stream DVB-S2X baseband-frame multiplexer on IHP SG13G2 at
103 MHz. Stream-tagged 188-byte transport packets enter on an 8-bit port,
null packets are deleted and counted, each packet is stamped with a 22-bit
ISCR and kept in its stream's 8 KB SRAM ring, and for every frame request the
scheduler picks the one stream whose frame keeps all eight receiver-buffer
models within their bounds. The frame builder sends that stream's normal
BBFRAME (header with CRC-8, ISSY and DNP, padding, scrambling) on a 16-bit
port at half the core rate, one frame every 3,637 `out_clk` cycles when the
modulator asks back to back. The chip is flat, with ten SRAM macros and a
64-pad ring.

![routed layout](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip
integration. The runs and their records are in [runs/](runs/index.rst).

## Status

**Not signed off.** `make signoff` on a clean checkout of commit bdb63dc
(run R6 in runs/, RTL of 3281fdc) rebuilt the chip to the merged GDS and ran
the whole `signoff run` in the func, shift and bist modes at the three
corners, then the project's own checks. The verdict was SIGNOFF OPEN: 29
checks passed, record among them, and `electrical` stayed open on the one row
in [signoff/pending](signoff/pending) (spi_miso's load). Every own check
passed. The figures in `runs/signoff.csv` were recorded by run R5 (the same
command with `--record` on a1af0f6, whose layout R6 repeated exactly).
The RTL is frozen at 3281fdc; after it, an
RTL change needs a reason from a report, a review or a failing test. The
outline at freeze: core 3497.76 x 1598.94 um at 52% utilization of the
scan-inserted netlist. The die is 4252 x 2558 um since the bond pads gained
their 7 um exit bridge (R3).

| Target (specification) | Limit | Measured (R6, the same layout as R5) |
|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns setup uncertainty | 9.708 ns | setup slack +0.861 ns, hold slack +0.078 ns, every mode and corner |
| frame interval, back-to-back frames | 3,637 `out_clk` cycles | 3,637 (bench, `+test=workload`) |
| clk insertion from the pad / skew over every sink, slow corner | 3.5 ns / 0.6 ns | 2.902 ns / 0.442 ns over 5,750 sinks (own check) |
| static IR drop per rail | 1.6% at the workload (2% at 1.25 times) | sign-off 0.095% VDD, 0.069% VSS at 30.1 mW; own check at 1.25 times 0.12%, with BIST on an SRAM row 0.31% |
| starting utilization | 52% | 52.00% |
| spare groups near 1% of cell area, one within 150 um of any core point | | 81 groups, 1.29%, farthest point 148.0 um |
| decap in every free site it fits, filler elsewhere | | no filler run that fits a decap, no empty site |
| placed standard cells | about 31,000 | 39,830 after the tree and repair (30,744 at the trial placement, on which LANES = 8 was set) |
| router markers, antennas, DRC, LVS | none | 0, 0, 0, clean |
| testbench on RTL and both netlists, coverage, mutants | runs under 40 s together | 12 runs in 27.1 s of simulation, gate level 24 of 24, lines 99.85%, branches 99.80%, mutants 30/30 and 17/20 |

`make check-cases` on R5's layout (the same as R6's) caught every bad input (a broken scan
chain, a late SRAM clock, a missing macro, a missing spare group, a missing
decap, swapped pads, close TopMetal2 lines, one supply pad). The pad list,
spare-cell map and IR report of R5 are in
[runs/signoff/](runs/signoff/), and the spare map's picture is
[runs/spare_map.png](runs/spare_map.png).

## Open

- spi_miso's pad drives 10.25 pF: the board's 10 pF plus the 0.25 pF that the
  pad's own pad pin declares, which the timer adds to a three-state driver's
  load. Every tri-state pad of the kit has delay tables that end at 10 pF, so
  the last 2.5% is extrapolated. It stays in signoff/pending.
- Timing mode `capture` (scan capture at 25 MHz with all domains on clk) is
  not constrained, so the capture cycle is untimed. A trial on R2's layout
  with `scan_en` left free in the shift constraints read a hold slack of
  -1.48 ns (ports at 0 ns of minimum input delay, and SRAM inputs) and 6,715
  scan-enable pins without a constraint, so the mode needs its own port
  budgets and hold repair in the flow.
- Placed cells are 28% over the planned 31,000 after the tree and repair; the
  lane count was set on the trial placement. LANES = 4 would save about 3,000.
- Spare cells take 1.29% of the cell area against "near 1%": with a scan flop
  in every group, the core edges and channel ends need about 80 groups for
  the 150 um reach. The placement aims at 146 um, so the margin to 150 um is
  2 um.
- Mutant survivors on the default draw (96, 104, 109) and with `--seed 2`
  (25, 28, 95) are metadata-refresh changes that need two advances within a
  few cycles or only move a refresh by a cycle. That they change nothing at
  the pins is argued, not proved. The `fifo_full` run fills the input FIFO by
  stopping `clk` while `in_clk` runs, which the specification does not
  describe as normal operation.
- Sign-off's `clock_skew_ns` figure (1.27 ns) is not a bar and was not
  analysed. The 0.6 ns target is held by the own check, which uses the kit's
  nominal extraction rules, while sign-off's slow corner adds 12% to the
  capacitance.
- The duplicates tool still lists repeated blocks in the RTL (register
  decoders, lane logic), which the freeze leaves as they are, and the LEF
  reading at the top of several layout scripts.

## Building and testing

The tools needed are the `signoff` command (the project's sign-off), OpenROAD,
KLayout, Verilator, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions and the step each one runs. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the lock, design, bench, mutant and coverage checks of `signoff`, a four-state run of the RTL, the flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check with its failing case |
| `make route` | synthesis, floorplan, scan, power grid, placement, clock tree, routing |
| `make eco` | the scripted ECO round on the routed database |
| `make signoff` | the flow to the merged GDS (`make gds`), the whole `signoff run`, then `make checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks on the final layout: scan shift through every chain, the four-state run, clock insertion, skew and clock-path slew, utilization, spare reach and share with the spare map, decap and filler coverage, TopMetal2 wide-line spacing, the pad list, the IR report with both BIST rows, memory BIST on the final netlist with a result for each SRAM, and the resets test from a random start state on the RTL and the final netlist, into `build/bbmux/checks/` |
| `make bist-netlist`, `make resets-random` | the BIST or random-start checks alone, failing on a failed result |
| `make check-cases` | each own check on its bad input from `tests/cases`, `tests/bist` and `tests/resets`, which must fail |
| `make unit-picture` | the final layout's placement with the standard cells coloured by unit, into `build/bbmux/checks/unit_placement.png` (R6's is [runs/unit_placement.png](runs/unit_placement.png)) |

Every stage writes its database under `build/bbmux/<stage>/` and runs again
only when the content of its inputs changes. `build/` may be a link to a
larger disk.
