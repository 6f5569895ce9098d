Illiniza-RNN design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it.
Findings 1 to 12 were fixed in the plan before the RTL was written.
Findings 13 to 16 came from a second review of the plan after the first full layout, and their fixes changed the interface, the specification and the RTL.
Findings 13 and 14 replace the fixes of findings 5 and 4, which did not close the hazards.
Findings 17 to 20 came from the review of the clock-gating plan of release 1.1, before its RTL was written.
Finding 21 came from reading release 1.1 as landed, and findings 22 to 26 from the review of the plan of release 1.2 (spare cells, metal fill and the memories' power), before its flow was written.
Finding 27 came from tracing, with a simulation probe, the four unit-state writes that release 1.1 added over the workload run (run P2). It is fixed in release 1.3 by a metal-only ECO.
Findings 28 to 35 came from the review of the plan of release 1.3 (the fix of finding 27 through the spare cells), read together with release 1.2 as landed, before the ECO was written.
Finding 36 came from release 1.3's release run R5, findings 37 to 44 from the plan of release 1.4 read together with release 1.3 as landed, finding 45 from the 1.3 workload configurations, read beside 1.4's as those were written, and finding 46 from release run R7.
Finding 47 came from a reset-entry case worked through release 1.4 as landed, and finding 48 from the testbench's runs against release 1.5's faults.
The last column names the test or run that covers the finding in this repository.
Testbench runs are named by their plusargs (``+test=NAME``) in the testbench description.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - In a two-layer frame at VLEN 128 the last hidden save word (units 120 to 127) is complete at cycle 13, while the next layer's reload reads the single-port hidden memory at cycles 1 to 16, so a reload word or the save is lost in every two-layer frame.
     - serious
     - The last save word is held in a register and written after the last reload read, and the loop stays at 17 cycles.
     - RTL assertion that no macro gets two requests in a cycle, active in every run; the ``workload`` run checks four back-to-back two-layer frames against the model.
   * - 2
     - A toggle crossing makes the outcome of a ring reset alone depend on the parity of past updates (after one update the core would apply reset defaults, after two nothing would happen), and the same holds for rst_n alone.
     - serious
     - Both crossings are four-phase request and acknowledge handshakes whose idle levels are the reset levels. A ring reset alone leaves the core's configuration, and a core reset alone asks the ring for its held configuration again.
     - ``resets`` run: rst_n alone and ring_rst_n alone after an odd and an even number of ring updates, each followed by a checked frame.
   * - 3
     - A port without a ready loses the first access after a reset: frame_start in the first two cycles after rst_n is dropped by the synchronizer and frame_done never comes, and ring shifts just after ring_rst_n land two places off.
     - serious
     - frame_done is a level that is high only when the engine is idle and out of reset, and frame_start is taken only then. ring_rst_n is driven on ring_clk and timed like ring data, so the ring shifts in its first cycle after release.
     - ``resets`` run: a weight beat and frame_start in the first cycle after rst_n, and a ring shift in the first ring_clk cycle after ring_rst_n. Recovery and removal of ring_rst_n in the sign-off timing.
   * - 4
     - rst_n falling within about 0.7 ns of a unit-state write edge moves A_MEN and A_WEN inside the macro's setup and hold window with every mask bit set, so all four biases of a unit can be damaged. A zero-delay simulation cannot show it.
     - serious
     - The registers that drive a macro's enables, address, data and mask take a synchronous reset. The cell write-back enables only the 16 cell bits.
     - The macro reset check script, which fails on any asynchronous clear in those registers. The ``resets`` run holds results back, asserts rst_n in mid-frame and checks the next frame against the model with no reload.
   * - 5
     - After rst_n in mid-record the boot DMA carries on, and the loader, fresh from reset, takes the next data beat as a header and writes stray words into a memory.
     - serious
     - Headers carry the code 0xA5 in their top byte. A beat without it where a header is due is dropped and counted in the status. The integration notes tell the chip to reset the DMA with rst_n.
     - ``resets`` run: rst_n in mid-record with the DMA carrying on, the dropped count read over the ring, then a clean reload and a checked frame.
   * - 6
     - At VLEN 96 the address (layer x VLEN + unit) x K + k puts layer 1 at words 288 to 575, so unit 74's row spans both macros of a pair.
     - minor
     - The address is layer x 512 + unit x K + k.
     - The model and the RTL share the formula. The model's self-check runs a VLEN 96 case. The testbench runs at the synthesized size only.
   * - 7
     - A write-back 6 cycles after the unit-state read meets the read of unit u + 2 at K = 3, and 8 cycles meets it at K = 4.
     - minor
     - The write-back follows the read by 7 cycles.
     - RTL assertion that no macro gets two requests in a cycle, in every run.
   * - 8
     - With about 0.54 mm2 of cells or less, the west stack's height rule makes the core larger than 50% utilization needs.
     - minor
     - The lowest west-arm macro may extend below the corner line.
     - The floorplan check script's utilization figure at the first synthesis.
   * - 9
     - A core-wide Metal5 strap pitch cannot reach both supply bands of the 64x64 macro, whose VDD! and VDDARRAY! bands are 39 and 19 um tall.
     - minor
     - Each macro gets its own Metal5 straps, placed from its origin and orientation.
     - Sign-off grid and macros checks.
   * - 10
     - Hold at the macro inputs was quoted at a mid transition. At the macro's largest tabulated transition it reaches 1.38 ns at the slow corner and 0.64 ns at the fast one.
     - minor
     - The hold fix is sized for the transition that the layout gives.
     - Sign-off hold at both corners.
   * - 11
     - Nothing initializes the hidden memory and the cell fields, so the first frame after power-up reads contents that nothing wrote.
     - minor
     - The boot load writes every macro, the hidden memory and the cell fields included.
     - Every testbench run boots with a full load, and gate-level runs start from random memory contents.
   * - 12
     - One PWL evaluator cannot do the five evaluations of a unit (four gates and the tanh of the cell) in K cycles.
     - minor
     - The state unit has at least two evaluators.
     - The ``workload`` run's step count.
   * - 13
     - After rst_n in mid-record the boot DMA carries on. The low beat of a weight word holds weight and offset bits that can take any value, so about one data beat in 256 carries the code 0xA5 in its top byte, and the rest of a 512-word record very likely holds one. The loader takes it as a header and writes the following beats to the target, address and count that the weight data gives.
     - serious
     - A new input, weight_first, marks each header beat. Only a marked beat with the code opens a record, a marked beat abandons an open record, and an unmarked beat where a header is due is dropped and counted.
     - ``resets`` run (the DMA carries on after rst_n with complete records sent as data beats, every beat counted as dropped and a checked frame showing nothing written) and ``weight_first`` run. Both failed on the RTL before the fix.
   * - 14
     - rst_n cleared the flip-flops that feed the macro input registers asynchronously, so those registers' data and synchronous reset could change inside their setup and hold window just before a write edge, and a write could land on another unit's cell or on a loaded weight. Static timing does not time a reset's assertion, and a zero-delay simulation does not show the race. The stream ready outputs also fell between clk edges into running neighbours.
     - serious
     - rst_n is synchronized on both edges, and every clk register takes its reset synchronously from the synchronizer's output, so nothing in the clk domain changes between clk edges.
     - The reset check script, which now fails on any clk register with an asynchronous clear or set (45 on the RTL before the fix, none after), and its case with the clear one stage before the macro register. A bench monitor in every run that fails on a clocked output changing away from a clk edge. Sign-off timing of the synchronizer's output to every register.
   * - 15
     - rst_n in mid-frame leaves the unit-state and hidden memories holding some units of the new step and some of the old, so the next frame runs from a state that belongs to no time step, with no error shown.
     - serious
     - For 256 cycles after every rst_n the sequencer writes zero into the cell field of every unit-state word, under the bit mask, and into every hidden word, before weight_ready or frame_done can rise. The reference model's reset does the same.
     - ``resets`` run: rst_n in layer 0 of a one-layer frame and in layer 1 of a two-layer frame, each followed by a frame checked against the model's results from the cleared state.
   * - 16
     - A core reset could drop and raise the status acknowledge while the ring was still copying the status word that it had acknowledged before the reset, up to two ring_clk cycles after the ring's first stage saw that acknowledge, so the ring could copy a word in change. The same case for the configuration does not occur here, because the configuration word has no reset and the core captures it as soon as it sees the synchronized request.
     - minor
     - The core answers no status request until its state clear is done (2.2 us, far longer than two ring_clk cycles). RTL assertions check that each crossing word is unchanged over the receiver's cycles before its capture.
     - ``crossings`` run: 18 core resets at phases that walk across ring_clk, and ring resets around updates during frames. The status assertion fired there on the RTL before the fix.
   * - 17
     - A loader gate enabled only while a beat is offered gives no edge during rst_n or at the end of the state clear, so weight_ready never rises 257 edges after the reset's release and the dropped count survives rst_n. Every locked run fails, and gate-level runs from random states leave the enable unknown.
     - serious
     - Every gate is open while rst_sync_n is low and through the state clear. weight_ready's register, frame_done and the sequencer's phase stay on the free-running clock, and every other enable covers each cycle in which its registers' next value can change (specification, "Clock gating").
     - Every run of the locked testbench (``resets``, ``status`` and ``crossings`` check weight_ready and both status counters right after the clear), and the sign-off's gate-level runs from three random states and from all ones, on the synthesized and on the final netlist of each revision.
   * - 18
     - A clock gate on the memories saves nothing. Their enables are already held low in every cycle without a read or write, and their Liberty charges nothing for a clock edge while disabled. The power report's 0.53 mW for each weight memory is also below its accesses times 68.9 pJ a read.
     - serious
     - The memories get no clock gate. The integration notes give each memory's accesses per frame and Liberty energy per access, and compare them with the report.
     - Run P1 and the integration notes, section "Memory accesses and energy", at release 1.1.
   * - 19
     - After gating, 64% of the workload run (the boot load) is nearly idle, so the workload's power, IR drop and supply currents fall while the current that a frame draws does not.
     - serious
     - The frame's power is measured over its own window of the workload run, with the IR drop and the supply currents at that power.
     - The frame-window configurations of both revisions (sign-off power and IR drop over the four frames), and the supply-current check on their IR results, in runs P1 and R2.
   * - 20
     - One resolved clock latency in the hand-off constraints is wrong at the other corners. The mean clk latency is 1.78 ns at the slow corner and far less at the fast one, so one number misplaces the port delays by more than the fast corner's input hold margin of 0.137 ns.
     - serious
     - One constraints file for each corner and mode, with that corner's mean arrival, that reads no other file.
     - ``make read-views`` at release 1.1 reads every file alone at its corner and times both modes, and ``make read-views-cases`` fails on a slow file that carries the fast arrival.
   * - 21
     - The power goals pass on a memory figure known to be low. The power check weights each memory's Liberty energy by the separate probabilities of A_MEN and A_REN or A_WEN, so a weight memory that is read in 47% of a frame's cycles is charged for 22% of them. Over R2's workload run the ten memories count 3.56 mW against 13.87 mW at their accesses, and 18.55 mW passes the 20.0 mW goal while the block draws about 28.9 mW.
     - serious
     - Every power figure that the project reports or judges counts each memory at its accesses times its Liberty energy. The workload goal stands missed in signoff/pending with the corrected figure, and the part that concerns the power check is a 'tool:' row.
     - The power configurations of every window, with the memories' sum held to the access table in each run by ``make memory-power`` and ``make power-windows`` (run P2 and the release runs).
   * - 22
     - The per-macro power setting adds to the check's own figure, so filling it with the access power counts the memories twice: 17.43 mW over the workload run against 13.87 mW, and 50.1 against 33.9 mW over the frames. The idle window cannot carry a value at all, since zero is refused.
     - serious
     - Each window's configuration adds only the access power less the check's own figure for that memory, and the idle window adds none.
     - The memory sum check in every run that reports power, and its failing case with a wrong value (``make memory-power-cases``).
   * - 23
     - Density is measured over the bounding box, and an 800 um window at the notch's corner (x 1,323 to 2,123 um, y 1,324 to 2,124 um) lies wholly in the filterbank's notch, so it reads 0% on Activ and Metal1 to Metal5 whatever the block does. The kit's default fill fills the notch and passes it with metal in the filterbank's area, beside the feature pins.
     - serious
     - Each arm of the L is filled as an area of its own and fill keeps 10 um from the feature pins. Rules that only the notch, TopMetal2 or the rows' rails make unreachable stand as pending rows with their measured figures.
     - The density configuration of each revision (``make density``) and its pending rows.
   * - 24
     - The kit's fill rules fill TopMetal2, about 48% of it, under the chip's straps, and no existing check would see it: the routing check's ceiling skips fill, and the floorplan check reads the DEF before fill.
     - serious
     - The fill stage removes every TopMetal2 fill shape as soon as it is made, and an own check holds the final GDS to no TopMetal2 shape at all.
     - ``make check-topmetal2`` in make signoff, and its failing case (``make check-topmetal2-cases``).
   * - 25
     - Revision B is laid out from A's stitched netlist. Spares made before stitching and kept off the chains fail the chain check ("N scan flip-flops in no chain"), and spares made per revision fail B's frozen logic check on their names.
     - serious
     - The spares are made once, in the placement step that both revisions run, and named by cluster number. The chain check skips spare_* and says how many it skipped.
     - ``make check-chains`` on both revisions' final netlists, its case with a spare beside a register left off its chain, and B's frozen check against A.
   * - 26
     - Spares serve no function in this release, where every cell of the design serves the function.
     - minor
     - None needed in the design. The spares stay outside the RTL and the synthesized size figures, and the floorplan description gives their count, area and purpose, a reserve for a metal-only fix.
     - doc/floorplan.rst, section "Spare cells", and the ECO rehearsal of run E1.
   * - 27
     - The state unit's gate closes at the edge that loads the state clear's last write into the memory's port registers, because the phase leaves CLEAR there and the gate's enable has no term for the clear. The registers then hold A_MEN and A_WEN high on the free-running macro clock, so the memory writes address 255 again at every edge until the next unit-state load word or frame opens the gate. Each repeat writes zero under the cell field's mask, so no state differs from the cleared one, but the specification's clock gating rule (an enable is low in every cycle without an access) is broken, at about 7.5 mW (63.4 pJ a write at 117.6 MHz) for as long as it lasts: 4 writes in the workload run, 1,369 over the resets run.
     - serious
     - Fixed in release 1.3 by a metal-only ECO on 1.2's layouts (eco/state_gate.patch). The memory's own enable register (memory_enable) is ORed into the gate's enable, so the gate passes exactly the edge at which the port registers clear the enable, whatever the last access was. This form was taken over the first proposal, a register on the free-running clock that delays the clear, because it adds no register: it needs no clock, scan or reset connection, no spare flip-flop that both revisions must name alike, and one spare gate. The patched copy passes the locked testbench, and both revisions' ECO layouts are signed off.
     - ``make enable-hold-eco`` passes on the patched copy and ``make enable-hold-release`` fails on 1.2's RTL, both in CI. The ECO configurations plant the fix's loss as a fault (tests/faults/eco_fix_missing.patch), judged by ``make enable-hold-eco``.
   * - 28
     - Revision A's setup slack fell from +0.893 ns in release 1.1 to +0.444 ns in 1.2, and B's from +0.762 to +0.612 ns, and no record names the path or the cause. An ECO that loses more on the same paths would go unseen.
     - minor
     - The worst paths of both revisions in 1.1 and 1.2 are traced, with their cause, in doc/release.rst (section "Release 1.3"). The ECO's own path, from the state unit's gate enable, is timed before and after the change in the ECO's final stage.
     - The ECO stage's report of the gate enable's slack, and the sign-off timing of both ECO layouts (run R5) against that of R4.
   * - 29
     - The density rows for Metal1 to Metal4 say that the kit's fill, 1 um from other metal, does not fit between the routed wires. The kit's filler rules allow fill 1.0 um wide at 0.42 um from other metal (M2Fil.a1, MFil.c), so the 1 um spacing and the 5 x 2 um shape are the fill script's setting, not the kit's limit.
     - minor
     - Each such row and the README now say that the spacing is the fill setting's, and that a denser fill was not tried. A denser fill would remake every metal mask, so it is not for the metal-only release.
     - signoff/pending, the density rows, and the README's open items.
   * - 30
     - The layout repeats exactly only at a fixed thread count. Release 1.2 was built at 4 threads and the make include defaulted to 8, so ``make signoff`` as the README gave it could rebuild a different layout, and an ECO on it would not be an ECO on the released masks.
     - serious
     - The make include pins the thread count to 4. The ECO's first stage holds each rebuilt 1.2 DEF to the checksum of release run R4 (eco/release_1_2.sha256) and stops on a mismatch.
     - The checksum stage of ``make signoff`` in release run R5, and doc/release.rst, which says what another count does.
   * - 31
     - A spare register clocked from the clock net nearest the state unit's gate would take the gate's own clock or the memory's early tap, which lead the registers by 0.45 to 1 ns, against B's clock report margin of 18 ps and a fast-corner hold slack of 0.135 ns on the scan splice, and it may overload a leaf of eight loads.
     - serious
     - None needed: the fix taken adds no register (finding 27), so no clock leaf, scan or reset net is tapped.
     - The frozen check's figures in both ECO configurations (cells_added 0, goals), and the clock report on the ECO layouts.
   * - 32
     - The chain check and the scan shift simulation drop every spare_* flip-flop, so a spare stitched into a chain would fail both, and a splice chosen on B's own placement would differ from A's.
     - serious
     - None needed: no spare flip-flop is used, and both ECO netlists keep A's chain list. The spliced-spare case stays a failing case.
     - ``make eco-chains`` and ``make eco-scan-sim`` on both ECO netlists, and ``make scan-sim-spare``.
   * - 33
     - B's proof against A and the sign-off's logic check pair registers by name, and a configuration holds one [frozen] table, so B's ECO configuration cannot hold both its freeze against A and one against its own 1.2 layout.
     - serious
     - B's ECO configuration takes its own copy of the design settings without the freeze against A and freezes against B's 1.2 layout. B's logic is held to A's by proving the two ECO netlists equal, registers paired.
     - ``make equiv-revisions`` on the ECO layouts, in ``make signoff``.
   * - 34
     - The locked testbench passes release 1.2, whose repeated writes change no state, so a fault that removes the fix and is judged by the bench or the gate-level runs is never caught, and ``make enable-hold`` read rtl/ alone.
     - serious
     - The enable-hold check takes a file list, and ``make enable-hold-eco`` points it at the patched copy. The ECO configurations' fault removes the fix from the patch, remakes the copy and is judged by that check.
     - The faults check of both ECO configurations (tests/faults/eco_fix_missing.patch).
   * - 35
     - Nothing in the sign-off held the metal layers that the ECO means to keep, so a stray shape or a rerouted neighbour on Metal4 or above would pass.
     - serious
     - The ECO routes on Metal2 and Metal3 only. The [frozen] table of each ECO configuration holds Via3 to TopMetal2, and a per-layer comparison of the GDS files lists the masks that differ.
     - ``make eco-frozen-stray`` (the frozen layers reject one stray Metal4 fill shape), ``make eco-masks`` and its failing case ``make eco-masks-cases``.
   * - 36
     - Release 1.3's ``make signoff`` never passed as one command at its commit. In run R5 the first attempt was killed by the out-of-memory killer beside two other sign-off runs, and the second ended with exit 2 because the mask comparison's recipe used a construct of bash that make's shell lacks, so B's comparison never ran.
     - serious
     - The recipe was fixed (commit 8b1fc05), and ``make signoff`` was run again as one command from a fresh clone, with at most two other sign-off runs on the machine.
     - Run R6 (runs/release_1_3.rst).
   * - 37
     - The density rules fail over the L itself on Metal1 to Metal3, and in the 800 um windows over the logic at the inside corner on Metal1 to Metal4, because 1.2's fill setting keeps 1.0 um from other metal with 2 x 5 um shapes, which do not fit between the rails of the rows or between the routed wires.
     - serious
     - Release 1.4 draws the fill of Metal1 to Metal5 again by the project's own rules (``flow/fill_rules.json``): 0.42 um from other metal and shapes from 1 x 1 to 5 x 5 um.
     - The density configurations of 1.4 (``make refill-density``) and the window check over the L (``make density-l``), in ``make signoff``.
   * - 38
     - 1.2's fill is drawn as close to the clock wires as to any wire, and B's clk skew bound under it is 0.315 ns, 15 ps over the project's limit.
     - serious
     - The 1.4 fill keeps 2.1 um from every clock wire on its own layer and on the layers above and below, a distance derived in doc/floorplan.rst from the coupling tables and the skew margin. Metal5 is drawn again because its fill over Metal4 clock wires took 31 of the 51 ps (run F2).
     - ``make refill-fill-timing`` and the clock report on the 1.4 layouts.
   * - 39
     - Crosstalk has never been bounded, though the sign-off's timing counts coupling as grounded, and the 1.3 ECO's 700 to 800 um enable branch is now each revision's worst setup path.
     - serious
     - An own crosstalk bound doubles each data net's coupling for setup and removes it for hold, with the fill counted as in the fill bound, and counts a clock net's aggressors only where their switching windows can meet the clock's edge.
     - ``make crosstalk-bound`` on both 1.4 layouts, with its failing case ``make crosstalk-bound-cases``.
   * - 40
     - The frozen check counts each layer's fill as one net named fill, so a goal of no net rerouted would fail the correct refill.
     - minor
     - The 1.4 configurations allow one net rerouted, with the reason beside the goal.
     - The goals of both 1.4 configurations, and ``make refill-goal-moved``, where one moved signal wire makes two.
   * - 41
     - Judging only the windows wholly inside the L skips every window over the inside corner, and a pending row for a whole window rule would then let those windows fail unseen.
     - serious
     - Every window of the deck's grid is judged over its part inside the L, and a pending row names each window that fails in the deck with its figure over the L, which must pass.
     - ``make density-l`` and its cases ``make density-l-cases``.
   * - 42
     - A crosstalk bound that doubles coupling on one clock branch and removes it on another that parts near the root overstates skew many times over, and fails by design.
     - minor
     - The bound counts a clock net's aggressors only where their switching windows, from the timing run's arrival windows, can meet the clock's edge on that net.
     - ``make crosstalk-bound``, whose report says how clock nets are treated.
   * - 43
     - Metal5's fill over Metal4 clock wires stays if Metal5 is kept, so a keep-away on the clock wire's own layer alone cannot bound the skew.
     - serious
     - The clock keep-away covers the layers above and below each clock wire, and Metal5 was chosen for refilling by measurement (run F2).
     - The refill stage's own check of the keep-away, and ``make refill-fill-timing``.
   * - 44
     - The own timing checks exit 1 on a listed miss, so ``make signoff`` could not exit 0 with a miss that has its pending row.
     - minor
     - The fill bound and the crosstalk bound read colon-free rows of their own in signoff/pending and end with PASS, OPEN (exit 0, every miss on its row) or FAIL.
     - ``make refill-fill-timing`` and ``make crosstalk-bound`` in ``make signoff``.
   * - 45
     - The workload power configurations of release 1.3 (``illiniza_a_eco_workload`` and ``_b_``) included the whole 1.2 configuration, so run R5's workload figures (29.0 and 28.8 mW) were taken on 1.2's layout, netlist and sources, not on the ECO layout that the pending rows name.
     - minor
     - Both 1.3 workload configurations now include the ECO design settings and repeat the memories' access power, as the 1.4 ones do. The figures of R5 stand in the records with this caveat, and the 1.4 workload runs read the 1.4 layouts.
     - ``make refill-power-windows`` on the 1.4 layouts.
   * - 46
     - The mask comparison of release 1.4 (``make masks-1.4``) named only the 1.4 GDS as prerequisites. In the working tree the 1.3 GDS had been streamed before, but ``make signoff`` in a fresh clone builds none, so in run R7 the comparison could not open it and ``make signoff`` ended with exit 2, every other check passing.
     - serious
     - The comparison names both releases' GDS as prerequisites (commit 645190f).
     - Run R8 (runs/release_1_4.rst), whose ``make signoff`` from a fresh clone streams the 1.3 GDS and compares.
   * - 47
     - weight_ready, feature_ready and frame_done came from registers with a synchronous reset, whose value in the cycle before edge a + 2 was computed at edge a + 1 with the synchronized reset still high. A weight beat, feature word or frame_start offered then was taken at edge a + 2 by logic that reset at the same edge, so the source saw a completed handshake for a transfer that was thrown away.
     - serious
     - Release 1.5 ANDs each register with the reset synchronizer's output inside its module, so the three ports are low from the value after edge a + 1 and the internal accepts agree with them (eco/reset_entry.patch, made in metal through three spare multiplexers).
     - The testbench's check after edge a + 1 in every run, on the 1.5 configurations; ``make entry-reset-bench``; ``make entry-reset-bench-release``, which fails on 1.3's sources; the three faults of the 1.5 configurations.
   * - 48
     - No run of the testbench lets rst_n fall while feature words arrive, so the testbench catches a missing feature_ready fix only through the unknown value that the register still holds after the first reset in a four-state simulation.
     - minor
     - An own testbench lets rst_n fall while idle with frame_start and a header offered, during the feature words at full rate and during a weight record, and checks every port level from edge a + 1 and every transfer from edge a + 2.
     - ``make entry-reset-bench`` (scripts/reset_entry_tb.sv), and the feature_ready fault of the 1.5 configurations, which it catches with a 1.
