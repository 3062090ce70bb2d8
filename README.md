# Hanksite-BBMUX

BBMUX is an eight-stream DVB-S2X baseband-frame multiplexer on IHP SG13G2.
Stream-tagged 188-byte transport packets enter on an 8-bit port, null packets
are deleted, and each packet is stamped with a 22-bit ISCR and kept in its
stream's 8 KB SRAM ring. For every frame request the scheduler picks the stream
whose frame keeps all eight receiver-buffer models within their bounds, and
the frame builder sends that stream's BBFRAME on a 16-bit port, one frame every
3,637 `out_clk` cycles when the modulator asks back to back. The chip is flat,
with ten SRAM macros and a 64-pad ring. One tree builds BBMUX at 103 MHz
(revisions A0 and A1) and the pin-compatible speed grade BBMUX-120 at 120 MHz,
a full-mask layout of its own with A1's function.

<img src="runs/layout.png" alt="routed layout of BBMUX" width="360">

Documents: [specification](doc/spec.rst), [ports and registers](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst),
[building and testing](doc/building.rst), [release history](doc/releases.rst),
[run records](runs/index.rst).

## Targets and results

| Target (specification) | Limit | A0 (R26) | A1 (R27) | BBMUX-120 (R28) |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns uncertainty | 9.708 ns; BBMUX-120 8.333 ns | setup +0.459 ns, hold +0.068 ns (SRAM pin, estimate), every mode and corner | as A0; patched paths +1.582 ns | setup +0.203 ns and hold +0.043 ns (both SRAM pins, estimates); SRAM read +0.187 ns (estimate) |
| frame interval, back-to-back requests | 3,637 `out_clk` cycles | 3,637 | 3,637 | 3,637 (60.6 us) |
| clk insertion / skew, slow corner | 3.5 ns / 0.6 ns | 3.440 / 0.531 ns | as A0 | 3.330 / 0.513 ns |
| static IR drop per rail | 1.6% at the workload (2% at 1.25 times) | sign-off 0.103%; own check at 1.25 times 0.11%, 0.36% with BIST | as A0 | sign-off 0.109%; own check at 1.25 times 0.11%, 0.41% with BIST |
| die area / starting utilization | 10.70 to 10.88 mm2 / 52% | 10.88 mm2 / 51.97% | as A0 | same die / 51.95% |
| placed standard cells | about 36,100 | 36,504 | as A0 | 35,929 |
| spare cells | near 1% of area, 150 um reach | 1.32%, 148.0 um | 400 of 405 free | 1.33%, 148.0 um |
| DRC, LVS, antennas, router markers | none | clean | clean | clean |
| memory BIST, final netlist | every SRAM | 10 of 10 | 10 of 10 | 10 of 10 |
| testbench, RTL and both netlists | 12 runs under 40 s | 12 runs in 29.4 s (beside two runs, mutant draws and CI; 32.9 s alone on this host, where release 2.2's bench takes 33.9 s), gate level 24 of 24 | 12 runs in 28.7 s (beside two runs), gate level 24 of 24 | 12 runs at 8.333 ns in 26.2 s (beside two runs), gate level 24 of 24 |
| mutants (default draw), line and branch coverage | sign-off's bars | 30/30 and 17/20, lines 99.85%, branches 99.80% | 30/30 and 17/20, lines 99.85%, branches 99.80% | 29/30 and 16/20 (every survivor proved equal), lines 99.85%, branches 99.80% |
| metal-only change | metal and via masks only | n/a | Metal1 to Metal3, Via1, Via2 | n/a |

A figure at an SRAM pin is an estimate, because the kit's slow and fast SRAM
models are its typical data scaled ([specification](doc/spec.rst), "Timing
budgets").

## Status

**Release 2.3, not signed off: SIGNOFF OPEN on one row.** Release 2.3 is
commit 0be6394. It changes no design: the RTL, constraints, flow and the three
layouts are release 2.2's, and the final DEFs came out byte for byte as
before. It adds a March C- order check at the ten SRAMs' ports
(`make bist-order`), which catches the grade's mutant 110, and checks the
CRC-8 of each data field's first UP against the stream's previous data field.
Each build was built on a clean clone of 0be6394, beside the locked files,
with `THREADS=8`, and ended as shown below. The commits after it hold
documents and records only.

| Build | `ID` | Built by | Run | Verdict |
|---|---|---|---|---|
| BBMUX A0, 103 MHz | 0xBB3D0001 | `make signoff` | R26 | OPEN on spi_miso alone, 28 checks pass |
| BBMUX A1, 103 MHz | 0xBB3D0002 | `make signoff-a1` (metal-only patch on A0) | R27 | OPEN on spi_miso alone, 29 checks pass, `frozen` included |
| BBMUX-120, 120 MHz | 0xBB3D0002 | `make signoff-120` | R28 | OPEN on spi_miso alone, 28 checks pass |

Every own check, path report, view check, port-trace comparison and
bad-input case passed in the three runs. The record is
[runs/r26_release.rst](runs/r26_release.rst), the history of releases is in
[doc/releases.rst](doc/releases.rst), and `.ci/run` passed on clean clones
of efbcb48 (968 s) and e1d2a95 (965 s). Revision B0's limits are among the locked files;
B0 is deferred and not built.

## Open

- spi_miso's pad drives 10.25 pF, beyond the tri-state pad's 10 pF delay tables: the one open sign-off row, for all three builds ([tb/pending](tb/pending), [integration notes](doc/integration.rst), "Listed misses").
- BBMUX-120's SRAM read keeps +0.187 ns (estimate) on macro 0 and the clock skew is 0.513 of 0.6 ns ([specification](doc/spec.rst), "Speed grade BBMUX-120"; design review H1 to H3).
- A0's clk insertion is 3.440 ns against the 3.5 ns limit at the slow corner, and its skew 0.531 of 0.6 ns ([runs/r23_release.rst](runs/r23_release.rst)).
- Mutant 110 of the grade's second draw (BIST address bit 5 inverted, another row order for March C-) survives sign-off's draws, whose bench may not reach inside the design; the March C- checker of `make bist-order` at the SRAM pins catches it (`make bist-order-case`), outside sign-off; only the `bist` run starts BIST, so the checker judges one run a build ([integration notes](doc/integration.rst), "Listed misses").
- Every RTL assertion is off while `test_mode` is high, so the `test_mode` run's functional cycles in test mode are judged by the testbench alone; the scan session rests on one fixed data seed; late requests are checked one by one only with eight lanes; a UP split between two data fields occurs in the runs only at an offset of 80 words ([integration notes](doc/integration.rst), "Listed misses").
- The port-trace comparison sees a one-cycle delay on `out_req` in `resets` and `sched` only ([runs/r23_release.rst](runs/r23_release.rst)).
- Sign-off's power check prices the SRAMs' accesses at about one in a hundred and weighs the flops' internal power above the layout tool's; the own IR check stands in for the core rails ([integration notes](doc/integration.rst), "Supplies and power").
- Mutant 94 of BBMUX's third draw is caught only by `drop_count` in `make long-runs`, outside sign-off's 40 s ([integration notes](doc/integration.rst), "Listed misses").
- `pick_in_run` checks one of four alignments of a pick against the release visits ([runs/r13_release.rst](runs/r13_release.rst)).
- Placed cells are 36,504 against the first plan of 31,000, and spares take 1.32% against "near 1%" ([integration notes](doc/integration.rst), "Listed misses").
- BBMUX's `out_req` func setup is 0.459 ns at the pin, the chip's worst, because capture's hold delay stays on that path (design review T1).
- The Liberty view leaves out exceptions given with `-to` or `-through` ([integration notes](doc/integration.rst), "Hand-off views").
- The duplicates tool lists repeated blocks in the frozen RTL, the proof harnesses and `scripts/grade_paths.tcl` ([runs/r20_release.rst](runs/r20_release.rst)).
- Sign-off's bench takes 32.9 s of its 40 s on the host of R26 to R28, as release 2.2's bench does there (33.9 s), against 20.8 s on R23's host ([runs/r26_release.rst](runs/r26_release.rst)).
- `signoff run --release` was not run.

## Building

The `signoff` command is the project's sign-off; only SIGNOFF PASS signs a
build off. The flow also needs OpenROAD, KLayout, Verilator and the tools that
[tools/README.rst](tools/README.rst) names, and reads the kit from
`$PDK_ROOT/ihp-sg13g2`. Every target is in
[doc/building.rst](doc/building.rst).

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, mutant and coverage checks, the long and revision runs, the March C- order runs at the SRAMs with their failing case, the port traces of A1 and BBMUX-120, a four-state run, the flow through placement, equivalence, `signoff --early` and the floorplan check |
| `make signoff` | A0 from the RTL to the merged GDS, the whole sign-off, own checks and views |
| `make signoff-a1` | A1 as a metal-only patch on A0's final database, its sign-off, patch paths, checks, views, XOR and bad-input cases |
| `make signoff-120` | BBMUX-120 from the RTL to the merged GDS, its sign-off, path report, port-trace comparison with A1, own checks and views |
| `make check-cases`, `make check-cases-120` | each own check on its bad input, which must fail |

`SIGNOFF_FLAGS="--record"` renews [runs/signoff.csv](runs/signoff.csv), and
`build/` may be a link to a larger disk.
