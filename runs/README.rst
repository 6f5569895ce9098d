Runs
====

Each row is one run of the flow or of the sign-off command that decided something, failed ones included.
The record of each run, with its report lines, diagnosis and fix, is the file named in the last column.
WNS, TNS and hold are at the slow corner for setup and the fast corner for hold, in ns, in the func mode.
Overflow is the global router's, DRC the detailed router's violation count, and area the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - A1, revision A at 1d6dabc
     - detailed placement, ideal clocks
     - +0.735
     - 0
     - not run
     - not run
     - not run
     - 613,127
     - ``a1_first_placement.rst``
   * - A2 trial, clock tree with a buffer spacing of 160 um
     - clock tree, repair
     - -2.051
     - -2.1
     - -0.035
     - not run
     - not run
     - 645,966
     - ``a2_routed.rst``
   * - A2 trial, placement density 0.5, routability-driven
     - global route, repair
     - -0.031
     - -0.031
     - +0.065
     - 1,079 tracks on 634 edges
     - not run
     - not recorded
     - ``a2_routed.rst``
   * - A2, revision A at ca30f0e
     - GDS after routed repair
     - +0.096
     - 0
     - +0.140
     - 0 (3 edges over the adjusted capacity after repair)
     - 34 (feature pins at the notch)
     - 657,395
     - ``a2_routed.rst``
   * - A2 sign-off, slack and electrical
     - sign-off timing of A2
     - +0.745
     - 0
     - +0.119
     - not judged
     - not judged
     - not judged
     - ``a2_routed.rst``
   * - B1 first, revision B at ca30f0e, memory taps by arrival alone
     - GDS after routed repair
     - +0.149
     - 0
     - +0.133
     - 6 edges over the adjusted capacity
     - 34 (feature pins at the notch)
     - 650,107
     - ``b1_routed.rst``
   * - B1, memory taps timed
     - GDS after routed repair
     - +0.200
     - 0
     - +0.120
     - 7 edges over the adjusted capacity
     - 34 (feature pins at the notch)
     - 648,653
     - ``b1_routed.rst``
   * - B1 first, sign-off, slack and electrical
     - sign-off timing of B1 first
     - +0.607
     - 0
     - +0.103
     - not judged
     - not judged
     - not judged
     - ``b1_routed.rst``
   * - B1 sign-off, slack and electrical
     - sign-off timing of B1
     - +0.651
     - 0
     - +0.093
     - not judged
     - not judged
     - not judged
     - ``b1_routed.rst``
   * - A3, memory pins guarded by diodes, at 4635abb
     - GDS after routed repair
     - +0.101
     - 0
     - +0.141
     - 3 edges over the adjusted capacity
     - 34 (feature pins at the notch)
     - 661,360
     - ``a2_routed.rst``
   * - A3 sign-off, slack and electrical
     - sign-off timing of A3
     - +0.792
     - 0
     - +0.118
     - not judged
     - not judged
     - not judged
     - ``a2_routed.rst``
   * - B2, memory pins guarded by diodes, at 4635abb
     - GDS after routed repair
     - +0.197
     - 0
     - +0.120
     - 10 edges over the adjusted capacity
     - 34 (feature pins at the notch)
     - 656,684
     - ``b1_routed.rst``
   * - B2 sign-off, slack and electrical
     - sign-off timing of B2
     - +0.645
     - 0
     - +0.107
     - not judged
     - not judged
     - not judged
     - ``b1_routed.rst``
   * - S1, whole sign-off of A2
     - sign-off, every check
     - +0.745
     - 0
     - +0.119
     - not judged
     - 0 (routing check)
     - 657,400
     - ``s1_signoff_a.rst``
   * - A4, pin access repair and repairs that keep the synthesized logic, at ec8d696
     - GDS after routed and pin access repair
     - -0.134 (test_mode to weight_ready), +0.615 between registers
     - -0.134
     - +0.116
     - 5 edges over the adjusted capacity
     - 34 (feature pins at the notch), 0 by OpenROAD's check
     - 659,915
     - ``a2_routed.rst``
   * - A4 sign-off, slack and electrical
     - sign-off timing of A4
     - +0.554
     - 0
     - +0.124
     - not judged
     - not judged
     - not judged
     - ``a2_routed.rst``
   * - B3, pin access repair and repairs that keep the synthesized logic, at ec8d696
     - GDS after routed and pin access repair
     - +0.016 (test_mode to weight_ready), +0.806 between registers
     - 0
     - +0.067 (test_mode to weight_ready), +0.139 between registers
     - 17 edges over the adjusted capacity
     - 34 (feature pins at the notch), 0 by OpenROAD's check
     - 664,903
     - ``b1_routed.rst``
   * - B3 sign-off, slack and electrical
     - sign-off timing of B3
     - +0.704
     - 0
     - +0.107
     - not judged
     - not judged
     - not judged
     - ``b1_routed.rst``
   * - S2, whole sign-off of A3 and B2
     - sign-off, every check
     - A +0.792, B +0.645
     - 0
     - A +0.118, B +0.107
     - not judged
     - 0 (routing check)
     - A 661,360, B 656,684
     - ``s2_signoff.rst``
   * - S3, whole sign-off of A4 and B3, recorded
     - sign-off, every check: SIGNOFF PASS on both
     - A +0.554, B +0.704
     - 0
     - A +0.124, B +0.107
     - not judged
     - 0 (routing check)
     - A 659,915, B 664,903
     - ``s3_signoff.rst``
   * - A5, revision A after the second review's RTL fixes, at 5dda0f6
     - GDS after routed and pin access repair
     - +1.002
     - 0
     - +0.143
     - 19 edges over the adjusted capacity
     - 34 (feature pins at the notch), 0 by OpenROAD's check after one net was routed again
     - 670,813
     - ``s4_signoff.rst``
   * - B4, revision B after the second review's RTL fixes, at 5dda0f6
     - GDS after routed and pin access repair
     - +1.076
     - 0
     - +0.142
     - 12 edges over the adjusted capacity
     - 34 (feature pins at the notch), 0 by OpenROAD's check
     - 671,206
     - ``s4_signoff.rst``
   * - S4, whole sign-off of A5 and B4, recorded
     - sign-off, every check: SIGNOFF PASS on both
     - A +0.632, B +1.053
     - 0
     - A +0.121, B +0.117
     - not judged
     - 0 (routing check)
     - A 670,813, B 671,206
     - ``s4_signoff.rst``
   * - S5, whole sign-off of A5 and B4 with the bench that catches S4's two reachable mutants, recorded
     - sign-off, every check: SIGNOFF PASS on both, figures equal to S4's
     - A +0.632, B +1.053
     - 0
     - A +0.121, B +0.117
     - not judged
     - 0 (routing check)
     - A 670,813, B 671,206
     - ``s4_signoff.rst``
   * - S6, make signoff from a clean checkout at 06742fc
     - GDS of both revisions, both whole sign-off runs and the own checks: SIGNOFF PASS on both, own checks pass
     - A +0.632, B +1.053
     - 0
     - A +0.121, B +0.117
     - not judged
     - 0 (routing check)
     - A 670,813, B 671,206
     - ``s4_signoff.rst``
   * - S7, partial sign-off of the layouts with the tree built without sg13g2_buf_1 (d4fa8b0), recorded
     - sign-off, the layout's checks with DRC: every check run passed on both
     - A +0.809, B +0.563
     - 0
     - A +0.110, B +0.127
     - not judged
     - 1 marker in A (routing check), DRC clean
     - A 667,481, B 671,894
     - ``s7_closure.rst``
   * - R1, release 1.0: make signoff and signoff run --release from a fresh clone of 03b9c75
     - GDS of both revisions, both whole sign-off runs, the own checks and both release runs: SIGNOFF PASS on both in all four runs, own checks pass, views built and read back
     - A +0.809, B +0.563
     - 0
     - A +0.110, B +0.127
     - not judged
     - 1 marker in A (routing check), DRC clean
     - A 667,481, B 671,894
     - ``release_1_0.rst``
   * - P1, power of release 1.0 over the workload, an idle window and the four frames, on the layouts of R1
     - sign-off power and IR drop of both revisions over each window: every check run passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - ``p1_power_1_0.rst``
   * - G1, both revisions with the units' clock gates (dfee99c), the tree as built
     - routed, clock report: A over its skew limit (0.333 ns), B 0.259 ns
     - A +0.933
     - 0
     - A +0.139
     - not read
     - not read
     - not read
     - ``g1_gated_tree.rst``
   * - G2, leaves trimmed at 0.10 ns
     - routed, clock report: A 0.224 ns, B over its limit (0.361 ns)
     - A +0.946, B +1.076
     - 0
     - A +0.140, B +0.135
     - not read
     - not read
     - not read
     - ``g1_gated_tree.rst``
   * - G3, gates and leaves trimmed at 0.07 ns in rounds (0a6a0a9)
     - routed, clock report: A 0.278 ns, B 0.283 ns, both within the limit
     - A +0.988, B +1.056
     - 0
     - A +0.134, B +0.141
     - not read
     - not read
     - not read
     - ``g1_gated_tree.rst``
   * - S8, partial sign-off of G3, then recorded
     - sign-off without the decks: every check passed on both but the record of 1.0's figures, which was then renewed
     - A +0.893, B +0.762
     - 0
     - A +0.114, B +0.100
     - not judged
     - not judged
     - A 674,349, B 676,341
     - ``g1_gated_tree.rst``
   * - R2, release 1.1: make signoff, signoff run --release, the power windows and the views from a fresh clone of 177ed5c
     - GDS of both revisions, both whole sign-off runs, the own checks, both release runs and the four window runs: SIGNOFF PASS on both in all four whole and release runs, every window run and own check passes, views built and read back
     - A +0.893, B +0.762
     - 0
     - A +0.114, B +0.100
     - A 29, B 33 gcell edges over the adjusted capacity by a track, all with free tracks
     - 0 markers (routing check), DRC clean
     - A 674,349, B 676,341
     - ``release_1_1.rst``
   * - P2, memories counted at their accesses on R2's layouts (power windows of 1.1)
     - power, IR drop and goals of the idle, frame and workload windows of both revisions: each run's memory sum equals the access table, and the workload goal is missed at 28.9 mW (A) and 29.0 mW (B)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - A 674,349, B 676,341
     - ``p2_memory_power.rst``
   * - E1, spare cells placed, and a metal-only fix rehearsed on a copy of A
     - placement trials of both revisions with the spares, then an inverter pair connected by routing alone on a copy of the layout of R3: the frozen base-layer check passes on it and fails on a copy with a spare moved
     - A +0.504 (layout tool)
     - 0
     - A +0.142 (layout tool)
     - not read
     - 34 router violations at the notch's feature pins, none on the touched nets
     - not judged
     - ``e1_spare_cells.rst``
   * - F1, metal fill on copies of 1.1 and on the layouts of 1.2, density and the fill's timing bound
     - fill stage, GDS, density configurations and the fill-timing bound
     - see the record
     - 0
     - see the record
     - not read
     - not judged
     - not judged
     - ``f1_fill.rst``
   * - G4, spares, fill and the clock gates moved to their loads (130ff88), layouts in the working tree
     - routed, clock report: A 0.237 ns, B 0.282 ns; before the gates moved, B read 0.577 and then 0.424 ns
     - A +0.444, B +0.612
     - 0
     - A +0.137, B +0.135
     - not read
     - 0 markers (routing check)
     - A 685,629, B 683,278
     - ``release_1_2.rst``
   * - S9, partial sign-off of G4, then recorded
     - sign-off without the decks, the frame and the mutants: every check passed on both, and the record was renewed
     - A +0.444, B +0.612
     - 0
     - A +0.137, B +0.135
     - not judged
     - not judged
     - A 685,629, B 683,278
     - ``release_1_2.rst``
   * - R3, release run of 1.2 (fed9782), not complete: make signoff, signoff run --release, the power windows, density and the views from a fresh clone of 130ff88, and make signoff again from one of 0ab0cb2
     - GDS of both revisions, both whole sign-off runs and both release runs: SIGNOFF PASS on both in all four; two own checks failed on 130ff88 on the spare cells; on 0ab0cb2 A passed again, B's run stopped on a pending row's key, and every own check passed but the two that read B's output; the power windows and the views pass, the density rules fail only on their pending rows, and the workload goal stays open
     - A +0.444, B +0.612
     - 0
     - A +0.137, B +0.135
     - A 60 gcell edges over the adjusted capacity by a track each, B 355 by 622 tracks, all with free tracks
     - 0 markers (routing check), DRC clean
     - A 685,629, B 683,278
     - ``release_1_2.rst``
   * - R4, release run of 1.2 (b09093d): make signoff, signoff run --release, the power windows, density, the views and their reading, the fill-timing bound and the ECO rehearsal from one fresh clone
     - DEF files of both revisions byte-identical to R3's; make signoff passed as one command (both whole sign-off runs SIGNOFF PASS, every own check passed); both release runs SIGNOFF PASS; the power windows and the views pass, the density rules fail only on their pending rows, the workload goal and B's fill-timing skew bound stay open; the strict antenna deck finds nothing
     - A +0.444, B +0.612
     - 0
     - A +0.137, B +0.135
     - A 60 gcell edges over the adjusted capacity by a track each, B 355 by 622 tracks, all with free tracks
     - 0 markers (routing check), DRC clean
     - A 685,629, B 683,278
     - ``release_1_2.rst``
   * - E2, the state unit gate ECO on both revisions' rebuilt 1.2 layouts, and the first sign-off of both ECO configurations (with --record)
     - spares connected and the touched nets routed on Metal2 and Metal3 with every other net held; Via1, Metal2, Via2 and Metal3 differ from 1.2; frozen, goals and faults pass; the routing rules and DRC failed at the branch's via beside the old one and at a trimmed fill shape, both fixed before R5
     - A +0.398, B +0.583
     - 0
     - A +0.137, B +0.135
     - not run (held nets, no global route)
     - A 1, B 3 (DRC), fixed
     - A 685,629, B 683,278
     - ``e2_state_gate_eco.rst``
   * - R5, release run of 1.3 (c723977): make signoff (1.2 rebuilt and held to R4's checksums, the ECO, both ECO sign-offs and the own checks), signoff run --release on both ECO configurations, the power windows, density, fill-timing bound and hand-off views on the ECO layouts, from one fresh clone
     - 1.2's DEF files equal R4's; both ECO sign-off runs and both release runs SIGNOFF PASS (the first make signoff and B's first release run killed for memory and run again in the clone); every own check passed but the mask comparison's recipe, fixed in 8b1fc05 and then passed; power windows and views pass, density fails only on its pending rows, the workload goal and B's fill-timing skew bound stay open
     - A +0.398, B +0.583
     - 0
     - A +0.137, B +0.135
     - not run (the ECO holds every other net)
     - DRC clean, routing rules clean
     - A 685,629, B 683,278
     - ``release_1_3.rst``
   * - R6, release 1.3's make signoff as one command, from a fresh clone of 246432b
     - 1.2's and the ECO's DEF files equal R4's and R5's; both ECO sign-off runs SIGNOFF PASS and every own check passed, exit 0 in 6,231 s (a first attempt was ended by a stray stop command after 639 s and run again)
     - A +0.398, B +0.583
     - 0
     - A +0.137, B +0.135
     - not run (the ECO holds every other net)
     - DRC clean, routing rules clean
     - A 685,629, B 683,278
     - ``release_1_3.rst``
   * - F2, the fill bound on a copy of B's 1.3 database with the Metal1 to Metal4 fill removed
     - fill bound only: B's clk skew bound 0.295 ns with Metal5 and TopMetal1 fill alone, against 0.315 with all of 1.2's fill, so Metal5 is drawn again
     - B +0.579 (bound +0.494)
     - 0
     - B +0.386 slow (bound +0.316)
     - not run (fill only)
     - not run
     - B 683,278
     - ``f3_refill.rst``
   * - F3, release 1.4's refill on copies of both 1.3 databases, three trials of the fill rules; density, the fill and crosstalk bounds and both whole sign-off runs on the third
     - fill stage, GDS and whole sign-off runs: every metal layer 41 % or more over the L, density-l passes, the deck fails only on the notch, Activ, TopMetal2 and B's Metal2 and Metal3 over the box; fill bound within limits (B's skew 0.289 ns); crosstalk bound misses setup on both and hold on B; both sign-off runs passed but the record, since fixed
     - A +0.398, B +0.583 (fill bound +0.310, +0.494)
     - 0
     - A +0.137, B +0.135
     - not run (fill only)
     - DRC clean with the extra rules
     - A 685,629, B 683,278
     - ``f3_refill.rst``
   * - R7, release run of 1.4 (dd2fded), not complete: make signoff (1.2 rebuilt, 1.3's ECO, the refill, both 1.4 sign-offs and the own checks), signoff run --release on both 1.4 configurations, the power windows, the hand-off views and the pictures, from one fresh clone
     - DEF files of 1.2 and 1.3 equal R4's and R5's; both sign-off runs and both release runs SIGNOFF PASS; every own check passed but the mask comparison, which found no 1.3 GDS, so make signoff ended with exit 2 after 7,885 s (fixed in 645190f); power windows and views pass; the strict antenna deck finds nothing on its GDS
     - A +0.398, B +0.583 (crosstalk bound -1.733, -1.328, listed)
     - 0
     - A +0.137, B +0.135
     - not run (fill only)
     - DRC clean with the extra rules
     - A 685,629, B 683,278
     - ``release_1_4.rst``
   * - R8, release run of 1.4 (645190f): make signoff, signoff run --release on both 1.4 configurations, the power windows, the hand-off views with their reading and the pictures, from one fresh clone
     - every DEF file equal to R7's; make signoff passed as one command with exit 0 in 10,589 s (both sign-off runs SIGNOFF PASS, every own check passed or stood open only on its rows, both mask comparisons pass); both release runs SIGNOFF PASS; power windows and views pass, the density deck fails only on its pending rows, the workload goal stays open
     - A +0.398, B +0.583 (fill bound +0.310, +0.494; crosstalk bound listed)
     - 0
     - A +0.137, B +0.135
     - not run (fill only)
     - DRC clean with the extra rules
     - A 685,629, B 683,278
     - ``release_1_4.rst``
   * - E3, release 1.5's reset-entry ECO on both revisions' rebuilt 1.4 layouts, five failed layouts and two sign-off runs of 22 checks each, the density deck, the fill and crosstalk bounds and the record (--record, --only)
     - three spare multiplexers connected and 13 nets routed whole on Metal2 and Metal3 with every other net held; Metal1 to Metal5 and Via1 to Via4 differ from 1.4; frozen, equiv, rtl, bench, routing and slack pass on both; the crosstalk bound and the density deck miss as 1.4's, on the same nets and windows
     - A +0.408, B +0.514 (fill bound +0.150, +0.143)
     - 0
     - A +0.136, B +0.135
     - not run (held nets, scratch routing)
     - 0 (sign-off routing check); DRC in R9
     - A 685,629, B 683,278
     - ``e3_reset_entry_eco.rst``
   * - R9, release run of 1.5 (2eff6c5): make signoff with the release bars on both 1.5 configurations, the power windows and the hand-off views with their reading, from one fresh clone
     - every base DEF file held to R4's, R5's and R8's checksums, and the 1.5 DEF files equal to E3's; make signoff passed as one command with exit 0 in 2,476 s (both sign-off runs SIGNOFF PASS with the release bars, every own check passed or stood open only on its rows); power windows and views pass, the workload goal stays open
     - A +0.408, B +0.514 (fill bound +0.150, +0.143; crosstalk bound listed)
     - 0
     - A +0.136, B +0.135
     - not run (held nets, scratch routing)
     - DRC clean with the extra rules
     - A 685,629, B 683,278
     - ``release_1_5.rst``
