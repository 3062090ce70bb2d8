Release history
===============

Each release of BBMUX closed the items below. The items still open and the
current sign-off status are in the README, "Status".

Release 2.3
-----------

Release 2.3 is commit 0be6394, recorded by runs R26 (A0), R27 (A1) and R28
(BBMUX-120), each on a clean clone beside the locked files. It changes no
design: the RTL, constraints, flow and layouts are release 2.2's, and the
final DEFs of all three came out byte for byte as before.

- ``make bist-order`` checks every BIST run at the ten SRAMs' functional
  ports against March C- as the specification gives it (address order,
  operations, written words, no other access), on A0's RTL, the grade's and
  the final netlist. It catches the grade's mutant 110 (BIST address bit 5
  read inverted), which no run could see at the pins
  (``make bist-order-case``). Sign-off's bench may not reach inside the
  design, so the checker runs outside it and sign-off's draws still list 110.
- The testbench checks the CRC-8 of a data field's first UP against the
  stream's previous data field, from the sent words, so every UP's CRC-8 is
  now judged without the reference model.
- The interface notes give the cycle at which a ``BIST.START`` still starts
  its run ahead of a frame request: one cycle before the aligned edge that
  registers ``out_req``. A start that takes effect at that edge is refused.

Release 2.2
-----------

Release 2.2 is commit baf6822, recorded by runs R23 (A0), R24 (A1) and R25
(BBMUX-120), each on a clean clone beside the locked files. It mends three
defects of the RTL, so all three builds were laid out again.

- The CRC-8 that replaces a UP's sync byte now covers the previous UP's
  UPL - 8 bits: packet bytes 1 to 187, its ISSY and its DNP byte (EN 302
  307-1 5.1.4 and annex D.3). It covered bytes 1 to 187 only, so a standard
  receiver rejected every UP after a stream's first. The adapter carries the
  CRC on over the four bytes when it takes the last word. The reference model
  gives ``up_crc`` in place of ``packet_crc``.
- A frame request registered 1 to 4 ``out_clk`` rises before a frame's last
  word is launched at rise ``k + 6``, as on an idle port. It waited for the
  end of the frame and launched at ``R + 6``.
- The RTL's assertions are off while ``test_mode`` is high, since scan data
  puts arbitrary values into every register. No cell changes for this.
- The testbench checks each of them and failed on the RTL before the mends
  (commit 5c2a3ec): every UP's CRC-8 from the sent words, the request model
  with no allowance for late requests, and in ``test_mode`` a scan session
  with the assertions on, a UP whose CRC covers a nonzero DNP, and requests
  sampled 1 to 4 rises before a frame's last word.
- The specification, interface and integration notes give the CRC coverage,
  the launch of a late request, a BIST run of 20,488 cycles, the 16 mA output
  pads' Liberty figures, the two ``in_clk`` edges after a packet, what the
  scheduler's ``a`` counts, when ``DELAY`` applies, and three more collision
  rows. The limits of revision B0 are among the locked files; B0 is not built.

After the release commit, R25's default draw left the grade's mutant 26, which
``make proofs`` now proves equal (a863469), and ``make xor-a1`` draws the area
of the patch's new spare groups. The draws with seeds 2 and 3 and the run of
``drop_count`` on the grade's RTL with mutant 94 are in the record of R23 to
R25.

Release 2.1
-----------

Release 2.1 is commit 768601f, recorded by runs R20 (BBMUX-120), R21 (A0) and
R22 (A1), each on a clean clone beside the locked files. It changes no
design: the RTL, constraints, flow and the three layouts are release 2.0's,
and the netlists and final DEFs of all three came out byte for byte as
before.

- The testbench's set-up traffic (rates, waits, burst timing) follows the
  core clock's period against 9.708 ns, so ``sched_turn`` and ``iscr_wrap``
  pass at 8.333 ns and every other run drives the same packets on the same
  cycles at either clock. At 9.708 ns the logs and pin events of the twelve
  runs and ``drop_count`` are those of release 2.0 (design review, H4).
- ``tb/pending`` keeps the spi_miso row alone, and the grade's stand-in
  configuration at 9.708 ns is gone: sign-off takes the grade's bench,
  gate-level, mutant and coverage figures at its own clock.
- ``make port-trace`` compares the chip's ports of A1's RTL and the grade's
  cycle by cycle in all twelve runs, with a bad-input case that adds one
  cycle to ``out_req`` (``make port-trace-case``). It runs in ``make test``
  and in ``make signoff-120``.
- The own IR check counts the pads' core-side power and the SRAMs' accesses,
  which it had left out, and a bad-input case with no SRAM access fails it.
  The integration notes give the power split of A0 and the grade by group.
- The README is cut down to the design, the targets, the status and the open
  items, and the full list of make targets moved to ``doc/building.rst``.

After the release commit, the grade's mutant draws at 8.333 ns with all three
seeds left survivors that the bench of 768601f did not catch. Five of them
change the ports in use and are now caught by checks at the end of existing
runs (b2040de), and the others are proved equal in use by ``make proofs`` on
the grade's RTL (e6d0a24, b70a419). The port-trace comparison now compares
the ``test_mode`` run up to its new request in test mode. Sign-off's bench,
gate-level, mutant and coverage checks of the three builds were run again on
that bench (record of R20 to R22).

Release 2.0
-----------

Release 2.0 is commit e97750d, recorded by runs R17 (BBMUX-120) and R19
(revisions A0 and A1 again).

- The speed grade BBMUX-120: revision A1's function at a 120 MHz core clock
  on BBMUX's die, pads and pinout, a full-mask layout of its own from the same
  tree (``make gds-120``, ``make signoff-120``). The specification's section
  "Speed grade BBMUX-120" gives the study at 8.333 ns, the budget of each path
  group, the SRAM read scheme, the clock plan with its planned skew and the
  ISCR tick, and the integration notes give the tick, the ``DELAY``
  conversion, the largest delay and the frame time. Cases G1 to G5 of the
  125 MHz plan and H1 to H6 of the review of the 120 MHz plan are in the
  design review.
- RTL behind the define ``BBMUX_GRADE`` (36d9b5b): the packet SRAMs' capture
  registers load ``A_DOUT`` with no gate in front, the clearing moves one
  stage on, and scan capture takes ``out_req`` through ``req_test_q``, so that
  its hold delay leaves the functional path. Synthesis of A0 and A1 writes
  R15's and R16's netlists byte for byte.
- The grade's flow: each packet SRAM's clock pin on its capture gate's net,
  buffers in front of the pin at the clock tree, buffers behind the capture
  gate in the ECO round on routed wires, and signal edges of at most 1.2 ns
  before the round's repair. ``make grade-paths-120`` reports the SRAM read,
  the SRAM inputs, the output words and ``out_req`` in every mode and corner.
- R17 ended SIGNOFF OPEN with setup +0.148 ns and hold +0.060 ns, on the
  spi_miso row and on two testbench runs whose preconditions are timed in
  nanoseconds by the locked bench, with every own check passing.
- The constraints of every mode moved from ``signoff/bbmux_common.toml`` to
  ``signoff/bbmux_modes.toml`` and ``signoff/bbmux120_modes.toml``, and the
  open rows from ``signoff/pending`` to ``tb/pending``.
- The README opens with the design, one picture and one table of targets
  against results for each grade and revision, and this history moved out of
  it. The three mutant draws of BBMUX were run again on the release's RTL and
  bench.

Release 1.3
-----------

Release 1.3 is commit ae60a24, revision A1, recorded by runs R15 (A0) and R16
(A1).

- Revision A1 (the change request of A1): the RTL define, the specification's
  and the interface's revision tables, and the metal-only patch as a scripted
  stage, ``make eco-a1`` (``flow/eco_a1.tcl``). It synthesizes A1, compares it
  with A0's netlist cone by cone (four registers differ), finds the ID address
  decode in A0's netlist by simulation, rewires five spare cells with every
  other net held fixed, checks the DEF against A0's and proves the result
  equal to A1's RTL. The patch was reviewed against the change request and the
  specification alone; its cases E1 to E20 are in
  `doc/design_review.rst <design_review.rst>`__. What test patterns must know
  (CCM's register holds the complement of A0's) is in the integration notes,
  "Revision A1".
- The testbench checks the reset values, ``ID`` and the first frame's MATYPE-1
  (0xDC in A0, 0xCC in A1) of the revision it runs on, and each revision's
  expectations fail on the other's RTL (``make revisions``) and final netlist
  (``make a1-cases``).
- The twelve sign-off runs take 24.9 s on a quiet host (40.6 s before), with
  the same checks, mutant and coverage figures; the changes are listed in
  commit 30778f9 and run R15's record.
- `tools/README.rst <../tools/README.rst>`__ names the proof engines of
  ``make proofs`` (Yosys, SymbiYosys, ABC's pdr, Z3) and runs the spi_miso pad
  trials in the layout tool's timer (``make spi-miso-trials``), which agrees
  with OpenSTA to 0.8 ps on every one-pad trial. The equivalence tool was tried
  for the mutant proofs and gave no answer within its budget, so they stay with
  SymbiYosys.

Release 1.2
-----------

Release 1.2 is commit b882385, recorded by run R14 (R13 on the candidate
422e5e7).

- Every surviving mutant of the three draws is now caught or proved equal.
  Mutant 28 of the second draw is caught by ``pick_in_run`` in ``iscr_wrap``: a
  pick of stream 2, with a packet in its model and one left in the chip, lands
  in the cycle of one of stream 0's past-due releases, and one read placed to
  the cycle finds stream 0's model occupancy one too high on the mutant. For
  that check the specification now gives the release engine's visit cycles,
  the cycles at which an SPI write takes effect and a read takes its value, and
  that frames keep the release pace except at a pick of a stream whose model is
  empty and which keeps packets in the chip. Mutant 94 of the third draw (the
  drop counter wraps instead of stopping) needs 65,537 drops, about 5.4 ms of
  input, far beyond sign-off's 40 s for all runs; the ``drop_count`` run
  catches it and runs in ``make test`` (``make long-runs``) on the RTL, so
  sign-off's own third draw still lists it as a survivor. The other survivors
  (96, 104, 109; 25, 95; 7, 24, 93, 102) are proved equal by ``make proofs``
  (12 of 12 as expected, run again on c8ef415 in 258 s). The draws of both
  seeds are in
  `runs/signoff/r13_mutant_draws.txt <../runs/signoff/r13_mutant_draws.txt>`__.
- Cut packets: the specification states that the counts of a cut packet's
  first word stand (a deleted null packet counts in DNP, a full ring in
  DROP_COUNT), the bench model counts both, and ``input_errors`` now cuts a
  packet of a disabled stream (IN_ERROR set), cuts an NPD stream's null packet
  after its first word (seen in the next UP's DNP byte) and compares IN_ERROR
  with the model after the short cuts, where the model's rule for cuts within
  eight bytes was seen to fail once.
- Input FIFO overflow: ``fifo_full`` ends with a trial in which a second packet
  completes its first word while the abort word waits; both packets must
  vanish and IN_ERROR must stay clear.

Release 1.1
-----------

Release 1.1 is commit 55b6e2b, recorded by run R12.

- Mutants 5, 26 and 30 of the third draw are caught by new bench cases, each
  inside an existing run: a past-due run drains the receiver models at one
  packet every eight cycles (``iscr_wrap``), late flags are judged to the tick
  at a pick with an exactly known ISCR (``keys``), and a commit and a free of
  one stream meet in one cycle and leave an empty ring (``overflow``). Mutant 7
  of the third draw is proved equal at the core's ports (``snap_due`` in
  ``make proofs``). The third draw now catches 28 of 30 (bar 26) and 17 of 20;
  its survivors 7, 24, 93 and 102 are proved equal, and 94 stays open.
- The specification's "Input port" now states when ``STATUS.IN_ERROR`` is set
  (an abort word that finds a packet open, so a packet cut after its first
  eight bytes, or a FIFO overflow that loses a later word), and the bench
  checks it in ``input_errors`` and after every ``fifo_full`` trial.
- The integration notes' shift-mode port table comes from R11's sign-off
  timing; the tester's strobe window moved to 14.9 ns after a rise until
  4.6 ns after the next (R6's table allowed 5.0 ns).

Release 1.0
-----------

Release 1.0 is commit 9fa6e5e, recorded by run R11.

- Scan capture is timed. The ``capture`` mode (test_mode high, rst_n held high
  by the tester, every domain on clk through the test clock muxes at 25 MHz,
  every port at 0 to 10 ns against clk, scan_en among them) found one hold miss
  on R6's layout (``out_req``, -1.728 ns) and about 6,600 scan enables short by
  up to 1.87 ns once scan_en was timed. Six delay cells behind the scan_en pad
  and hold repair over func, shift and capture fixed both groups at their cause
  (runs R7 to R9,
  `runs/r8_capture_in_the_flow.rst <../runs/r8_capture_in_the_flow.rst>`__).
  The change was reviewed against the specification alone, and its five cases
  are T1 to T5 in `doc/design_review.rst <design_review.rst>`__.
- The clock check reads sign-off's own parasitics with the 5% derates, in func
  and capture, over every sink. Sign-off's ``clock_skew_ns`` (1.27 ns) compares
  a lockup latch's falling edge with a first-level in_clk flop in shift mode,
  not two clk registers that exchange data
  (`runs/r7_clock_skew.rst <../runs/r7_clock_skew.rst>`__).
- spi_miso: every tri-state and bidirectional pad of the kit and two other
  ways were tried and recorded
  (`runs/r7_spi_miso.rst <../runs/r7_spi_miso.rst>`__); none keeps 10 pF within
  its tables, so the row stays open with its figure.
- Size: ``scripts/cell_breakdown.tcl`` sorts every placed cell by origin. Hold
  repair now pads only the ends under its margin, and one tie cell serves up
  to eight constant SRAM pins, which took the placed cells from 39,831 (R6) to
  36,108. The specification's planned size follows the measured breakdown.
- Mutant survivors: mutants 0, 106 and 107 of the third draw are caught by a
  new case in the ``keys`` run, and 96, 104, 109 (default draw), 25, 95 (seed
  2) and 24, 93, 102 (seed 3) are proved equal at the core's ports in
  functional mode by ``make proofs`` (tests/proofs), whose property on a caught
  mutant must fail.
- Hand-off views (``make views``), memory BIST on the final netlist per SRAM,
  the resets test from a random start state on the RTL and the final netlist,
  the pin timing windows (``make pin-windows``), the integration notes, the
  input-FIFO overflow in the specification, and LEF and Liberty read through
  config.tcl in every layout script.
