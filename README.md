# Hanksite-BBMUX

BBMUX is an eight-stream DVB-S2X baseband-frame multiplexer on IHP SG13G2.
Stream-tagged 188-byte transport packets enter on an 8-bit port, null packets
are deleted and counted, and each packet is stamped with a 22-bit ISCR and kept
in its stream's 8 KB SRAM ring. For every frame request the scheduler picks the
one stream whose frame keeps all eight receiver-buffer models within their
bounds, and the frame builder sends that stream's normal BBFRAME (header with
CRC-8, ISSY and DNP, padding, scrambling) on a 16-bit port at half the core
rate, one frame every 3,637 `out_clk` cycles when the modulator asks back to
back. The chip is flat, with ten SRAM macros and a 64-pad ring. The design
comes in two speed grades from one tree: BBMUX at 103 MHz (revisions A0 and
A1), and BBMUX-120, a pin-compatible grade with a 120 MHz core clock on the
same die, pad ring and pinout, which implements revision A1's function as a
full-mask layout of its own.

<img src="runs/layout.png" alt="routed layout" width="480">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) has the notes for chip integration
and the hand-off views. The runs and their records are in
[runs/](runs/index.rst).

## Targets and results

| Target (specification) | Limit | A0 (R15) | A1 (R16) | BBMUX-120 (R17) |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns setup uncertainty | BBMUX 9.708 ns (`out_clk` 19.416 ns), BBMUX-120 8.333 ns (`out_clk` 16.666 ns) | setup slack +0.898 ns, hold slack +0.079 ns, in func, shift, capture and bist at every corner | as A0, patched paths +2.346 / +0.105 ns at worst | setup +0.148 ns, hold +0.060 ns at every mode and corner; SRAM read +0.123 ns, output words +1.133 ns, `out_req` +1.368 ns |
| scan shift and capture | 25 MHz | timed in their own modes, 4 chains of 1,642, 1,642, 1,642 and 1,641 flops shifted on the final netlist | as A0 | timed in their own modes, 4 chains of 1,642 flops shifted |
| frame interval, back-to-back frames | 3,637 `out_clk` cycles | 3,637 (bench, `+test=workload`) | as A0 | 3,637 (60.6 us) |
| clk insertion from the pad / skew over every sink, slow corner | 3.5 ns / 0.6 ns | 2.994 ns / 0.399 ns over 5,750 sinks, on sign-off's parasitics with the 5% derates (own check) | as A0 | 3.021 ns / 0.504 ns over 5,747 sinks, the SRAM read's planned skew included |
| static IR drop per rail | 1.6% at the workload (2% at 1.25 times) | sign-off 0.097% VDD, 0.071% VSS at 30.2 mW, own check at 1.25 times 0.12%, with BIST on an SRAM row 0.31% | as A0 | sign-off 0.106% at 34.3 mW, own check at 1.25 times 0.13%, with BIST 0.34% |
| die area (outline at freeze) | 10.70 to 10.88 mm2 | 10.88 mm2 (4252 x 2558 um) | as A0 | the same die |
| starting utilization | 52% (BBMUX-120 is reported against 52%) | 52.00% | as A0 | 51.92%, 53.69% with every placed cell |
| placed standard cells | about 36,100 (first plan 31,000) | 36,108 (breakdown in the specification, "Floorplan") | as A0 | 35,810 |
| spare groups | near 1% of cell area, one within 150 um of any core point | 81 groups, 1.34%, farthest point 148.0 um | as A0 | 81 groups, 1.35%, 148.0 um |
| decap and filler | decap in every free site it fits, filler elsewhere | no filler run that fits a decap, no empty site | as A0 | as A0 |
| router markers, antennas, DRC, LVS | none | 0, 0, 0, clean | as A0 | 0, 0, 0, clean |
| memory BIST on the final netlist | every SRAM | 10 of 10 pass March C-, by instance name | as A0 | 10 of 10 at 8.333 ns |
| testbench on RTL and both netlists, coverage, mutants | runs under 40 s together (35 s asked for release 1.3) | 12 runs in 30.1 s, gate level 24 of 24, lines 99.85%, branches 99.80%, mutants 30/30 and 17/20 | 22.6 s, the rest as A0 | 10 of 12 runs pass at 8.333 ns, `sched_turn` and `iscr_wrap` open (their own preconditions, listed); at 9.708 ns all 12, lines 99.85%, branches 99.80%, mutants 30/30 and 15/20 |
| metal-only change | masks of metal and via layers only | n/a | Metal1, Via1, Metal2, Via2, Metal3 (XOR of the merged GDS), 5 of 405 spare cells used | n/a |

In the A1 column, "as A0" means that R16 measured the same figure as R15.
The bench times were taken with R15 and R16 running side by side on one host,
and the twelve runs take 24.9 s on a quiet host. The BBMUX-120 column is run
R17, whose mutant and coverage figures come from the grade's RTL at 9.708 ns,
since sign-off takes none at 8.333 ns with two runs open. The three mutant
draws of BBMUX, run again on the release's RTL and bench, caught 30/30 and
17/20 (default), 29/30 and 19/20 (seed 2) and 28/30 and 17/20 (seed 3), with
the same survivors as before
([runs/signoff/r17_mutant_draws.txt](runs/signoff/r17_mutant_draws.txt)), and
`make long-runs` (`drop_count`, 5.4 ms simulated) passes.

The layout picture at the top and the placement picture by unit
([runs/unit_placement.png](runs/unit_placement.png)) are of R11's final
layout, which R12 to R15 rebuilt unchanged. A1 differs from it on Metal1 to
Metal3 alone, as the picture of the patch
([runs/a1_patch.png](runs/a1_patch.png), added wires in red, removed in blue)
shows. BBMUX-120's layout ([runs/layout_bbmux120.png](runs/layout_bbmux120.png),
by unit [runs/unit_placement_bbmux120.png](runs/unit_placement_bbmux120.png)) is
R17's.

## Status

**Release 2.0, not signed off.** Release 2.0 is commit e97750d, the commit
of the runs R17 and R19; the commits after it add run records and documents.
It adds the speed grade BBMUX-120 to revisions A0 and A1 of BBMUX. One
later commit, 150b407, gives a bad-input case of `make check-cases` the
build's own parasitics; it changes no build. Every build comes from the same
tree:

| Grade and revision | `ID` | `CTRL` after reset | Built by | Sign-off run |
|---|---|---|---|---|
| BBMUX A0, 103 MHz | 0xBB3D0001 | 0x3 (CCM = 1) | `make signoff`, the full flow from the RTL (releases 1.0 to 1.2) | R15; netlist and DEF again in R18 and R19 |
| BBMUX A1, 103 MHz | 0xBB3D0002 | 0x1 (CCM = 0) | `make signoff-a1`, five spare cells rewired on A0's final database, Metal1 to Metal3 (release 1.3) | R16, again in R19 |
| BBMUX-120, 120 MHz | 0xBB3D0002 | 0x1 (CCM = 0) | `make signoff-120`, the full flow from A1's RTL with `BBMUX_GRADE=120` (release 2.0) | R17 |

R17 is `make signoff-120 THREADS=8 SIGNOFF_FLAGS="--record -j 7"` on a clean
clone of e97750d with an empty build folder (80 minutes). It ended SIGNOFF
OPEN: 23 checks passed, `electrical` stays open on spi_miso's load as in
BBMUX, and `bench`, `gatesim`, `mutants` and `coverage` stay open on the two
runs `sched_turn` and `iscr_wrap`, whose own traffic preconditions are timed
in nanoseconds by the locked testbench and fail at 8.333 ns on A1's RTL too.
Every own check passed, with the grade's path report
(`make grade-paths-120`, 48 results) and every bad-input case. The rows are in
[tb/pending](tb/pending). `lock` was not applicable in the clone, which had
no locked files beside it; `signoff lock` in the project passed. The record
is [runs/r17_bbmux120.rst](runs/r17_bbmux120.rst).

R19 is `make signoff-a1 THREADS=8 SIGNOFF_FLAGS="--record -j 5"` on a clean
clone of e97750d beside the locked files. It rebuilt A0 from the RTL, whose
synthesized netlist and final DEF are R15's byte for byte, and A1 on it,
whose netlist and DEF are R16's byte for byte, and ended SIGNOFF OPEN on the
spi_miso row alone with 29 checks passing, `lock` and `frozen` included, setup
+0.898 ns and hold +0.079 ns, as R16 did. The record is
[runs/r18_r19_bbmux.rst](runs/r18_r19_bbmux.rst). `.ci/run` on a clean clone
of 524cef4 passed in 820 s.

R15 and R16 are release 1.3's runs, each on its own clean clone of ae60a24
(see [doc/releases.rst](doc/releases.rst)). They ended SIGNOFF OPEN on the
spi_miso row alone, A0 with 28 checks passing and A1 with 29, `frozen`
included, and every own check passed in both.

The RTL was frozen at 3281fdc. Two changes came since, each behind its own
define: 3833c0b puts revision A1 behind `BBMUX_REVISION` for the change
request of A1, and 36d9b5b puts the grade's capture stage and `out_req` path
behind `BBMUX_GRADE` for the paths that the study at 8.333 ns found. Without
the defines the RTL and its netlist are A0's. The outline at freeze is a core
of 3497.76 x 1598.94 um at 52% utilization of the scan-inserted netlist, in a
die of 4252 x 2558 um (10,876,616 um2), which the grade keeps.

What each release from 1.0 to 2.0 closed is in the release history,
[doc/releases.rst](doc/releases.rst).

### Open

- BBMUX-120: `sched_turn` and `iscr_wrap` fail at 8.333 ns on their own
  preconditions (packets sent at rates and waits in nanoseconds against frames
  requested in core cycles), at the same cycles on A1's RTL, so sign-off's
  `bench`, `gatesim`, `mutants` and `coverage` stay open on them
  ([tb/pending](tb/pending)). The testbench is locked, and scaling those two
  runs' traffic by `period_ns` would close them. Sign-off therefore drew no
  mutant for the grade; on its RTL at 9.708 ns the draw caught 30/30 and
  15/20, and two survivors are not proved: the grade's own `test_mode` stuck
  at 1 in `req_test_q`'s input (reasoned equal in use) and `head_issue[6]`
  inverted in the metadata unit.
- BBMUX-120's SRAM read keeps +0.123 ns of setup on macro 2 (sign-off's
  parasitics, R17), whose capture registers had room for one delay buffer
  only below the latest clk sink; the clock tree's skew is 0.504 ns of the
  0.6 ns. The tree stage's bound on SRAM pins that lead the mean also buffers
  the packet SRAM pins, which the ECO round then makes up for (design review,
  H2).
- That the grade changes no cycle seen at the ports rests on reasoning, on
  identical logs of the twelve runs on A1's and the grade's RTL at 8.333 ns,
  and on the grade's RTL passing all twelve at 9.708 ns, not on a port trace or
  a proof.
- R17 ran in a clone that sign-off finds no locked files beside, so its
  `lock` is not applicable; `signoff lock` in the project passed, and R19's
  `lock` passed beside them.
- spi_miso's pad drives 10.25 pF, the board's 10 pF plus the pad pin's own
  0.25 pF, which the timer adds to a three-state driver's load. The delay
  tables of every tri-state and bidirectional pad of the kit end at 10 pF, so
  the last 2.5% is extrapolated, which cost 0.045 ns of setup at the slow
  corner in R7. In R15, and in A1, which keeps the pads, spi_miso has
  +3.504 ns of enable setup at the slow corner and +2.450 ns of hold at the
  fast one (`make spi-miso-trials`). The row stays in
  [tb/pending](tb/pending) because the cause is the kit's
  characterization range.
- Sign-off's own third mutant draw lists 94 as a survivor, because the run
  that catches it (`drop_count`, 13 s in Verilator, about a minute in the
  four-state simulator) does not fit its 40 s budget and runs only in `make
  test`. The proofs cover functional mode with the other modules left free,
  and they are the project's own, which sign-off does not read.
- The bench's wall time still moves with the host by up to 30% (24.9 s on a
  quiet host, 30.1 s in R15 with R16 beside it), under the 35 s asked for.
- Revision A1 used the inverter, NOR and multiplexer of spare groups 48 and
  77, so those kinds are up to 277 um from some row points (NAND and flop
  still 148 um). The patch's ID decode net runs 553 um on Metal1 to Metal3.
- `pick_in_run` checks one of the four alignments of a pick against the
  release visits that a port request can reach (the one that catches mutant
  28). The other three were seen to pass only in a scratch run of the design
  with no mutant on.
- Placed cells are 36,108 against the first plan of 31,000, and the planned
  size now follows the measured breakdown in the specification. Spare cells
  take 1.34% of the cell area against "near 1%", and the farthest point is
  148 um from a group, 2 um inside the 150 um reach.
- `out_req`'s func setup at the pin fell from 4.169 ns (R6) to 1.383 ns (R11,
  slow corner), because the hold delay that capture needs stays in func
  (design review T1).
- The Liberty model of the views leaves out exceptions given with `-to` or
  `-through` (doc/integration.rst, "Hand-off views").
- The duplicates tool still lists repeated blocks in the frozen RTL (register
  decoders, lane logic, and the grade's capture stage beside BBMUX's, which
  keeps A0's text as it was), the proof harnesses in tests/proofs repeat the
  core's port list and parts of each other, and `scripts/grade_paths.tcl`
  repeats the corner set-up of `scripts/eco_paths.tcl` and `scripts/clock_tree.tcl`.

## Building and testing

The tools needed are the `signoff` command (the project's sign-off), OpenROAD,
KLayout, Verilator, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) names with their
versions and the step each one runs. The IHP SG13G2 kit is read from
`$PDK_ROOT/ihp-sg13g2`. A build is signed off only when `signoff run` ends
SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the lock, design, bench, mutant and coverage checks of `signoff`, the long testbench runs, the revision runs, a four-state run of the RTL, the flow through placement, equivalence of the placed netlist with the RTL, `signoff --early` on the placed DEF, and the floorplan check with its failing case |
| `make long-runs` | the testbench runs that are too long for sign-off's 40 s (`drop_count`), on the RTL with the four-state simulator, into `build/bbmux/long-runs/` |
| `make route` | synthesis, floorplan, scan, power grid, placement, clock tree, routing |
| `make eco` | the scripted ECO round on the routed database |
| `make signoff` | the flow to the merged GDS (`make gds`), the whole `signoff run`, then `make checks` and `make views`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | the hand-off views of the final database into `build/bbmux/views/`: merged GDS, LEF abstract, Liberty model at each corner, netlists with and without the physical-only cells, SPEF of each corner and the SDC of every mode, each checked (`make check-view-cases` shows every view check failing on a damaged copy) |
| `make checks` | the project's own checks on the final layout: scan shift through every chain, the four-state run, clock insertion, skew and clock-path slew, utilization, the placed-cell breakdown by origin, spare reach and share with the spare map, decap and filler coverage, TopMetal2 wide-line spacing, the pad list, the IR report with both BIST rows, memory BIST on the final netlist with a result for each SRAM, and the resets test from a random start state on the RTL and the final netlist, into `build/bbmux/checks/` |
| `make bist-netlist`, `make resets-random` | the BIST or random-start checks alone, failing on a failed result |
| `make check-cases` | each own check on its bad input from `tests/cases`, `tests/bist` and `tests/resets`, which must fail |
| `make pin-windows` | the timing windows at the pins from a sign-off folder, timed again in sign-off's own session, into `build/bbmux/checks/pin_windows.rst` |
| `make eco-a1` | revision A1 on A0's final database: A1's synthesis (`BBMUX_REVISION=1`), the cone comparison with A0's netlist, the ID decode search, the spare-cell patch on Metal1 to Metal3, the DEF comparison with A0, equivalence with A1's RTL and the GDS with A0's fill on every other layer, into `build/bbmux_a1/` |
| `make signoff-a1` | `make eco-a1`, the whole `signoff run signoff/bbmux_a1.toml` with `[frozen]` against A0's final DEF, then `make eco-paths-a1`, `make checks-a1`, `make views-a1`, `make xor-a1` and `make a1-cases` |
| `make eco-paths-a1` | setup and hold through the driver of every net that the patch rerouted, in each mode and corner, on A1's sign-off parasitics |
| `make xor-a1` | the XOR of A0's and A1's GDS layer by layer (`build/bbmux_a1/xor/layers.txt`), failing on any layer but Metal1 to Metal3, Via1 and Via2, and a picture of the patch's area |
| `make a1-cases` | each A1 check on its bad input, which must fail: a narrower layer list for the XOR and the DEF comparison, a tight clock for the patched paths, A0's final netlist against A1's RTL, each revision's bench expectations on the other's final netlist, unchanged netlists for the cone comparison, and a patch asked for one cone too many |
| `make revisions` | the `resets` run on A1's RTL, and each revision's expectations on the other's RTL, which must fail (in `make test`) |
| `make gds-120` | the BBMUX-120 layout from the RTL to the merged GDS, into `build/bbmux120/` |
| `make signoff-120` | `make gds-120`, then the grade's whole `signoff run signoff/bbmux120.toml`, `make grade-paths-120`, its own checks and views, into `build/bbmux120/` and `build/signoff/bbmux120/` |
| `make grade-paths-120` | the SRAM read per macro with its planned skew, the SRAM inputs by pin kind, the 18 output words and `out_req`, in every mode and corner on the grade's sign-off parasitics |
| `make check-cases-120`, `make checks-120`, `make views-120` | the own checks, their bad-input cases and the hand-off views on the grade's build |
| `make groups-120 STAGE=cts` | the failing setup ends of a grade stage grouped by register bank, as in the study at 8.333 ns |
| `make spi-miso-trials` | the spi_miso pad trials of run R7 at the three corners, in the layout tool's timer, on the final netlist with sign-off's parasitics |
| `make proofs` | the proofs that surviving mutants change nothing at the core's ports (tests/proofs), with one on a caught mutant that must fail |
| `make unit-picture` | the final layout's placement with the standard cells coloured by unit, into `build/bbmux/checks/unit_placement.png` (the release run's is [runs/unit_placement.png](runs/unit_placement.png)) |

Every stage writes its database under `build/bbmux/<stage>/` and runs again
only when the content of its inputs changes. `build/` may be a link to a
larger disk.
