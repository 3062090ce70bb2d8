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

**Not signed off.** The whole `signoff run` on the merged GDS of commit
8a4bd4d (run R2 in runs/, RTL of 3281fdc) ended SIGNOFF FAIL: 25 checks
passed, and routing, drc, lvs, record and electrical missed on the items in
[signoff/pending](signoff/pending). The RTL is frozen at 3281fdc; after it,
an RTL change needs a reason from a report, a review or a failing test.
The outline at freeze: core 3497.76 x 1598.94 um, die 4238 x 2544 um, from
52% utilization of the scan-inserted netlist.

| Target (specification) | Limit | Measured (R2) |
|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns setup uncertainty | 9.708 ns | setup slack +0.755 ns, hold slack +0.092 ns, every mode and corner |
| frame interval, back-to-back frames | 3,637 `out_clk` cycles | 3,637 (bench, `+test=workload`) |
| clock insertion from the pad / skew over every sink | 3.5 ns / 0.6 ns | 2.61 to 3.07 ns, skew 0.46 ns (flow report of the clk tree); sign-off's latency figure 2.84 ns; the project's own check was not run |
| static IR drop per rail at the workload, six core pad pairs | 1.6% (2% at 1.25x) | VDD 0.087%, VSS 0.056% at 30.1 mW; BIST case not run |
| starting utilization | 52% | 52.04% at the floorplan |
| placed standard cells | about 31,000 | 39,886 after the tree and repair (30,744 at the trial placement, on which LANES = 8 was set) |
| router markers, antennas, DRC, LVS | none | router 0, antennas 0, DRC 353 (Pad.fR at the bond pads), LVS one bond-pad view fault |
| testbench on RTL and both netlists, coverage, mutants | pass, runs under 40 s together | bench 9 runs pass in 27 s of simulation, gate-level 18 of 18, lines 99.85%, branches 99.39%, mutants 28/30 and 16/20 |

## Open

- The bond pads: ports on TopMetal2 (`routing:top_layer`), no exit metal
  (`drc:rule/Pad.fR_*`) and a borrowed bond-pad view that does not match its
  layout (`lvs`). One fix serves all three: a bond-pad view of our own, set
  7 um out from its cell.
- spi_miso's 10.25 pF load lies beyond the tri-state pad's tables.
- `runs/signoff.csv` is not recorded yet.
- The project's own scripts are not yet run by `make signoff`. Run by hand on
  an earlier routed database (the route of 15:20 at commit 61d380d, not R2's),
  with each also seen to fail on its case in tests/cases: pad list, scan
  shift through all four chains (1627/1627/1626/1626 flops), TopMetal2
  spacing, clock insertion (3.31 ns) and IR drop at 1.25x with BIST on a row
  (0.31%) passed; clock skew over every sink failed at 0.619 ns (limit 0.6),
  spare cells failed (1.71% of cell area, and the core's southwest corner
  463 um from a group), and decap was missing in 188 filler runs under the
  placement blockages by the metadata SRAMs. These are open.
- Placed cells are 29% over the planned 31,000 after the tree and repair; the
  lane count was set on the trial placement.
- Timing mode `capture` (scan capture at 25 MHz with all domains on clk) is
  not yet constrained, so the capture cycle is untimed.
- Mutants pass the bars with the default draw (28 of 30, 16 of 20), but
  survivors remain in the pick's key comparison, the input port's FIFO-full
  abort (unreachable from the pins) and the metadata refresh timing; with
  `--seed 2` the draw over all modules reaches 25 of 30, one below the bar.
  They need sharper tests.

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
| `make signoff` | the flow to the merged GDS (`make gds`), then the whole `signoff run` |

Every stage writes its database under `build/bbmux/<stage>/` and runs again
only when the content of its inputs changes. `build/` may be a link to a
larger disk.
