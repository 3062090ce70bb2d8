BBMUX design review
===================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Every fault that
could be shown with a failing case is listed below with its severity, the fix
now in the BBMUX specification, and the test or run that covers it. Cases R1 to
R14 come from the review of the plan, S1 to S4 from the review of the later
changes to the scheduler, the test modes and BIST, and T1 to T5 from the review
of the capture timing mode, which read only the specification and the change, E1 to E20
from the review of revision A1's metal-only patch, which read only the change request, the
specification and the patch script (``flow/eco_a1.tcl`` with ``scripts/eco_decode.py``), G1 to
G5 from the review of the speed grade's first plan at 125 MHz against its budgets, and H1 to H6
from the review of the 120 MHz plan, which read the requirements, the specification, the
grade's changes and its first layout. Tests are runs of the testbench ``bbmux_tb`` selected
with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request that arrived during a frame took its model snapshot at once.
       Taken at word 100, its frame left 3,537 words (68.7 us) later, so a
       stream whose receiver held 100 us of packets passed the check and ran
       empty in the middle of the frame. Starting the pick after the last word
       instead gave 3,641 ``out_clk`` cycles between frames, not 3,637.
     - serious
     - The waiting request's pick starts 12 core cycles (14 with fewer than
       eight lanes) before the edge after the current frame's last word, and
       the snapshot is projected to the end of that frame.
     - ``+test=workload`` asserts an interval of exactly 3,637 cycles, and
       ``+test=sched`` asserts no underflow with one receiver model near empty.
   * - R2
     - The pick never looked at the 42-slot data ring. A 480 Mbps stream brings
       22.5 packets a frame time, so 45 arrive between two of its frames when
       another stream gets one. With a 500 Mbps and a 100 Mbps stream, stream 1
       was held until it had 47.9 packets.
     - serious
     - A stream whose ring would pass 41 packets by the end of the next frame
       goes first (BBMUX specification, "Scheduler", rule 1). A stream may
       bring at most 41 packets in two frame times while others are enabled,
       and beyond that a packet is dropped whole, counted and flagged.
     - ``+test=sched`` within the limit (no drop) and ``+test=overflow``
       beyond it (counted drops, no other packet damaged).
   * - R3
     - With the ISCR on ``clk``, 22 bits wrapped every 40.7 ms and a modulo
       comparison held only within 20.4 ms. A 2 Mbps stream with a 30 ms delay
       saw each new packet as 10.7 ms overdue, and a metadata entry could be
       released while its packet was still in the chip.
     - serious
     - The ISCR counts ``clk`` / 4 (wrap 162.9 ms), every comparison is a
       signed 22-bit difference, and the delay plus the longest wait stays
       below 2^21 ticks (81.4 ms).
     - ``+test=wrap`` at the largest allowed delay, with timestamps across
       the wrap.
   * - R4
     - The last bit of a write is sampled at edge 40, and the master may raise
       ``spi_cs_n`` 25 ns later. The core needs about 30 ns to take the write,
       so the SPI reset cleared address and data first and the write was lost
       or wrote zeros.
     - serious
     - Edge 40 loads address and data into a holding register that only the
       chip reset clears, and a toggle hands the write to the core. The slave
       arms only after the chip reset once ``spi_cs_n`` has been seen high.
     - ``+test=spi``, a write with ``spi_cs_n`` raised half a period after
       the last edge and read back, and a chip reset released in mid-transfer.
   * - R5
     - Asynchronous resets stayed live in scan shift. Scan data in the ``clk``
       reset synchronizer cleared the ``clk`` domain on about half the shift
       cycles, the input-port reset bit did the same to the input path, and
       the idle-high ``spi_cs_n`` held the SPI logic in reset. No chain
       shifted end to end.
     - serious
     - While ``test_mode`` is high, every asynchronous reset comes from the
       ``rst_n`` pad.
     - The scan shift simulation script, which holds ``rst_n`` high and passes
       a pattern through each of the four chains.
   * - R6
     - One macro row is 4 x 784.48 + 3 x 40 = 3,258 um, wider than the planned
       3,250 um core before the west and east regions got any room.
     - serious
     - The core is about 3.5 x 1.7 mm with about 120 um at each end, and the
       die about 4.05 x 2.4 mm, still at 52% utilization (BBMUX
       specification, "Floorplan").
     - The floorplan check in CI (macro positions, orientations, channels, pin
       sides) and the utilization reported by the trial placement.
   * - R7
     - Output data and ``out_clk`` left from one core edge through identical
       pads into 10 pF. A falling data bit reached its pin 0.19 ns before the
       ``out_clk`` rise at the slow corner (0.65 ns with OCV) and 0.33 ns
       before it at the fast corner, so the modulator could capture the next
       word.
     - serious
     - The data path is padded so that data changes at least 1.0 ns after
       ``out_clk`` at the pins at every corner (minimum output delay of
       -1.0 ns). Setup keeps about 9.9 ns.
     - Sign-off timing, output hold in the ``func`` and ``bist`` modes at the
       slow and fast corners.
   * - R8
     - About 700 ``in_clk`` sinks at a fanout of 8 put the deepest leaves about
       1.2 ns after the pad, against input data at 1.0 ns plus 0.13 ns of pad.
       Hold slack was +0.07 ns at the slow corner, and -0.31 ns with one
       clock gate level.
     - moderate
     - The capture registers sit on the first level of the ``in_clk`` tree.
     - Sign-off timing, input hold at the slow and fast corners.
   * - R9
     - Channel rows at the core edge were 336 um from any spare group. A
       210 um square grid kept only 1.5 um of margin at 1.27% of cell area,
       and leaving out macro interiors had no reason given.
     - moderate
     - Groups start on a staggered grid of 280 x 230 um, move to the centre
       of their nearest row points, and are added or dropped until every
       placeable point is within 146 um. The core edges and channel ends need
       about 80 groups (1.3% of the cell area) rather than the 66 of an
       open-area estimate. Macro interiors are left out because no cell can be
       placed there.
     - The spare-cell coverage script on the final layout, which must also
       fail on a layout with one group removed.
   * - R10
     - The lane count was to be set from the synthesized cell count, but the
       target counts placed cells. Placement adds 2,000 to 4,000 (tree, hold
       and repair buffers, spares), so eight lanes might place 33,000 to
       35,000.
     - moderate
     - Cells are counted after the first synthesis and after the trial
       placement, and ``LANES`` is set so that the placed count comes nearest
       31,000.
     - The trial run's record in runs/ with both counts.
   * - R11
     - March C- on all ten macros at once draws about 80 mW of SRAM power,
       against about 2 mW in the workload, and the IR check did not cover it.
     - moderate
     - BIST runs one macro row at a time, and the IR report also gives the
       drop with BIST activity.
     - The IR report with BIST activity.
   * - R12
     - A BIST start at word 1,000 of a frame filled the rest of the frame with
       March data, overflowed the input FIFO and left the ring pointers
       counting packets that March C- had overwritten.
     - moderate
     - A start is accepted only while ``CTRL.IN_RESET`` is 1 and no frame is
       sent or waiting. The datapath is flushed during BIST, ``out_req`` is
       ignored, and a refused start sets ``STATUS.BIST_REFUSED``.
     - ``+test=bist``, a start refused during traffic, then a run followed by
       normal traffic.
   * - R13
     - The output port has 19 clock pins (the ``out_clk`` toggle register and
       18 output registers), too many for one leaf at a fanout of 8.
     - minor
     - One parent buffer at the east pads drives three leaves, and the
       leaf-to-leaf skew is counted in the output budget.
     - Sign-off port skew. No testbench run covers it.
   * - R14
     - The point at which the latency was counted was not stated. Words leave
       only on ``out_clk`` rises, so 13 core cycles of pick with fewer than
       eight lanes show at the pins as 7 ``out_clk`` periods.
     - minor
     - The latency is stated at both points, 12 or 14 core edges from capture
       to launch and 6 or 7 ``out_clk`` rises at the pins (BBMUX
       specification, "Frame builder and output port").
     - ``+test=sched`` asserts it at the pins.
   * - S1
     - With no feasible stream, the pick sent a stream's data and overflowed
       that receiver's buffer, although a padding-only frame would have kept
       every model within bounds.
     - serious
     - A padding-only frame is a candidate and is taken when it is feasible
       (BBMUX specification, "Scheduler", rule 3).
     - ``+test=sched``
   * - S2
     - When several rings filled together while one stream kept winning the
       earliest-deadline pick, the others reached the one-frame overflow rule
       together, and only one could be served in that frame. The rest lost
       packets.
     - serious
     - The pick key also holds each ring's slack, the frames left until it
       passes 41 packets, so filling rings are served in turn before any of
       them becomes urgent (BBMUX specification, "Scheduler").
     - ``+test=sched``
   * - S3
     - The scan capture cycle was timed in no mode. With ``test_mode`` high and
       ``scan_en`` low every domain runs on ``clk``, so the FIFO and SPI
       crossings become same-edge paths.
     - moderate
     - A fourth timing mode, ``capture``, at 25 MHz without the asynchronous
       exceptions (BBMUX specification, "Test"). On R6's layout it read one
       miss, ``out_req`` into its capture register at -1.728 ns (slow corner,
       run R7). Hold repair in the flow now covers ``capture`` and ``shift``
       beside ``func``, and R8's layout met hold in ``capture`` by 0.104 ns.
     - sign-off ``slack`` in ``capture`` at every corner (runs R8 onward)
   * - S4
     - The input-port reset could be released during BIST, so packets entered
       while the buffer was being flushed.
     - moderate
     - The input-port reset is ``CTRL.IN_RESET`` or BIST busy, combined in
       hardware in ``bbmux_core``.
     - ``+test=bist``
   * - T1
     - Every input is timed from 0 ns after the ``clk`` edge in ``capture``, and
       an input that goes straight to a register then needs hold delay that
       stays in ``func``. For ``out_req`` the delay comes out of its ``func``
       setup budget.
     - moderate
     - The window stays, because the specification's capture timing puts every
       port at 0 to 10 ns against ``clk``. Only ``out_req`` missed (-1.728 ns,
       R7), and the hold repair's delay on it leaves its ``func`` setup at the
       pin positive, +1.478 ns at the slow corner in R9 against 4.169 ns in
       R6 (``make pin-windows``). The in_clk and SPI inputs met hold in ``capture`` without
       buffers.
     - sign-off ``slack``, ``func`` and ``capture``, every corner
   * - T2
     - ``scan_en`` was a constant in every timing mode, so its fall ahead of
       the capture edge and its rise after it were timed nowhere. With
       ``scan_en`` free in ``capture`` on R6's layout, about 6,600 scan enables
       and clock-gate test pins missed hold, by up to 1.87 ns at the slow
       corner and 0.80 ns at the fast one (R7).
     - moderate
     - ``capture`` takes ``scan_en`` as an input with the 0 to 10 ns window,
       and six delay cells right behind its pad, ahead of its buffer tree,
       close the gap for every pin at once (+0.49 ns after the last cell in
       the flow's estimate).
     - sign-off ``slack`` in ``capture`` (R8: hold +0.104 ns, fast corner)
   * - T3
     - The ``rst_n`` procedure could not be turned into a test program: high
       "until after the capture pulse" ended before the last unload, and the
       pulse width and the release before the first shift edge were missing.
     - moderate
     - ``rst_n`` low for at least 40 ns with ``clk`` stopped, released at
       least 40 ns before the first shift edge, high until the last pattern
       is unloaded (BBMUX specification, "Test").
     - the ``shift`` mode's 40 ns bound from ``rst_n``, sign-off
       ``constrained`` and ``slack``
   * - T4
     - The specification left the tester's clock waveform, the list of timed
       inputs, the static ``test_mode``, ``in_clk`` and ``spi_sclk``, and the
       high-impedance ``spi_miso`` open.
     - minor
     - Stated in the BBMUX specification, "Test": 50% duty, at least 40 ns in
       every cycle, every input but ``clk``, ``rst_n`` and ``test_mode`` in
       the window, ``spi_miso`` masked while ``spi_cs_n`` is high.
     - the ``capture`` constraints, sign-off ``sdc`` and ``exceptions``
   * - T5
     - The flow's lists of timing scenes named the modes one by one, so a
       mode added later could miss hold repair or the bond-pad load.
     - minor
     - The clock-tree and routing scripts build their scenes from one list of
       scan modes.
     - the stage logs of R8, which report every scene

   * - E1
     - The patch took on trust that A0's ``cfg_ccm`` holds the complement of
       CCM; the kit has a scan flop with set and clear too.
     - moderate
     - The stage stops unless the register is a clear-only flop with Q alone
       (``sg13g2_sdfrbpq_*``), and the comment says why it holds the
       complement.
     - ``make eco-a1`` (R16), and the equivalence of the patched netlist with
       A1's RTL
   * - E2
     - Only the loads of Q were moved, so a load on Q_N would have been
       inverted without notice.
     - moderate
     - The same master check: the cell has no Q_N.
     - ``make eco-a1`` (R16)
   * - E3
     - ``u_framer.ccm_q`` was among the changed cones but had no edit, and the
       script did not say which edit covers which cone.
     - minor
     - A comment gives the reason (it reads through the inverter behind
       ``cfg_ccm``), and the patch report maps every cone to its edit.
     - ``build/bbmux_a1/eco/patch.rpt`` of R16
   * - E4
     - Nothing in the stage proved the patched netlist equal to A1.
     - serious
     - An ``equiv`` stage proves it against A1's RTL with the equivalence checker, and the
       same job on A0's final netlist must fail (``a1-cases``).
     - ``make eco-a1``, ``make a1-cases``, sign-off ``equiv`` and ``rtl`` of
       R16
   * - E5
     - A NAND with an inverted input (``nand2b``) would have passed the driver
       test, and the pins left on a tie were not checked to be tied low.
     - moderate
     - Only ``sg13g2_nand2/3/4`` is taken, and the multiplexer's A1 and a NOR
       used as an inverter must sit on a ``sg13g2_tielo`` net.
     - ``make eco-a1`` (R16)
   * - E6
     - The forcing of bits 0 and 1 assumed that their D nets feed the register
       alone.
     - minor
     - Both D nets must have one load. The register loads through its clock
       gate, and the equivalence check covers the rest.
     - ``make eco-a1`` (R16)
   * - E7
     - The decode search took the first of possibly several nets, skipped
       names not in the database, counted delay cells as sources and gave a
       tie-high the value 1 in one pattern only.
     - moderate
     - Exactly one net must match and exist, latches alone (``dlh*``,
       ``dll*``) are sources, and tie constants fill every pattern. The
       equivalence check proves the chosen net.
     - ``make eco-a1`` (R16)
   * - E8
     - What the chain shifts and captures at ``cfg_ccm`` after the patch was
       not written down for test.
     - moderate
     - The integration notes, "Revision A1": the chains keep order and
       length, the bit at chain 2's 1,111th flop is inverted against A0's
       patterns, and patterns are generated again from A1's netlist.
     - scan shift on A1's final netlist (R16)
   * - E9
     - A buffer feeding a scan input and logic both would have been moved
       behind the inverter and put an inversion into the chain.
     - moderate
     - Each load of Q is traced to the scan inputs it reaches; a mixed load
       stops the stage, and the scan load must still be on Q afterwards.
     - ``make eco-a1``, scan shift on A1's final netlist (R16)
   * - E10
     - No cell may be added, removed, moved, resized or turned.
     - none
     - Held: every instance's name, master, place and orientation are
       compared before and after.
     - ``make eco-a1``, sign-off ``frozen`` (R16)
   * - E11
     - Nothing checked after routing that the held nets kept their wires.
     - serious
     - ``scripts/eco_layout_check.py`` compares the DEF with A0's: every
       section but the nets is A0's, only the listed nets change, on Metal1
       to Metal3, Via1 and Via2 alone. A narrower list of layers must fail it.
     - ``make eco-a1``, ``make a1-cases``, sign-off ``frozen`` (R16)
   * - E12
     - ``set_net_routing`` and ``-bridge_antennas`` are not OpenROAD's.
     - moderate
     - The script uses ``detailed_route -bottom_routing_layer`` and
       ``-top_routing_layer`` with global-route adjustments of 1.0 above
       Metal3, and ``repair_antennas -jumper_only``; A0's layer range goes
       back into the database.
     - ``make eco-a1`` (R16)
   * - E13
     - The patch's layers were fixed, not derived from what the touched nets
       already used.
     - minor
     - The report gives the highest layer of the touched nets' old wires
       (Metal3, so Metal3 changes in any case) and the layers routed; the
       GDS, the XOR and the layout check take the same list from the
       Makefile.
     - ``patch.rpt`` and ``make xor-a1`` of R16
   * - E14
     - Antenna repair on the new wires had to add no cell.
     - minor
     - ``check_antennas`` over the whole block after routing, then bridges
       only; a diode would also fail E10.
     - ``make eco-a1``, sign-off ``antenna`` (R16)
   * - E15
     - The script did no metal fill and named no stage that redoes it.
     - moderate
     - The GDS stage fills Metal1 to Metal3 anew and takes A0's fill on
       every other layer; the XOR fails on any other layer.
     - ``make xor-a1`` (R16)
   * - E16
     - The final views were written before the violation test, and nothing
       barred writing over A0's database.
     - moderate
     - Violations stop the stage before anything is written, and a final
       folder equal to A0's stops it at once.
     - ``make eco-a1`` (R16)
   * - E17
     - Several choices found by hand had no reason in a comment.
     - minor
     - Comments give them: one multiplexer a group (bit 1 takes an inverter
       and a NOR), the NAND input by shortest wire with its slack reported
       after sign-off, the clear-only flop.
     - ``flow/eco_a1.tcl``
   * - E18
     - Paths that the patch lengthens were not timed by the stage.
     - moderate
     - ``make eco-paths-a1`` reports setup and hold through the driver of
       every rerouted net in func, shift, capture and bist at the three
       corners, on sign-off's parasitics; sign-off times everything else.
     - ``make eco-paths-a1``, sign-off ``slack`` and ``electrical`` (R16)
   * - E19
     - The report lacked the group, each spare's wire and the cone it serves.
     - minor
     - Added to ``patch.rpt``.
     - ``patch.rpt`` of R16
   * - E20
     - The specification's revision table, the MATYPE-1 values 0xDC and 0xCC
       and the define.
     - none
     - Held.
     - ``resets`` run of both revisions
   * - G1
     - The SRAM read left no margin at 8.0 ns. Clock to ``A_DOUT`` is 7.27 to
       7.58 ns at the slow corner, 7.63 to 7.96 ns with the 5% derate, against
       7.7 ns after uncertainty, and a clearing gate stood in front of the
       capture register. The path was about -0.25 to -0.4 ns at 8.0 ns and
       about 0 ns at 8.333 ns with no planned skew.
     - serious
     - 120 MHz. The clearing moves behind the capture register (``cap_word``),
       the registers stay in their region at the pins, the SRAM clock pin hangs
       on its capture gate's net, and the capture registers come 0.3 ns or more
       after it (specification, "Speed grade BBMUX-120", "SRAM read").
     - sign-off ``slack`` in func and bist at every corner, ``make
       grade-paths-120`` (``sram_read`` per macro), R17
   * - G2
     - A two-cycle read would not hold in BIST, whose last March element reads
       a row's macros on every cycle through the same capture registers, and
       sign-off's timing cannot see that.
     - serious
     - The read stays single-cycle in every mode, and ``bist`` is timed at
       8.333 ns with no exception on it.
     - ``+test=bist``, BIST on the final netlist (``make checks-120``), sign-off
       ``slack`` in bist, R17
   * - G3
     - The macro's control pins have positive setup (``A_WEN`` and ``A_MEN``
       +0.3 to +0.85 ns, ``A_REN`` up to +0.46 ns), and an early SRAM clock
       takes its lead off these paths.
     - moderate
     - The control registers sit beside the macro. The input paths are
       reported by pin kind with the planned skew.
     - ``make grade-paths-120`` (``sram_inputs``) at every corner, R17
   * - G4
     - The ISCR tick is four core cycles, so at 120 MHz it is 33.33 ns and the
       ``DELAY`` conversion, the 2^21-tick window (69.9 ms) and the wrap
       (139.8 ms) change.
     - moderate
     - The specification's grade section and the integration notes give the
       tick, the conversion with an example, the largest delay and the frame
       time, and say that software learns the grade from the board.
     - ``+test=iscr_wrap`` (its wrap and release checks), documents
   * - G5
     - At a 16.666 ns ``out_clk`` the output words keep about 1.5 ns of setup,
       and ``out_req`` falls to about -1.4 ns with capture mode's hold delay
       on its functional path.
     - serious
     - The words stay matched to ``out_clk`` as in BBMUX, with the hold bound
       at the fast corner and the setup bound at the slow one. Capture takes
       ``out_req`` through ``req_test_q``, so its hold delay leaves the
       functional path.
     - ``make grade-paths-120`` (``output_port``, ``out_req``) in func and bist
       at every corner, sign-off ``slack``, R17
   * - H1
     - On the first grade layout the capture registers were not the latest
       sinks and the SRAM pins were already 0.49 ns below the latest, so no
       buffer in front of a pin could go without breaking the 0.6 ns skew
       limit, and the read lead stayed at 0.09 to 0.23 ns (-0.004 ns of read
       slack).
     - serious
     - The ECO round puts buffers behind each capture clock gate instead, up
       to the latest other sink, so that the registers become the latest
       sinks and the read and the tree share the 0.6 ns.
     - ``eco.log`` lead lines, own check ``clock_tree`` (skew), ``make
       grade-paths-120``, R17
   * - H2
     - The tree stage's bound on how far an SRAM pin may lead the mean of the
       registers (0.15 ns in the grade) also adds buffers on the packet SRAM
       pins, which the plan meant for the metadata pins alone.
     - moderate
     - Held, and the specification now says so: the bound keeps every SRAM pin
       from setting the skew, and the ECO round sets the read's lead
       afterwards.
     - ``cts.log`` and ``eco.log`` lead lines, R17
   * - H3
     - The lead is measured on late arrivals at both ends, while setup takes
       the capture clock early. With about 0.8 ns of each side's clock its
       own, the read's slack is about 0.12 ns below its lead.
     - moderate
     - The specification states the difference, and the read's setup slack is
       reported per macro on sign-off's parasitics.
     - ``make grade-paths-120`` (``sram_read``), R17
   * - H4
     - ``sched_turn`` and ``iscr_wrap`` fail at 8.333 ns on their own traffic
       preconditions, which are timed in nanoseconds, and sign-off also runs
       them in gate simulation and for mutants.
     - moderate
     - The set-up traffic of every run now scales with the core period against
       9.708 ns, and where in_clk or the SPI clock bound a burst, the core
       side moves by an amount that is zero at 9.708 ns. The logs at 9.708 ns
       are unchanged, and all twelve runs pass at 8.333 ns. Until release 2.1
       the two runs were listed as open in ``tb/pending``.
     - sign-off ``bench``, ``gatesim``, ``mutants``, ``coverage``, R20
   * - H5
     - The grade's section cited the review by file name, and the review table
       held no grade cases.
     - minor
     - Cited by title and section, and G1 to G5 and H1 to H6 added here.
     - this table
   * - H6
     - The study figures and the claim that the grade changes no cycle had no
       run record.
     - minor
     - The study's tables are in the record of R17. The claim now rests on
       ``make port-trace``, which compares the chip's ports of A1's RTL and
       the grade's at 8.333 ns cycle by cycle in all twelve runs, with a
       bad-input case that adds one cycle to ``out_req``.
     - R17's record, ``make port-trace``, ``make port-trace-case``, R20

The testbench runs, own checks and sign-off checks named in the last column
were last run in R23 (revision A0), R24 (revision A1) and R25 (BBMUX-120), the
sign-off runs of release 2.2 at commit baf6822, and passed there. The records
and stage logs named there belong to the runs they name. Sign-off as a whole
stayed open in each of them on spi_miso's board load beyond the pad's delay
tables, which no case above covers.
