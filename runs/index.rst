Runs
====

Each row is one run of the flow at the commit named. Slack figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty;
before the clock tree they use ideal clocks and placement wire estimates.
Area is standard-cell area without fill, decap and tap cells. The record of
each run that decided something is linked in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 68c2380
     - placement
     - -1.53
     - -2.34
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`p1_p2_trial_placement`
   * - P2
     - ef728be
     - placement
     - 0.00 (worst +1.09)
     - 0.00
     - not run
     - GPL 0.099, no global route
     - not run
     - 509,628 at synthesis
     - :doc:`p1_p2_trial_placement`
   * - R1
     - 1efefce
     - detailed route, sign-off timing on the DEF
     - +0.87 (sign-off)
     - 0.00
     - +0.096 (sign-off)
     - 0
     - 0 (router)
     - 3,026,266 with macros
     - :doc:`r1_route_closure`
   * - R2
     - 8a4bd4d
     - merged GDS, whole sign-off run
     - +0.755 (sign-off)
     - 0.00
     - +0.092 (sign-off)
     - 0
     - 353 DRC (Pad.fR), 0 router
     - 732,678 standard cells
     - :doc:`r2_first_signoff`
   * - R3
     - 3839cda
     - merged GDS, whole sign-off run
     - +0.422 (sign-off)
     - 0.00
     - +0.083 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 744,810 standard cells
     - :doc:`r3_bond_pads`
   * - R4
     - c00a8cc
     - merged GDS, whole sign-off run, own checks
     - +0.836 (sign-off)
     - 0.00
     - +0.084 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 730,810 standard cells
     - :doc:`r4_checks_wired`
   * - R5
     - a1af0f6
     - clean checkout to merged GDS, whole sign-off run, own checks, recorded
     - +0.861 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 730,811 standard cells
     - :doc:`r5_clean_rebuild`
   * - R6
     - bdb63dc
     - clean checkout to merged GDS, whole sign-off run, own checks
     - +0.861 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 730,811 standard cells
     - :doc:`r5_clean_rebuild`
   * - R7
     - 6184704 (layout of R6)
     - no flow run: the capture mode's timing, the clock check on sign-off's
       parasitics and the spi_miso pad trials, on R6's layout
     - as R6; capture hold -1.728 (``out_req``)
     - not run
     - as R6 (spi_miso +2.496)
     - not run
     - not run
     - not run
     - :doc:`r7_spi_miso`, :doc:`r7_clock_skew`
   * - R8
     - f63b342 without the hold option
     - merged GDS, sign-off timing only
     - +0.754 (sign-off)
     - 0.00
     - +0.104 (sign-off, capture timed)
     - 0
     - 0 router
     - 733,524 standard cells (40,201)
     - :doc:`r8_capture_in_the_flow`
   * - R9
     - f63b342
     - merged GDS, whole sign-off run, own checks, views
     - +0.804 (sign-off)
     - 0.00
     - +0.072 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 716,450 standard cells (37,920)
     - :doc:`r8_capture_in_the_flow`
   * - R10
     - 1581bb6
     - merged GDS, sign-off timing only
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r8_capture_in_the_flow`
   * - R11
     - 9fa6e5e (release 1.0)
     - clean checkout, merged GDS, whole sign-off run with ``--record``, own
       checks, views
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r11_release`
   * - R12
     - 55b6e2b (release 1.1)
     - clean clone, layout stages up to date (same as R11), whole sign-off run
       with ``--record``, own checks, views
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r12_release`
   * - R13
     - 422e5e7 (release 1.2 candidate)
     - clean clone, layout stages built there (same inputs as R11), whole
       sign-off run with ``--record``, own checks, views
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r13_release`
   * - R14
     - b882385 (release 1.2)
     - R13's clone, layout stages up to date, whole sign-off run with
       ``--record``, own checks, views
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r14_release`
   * - R15
     - ae60a24 (release 1.3, revision A0)
     - clean clone, layout built there (DEF byte for byte R14's), whole
       sign-off run with ``--record``, own checks, views
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r15_release`
   * - R16
     - ae60a24 (release 1.3, revision A1)
     - second clean clone, A0 built there, ``make eco-a1`` on its final
       database, whole sign-off run of A1 with ``--record`` and
       ``[frozen]`` against A0, patched paths, own checks, views, XOR, cases
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router, 0 after the patch
     - 704,100 standard cells (36,108), 0 added
     - :doc:`r16_a1`
   * - G0
     - d9dc79e, with the grade's constraints
     - BBMUX-120 study: A1's RTL synthesized for 8.333 ns, placement and
       clock tree with BBMUX's flow
     - -0.379 (estimated wires, 512 SRAM capture ends)
     - -144.58
     - not recorded
     - not run
     - not run
     - 518,395 at synthesis
     - :doc:`r17_bbmux120`
   * - T1
     - 190e9fb (working tree)
     - BBMUX-120 trial: the flow to the merged GDS and the whole sign-off
       run, own checks, views
     - -0.209 (sign-off, ``bist_fail_q[1]``)
     - -0.21
     - +0.064 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 698,355 standard cells (35,775)
     - :doc:`r17_bbmux120`
   * - R17
     - e97750d (release 2.0, BBMUX-120)
     - clean clone, the flow to the merged GDS, whole sign-off run with
       ``--record``, path report, own checks, views, bad-input cases
     - +0.148 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 698,780 standard cells (35,810)
     - :doc:`r17_bbmux120`
   * - R18
     - 194370e (revisions A0 and A1)
     - clean clone, A0 to its merged GDS (R15's netlist and DEF byte for
       byte), ``make eco-a1`` and A1's whole sign-off run, own checks;
       stopped there
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108), 0 added
     - :doc:`r18_r19_bbmux`
   * - R19
     - e97750d (revisions A0 and A1)
     - clean clone, as R18, with ``make signoff-a1`` to its end
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router, 0 after the patch
     - 704,100 standard cells (36,108), 0 added
     - :doc:`r18_r19_bbmux`
   * - R20
     - 768601f (release 2.1, BBMUX-120)
     - clean clone beside the locked files, the flow to the merged GDS (R17's
       netlist and DEF byte for byte), whole sign-off run with ``--record``,
       path report, port traces, own checks, views, bad-input cases
     - +0.148 (sign-off)
     - 0.00
     - +0.060 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 698,780 standard cells (35,810)
     - :doc:`r20_release`
   * - R21
     - 768601f (release 2.1, revision A0)
     - clean clone beside the locked files, beside R20 and R22, the flow to
       the merged GDS (R15's netlist and DEF byte for byte), ``make signoff``
       with ``--record``, bad-input cases
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router
     - 704,100 standard cells (36,108)
     - :doc:`r20_release`
   * - R22
     - 768601f (release 2.1, revision A1)
     - clean clone beside the locked files, as R21 with ``make signoff-a1``
       to its end (R16's netlist and DEF byte for byte)
     - +0.898 (sign-off)
     - 0.00
     - +0.079 (sign-off)
     - 0
     - 0 DRC, 0 router, 0 after the patch
     - 704,100 standard cells (36,108), 0 added
     - :doc:`r20_release`
   * - R23
     - baf6822 (release 2.2, revision A0)
     - clean clone beside the locked files, beside R24 and R25, the flow to
       the merged GDS from the mended RTL, ``make signoff`` with
       ``--record``, bad-input cases
     - +0.459 (sign-off)
     - 0.00
     - +0.068 (sign-off, SRAM pin, estimate)
     - 0
     - 0 DRC, 0 router
     - 712,567 standard cells (36,504)
     - :doc:`r23_release`
   * - R24
     - baf6822 (release 2.2, revision A1)
     - clean clone beside the locked files, A0 built again (R23's DEF byte
       for byte), ``make signoff-a1`` with ``--record`` to its end
     - +0.459 (sign-off)
     - 0.00
     - +0.068 (sign-off, SRAM pin, estimate)
     - 0
     - 0 DRC, 0 router, 0 after the patch
     - 712,567 standard cells (36,504), 0 added
     - :doc:`r23_release`
   * - R25
     - baf6822 (release 2.2, BBMUX-120)
     - clean clone beside the locked files, the flow to the merged GDS from
       the mended RTL, whole sign-off run with ``--record``, path report,
       port traces, own checks, views
     - +0.203 (sign-off, SRAM pin, estimate)
     - 0.00
     - +0.043 (sign-off, SRAM pin, estimate)
     - 0
     - 0 DRC, 0 router
     - 707,656 standard cells (35,929)
     - :doc:`r23_release`
   * - R26
     - 0be6394 (release 2.3, revision A0)
     - clean clone beside the locked files, beside R27 and R28, the flow to
       the merged GDS (R23's DEF byte for byte), ``make signoff`` with
       ``--record``, bad-input cases
     - +0.459 (sign-off)
     - 0.00
     - +0.068 (sign-off, SRAM pin, estimate)
     - 0
     - 0 DRC, 0 router
     - 712,567 standard cells (36,504)
     - :doc:`r26_release`
   * - R27
     - 0be6394 (release 2.3, revision A1)
     - clean clone beside the locked files, A0 built again and patched (R24's
       DEF byte for byte), ``make signoff-a1`` with ``--record`` to its end
     - +0.459 (sign-off)
     - 0.00
     - +0.068 (sign-off, SRAM pin, estimate)
     - 0
     - 0 DRC, 0 router, 0 after the patch
     - 712,567 standard cells (36,504), 0 added
     - :doc:`r26_release`
   * - R28
     - 0be6394 (release 2.3, BBMUX-120)
     - clean clone beside the locked files, the flow to the merged GDS (R25's
       DEF byte for byte), whole sign-off run with ``--record``, path report,
       port traces, own checks, views
     - +0.203 (sign-off, SRAM pin, estimate)
     - 0.00
     - +0.043 (sign-off, SRAM pin, estimate)
     - 0
     - 0 DRC, 0 router
     - 707,656 standard cells (35,929)
     - :doc:`r26_release`
