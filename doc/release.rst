Illiniza-RNN releases
=====================

Release 1.5 is commit 2eff6c5. Its release run R9 (``runs/release_1_5.rst``) rebuilt release 1.2's layouts
from a fresh clone with an empty build folder, held them to R4's checksums, applied 1.3's ECO and held the
result to R5's, drew 1.4's fill and held it to R8's, applied 1.5's fix and signed off both 1.5 layouts with
the release bars. Every 1.5 figure below comes from R9 unless the row names another run. It replaces release
1.4 (commit 645190f, run R8), whose section follows.

Release 1.5
-----------

Release 1.5 fixes the reset entry of release 1.4 in metal alone. weight_ready, feature_ready and frame_done
came from registers with a synchronous reset, whose value in the cycle before edge a + 2 was computed at edge
a + 1 with the synchronized reset still high, so a weight beat, feature word or frame_start offered then was
taken at edge a + 2 by logic that reset at that edge, and the source saw a completed handshake for a transfer
that was thrown away (design review, finding 47). The base layers, the clock tree, the ports, the pins, the
power grid, TopMetal1 and its fill, and the step of 1,057 cycles are those of 1.4.

- The fix. Each of the three registers is ANDed with the reset synchronizer's output inside its module, so
  the port and the internal accept agree and the port still changes only at clk edges. It is a patch
  (eco/reset_entry.patch) that make applies after 1.3's patch to a copy of rtl/ (build/entry/src), and rtl/
  keeps 1.2's RTL. Synthesized with 1.2's settings, the copy has 27,190 cells (25,312 without buffers and
  ties); that netlist is what the sign-off proves the 1.5 layouts equal to.
- The ECO. On each revision's 1.4 database, held first to R8's checksums (eco/release_1_4.sha256), a spare
  MUX2 makes each AND: S and A0 take a copy of rst_sync_n and A1 the register. The register's logic loads move
  to the multiplexer's output and its scan-data loads stay, so the scan chains keep their order. The nets that
  lose loads, the tapped reset nets and the spares' tie nets are routed again whole on Metal2 and Metal3 in a
  scratch layout in which every other net is held, and the fill of Metal1 to Metal3 is trimmed by 1.4's fill
  rules where a new wire needs room (run E3, ``runs/e3_reset_entry_eco.rst``).
- The masks. Metal1 to Metal5 and Via1 to Via4 differ from 1.4 (``make masks-1.5``): the new wires are on
  Metal2 and Metal3, and the rerouted nets' old wires on Metal4 and Metal5 and their vias are gone. The 1.5
  configurations (``signoff/illiniza_a_entry.toml`` and ``_b_``) hold the base layers, ports, pins, pin order
  and outline and TopVia1 to TopMetal2 to 1.4's layout, with goals of no cell added, removed, resized or moved.
- Tests. The testbench checks in every run that the three ports are low after edge a + 1 of every rst_n. An
  own testbench (``make entry-reset-bench``) lets rst_n fall while idle with frame_start and a header offered,
  during the feature words at full rate and during a weight record (finding 48); it fails on 1.3's sources
  (``make entry-reset-bench-release``). Each 1.5 configuration plants three faults, each dropping one AND, and
  the testbenches must catch each.
- Sign-off. ``make signoff`` now signs off both 1.5 configurations with the release bars (``--release``) and
  then runs the own checks, so one command gives both verdicts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4, A
     - 1.5, A
     - 1.4, B
     - 1.5, B
   * - setup / hold slack (sign-off, every mode and corner)
     - +0.398 / +0.137 ns
     - +0.408 / +0.136 ns
     - +0.583 / +0.135 ns
     - +0.514 / +0.135 ns
   * - frame_done / weight_ready / feature_ready output setup (layout's extraction)
     - +1.889 / +2.509 / +3.662 ns
     - +0.356 / +1.194 / +1.231 ns
     - +1.694 / +2.160 / +3.570 ns
     - +0.361 / +1.199 / +1.118 ns
   * - setup / hold slack under the fill bound
     - +0.310 / +0.123 ns
     - +0.150 / +0.123 ns
     - +0.494 / +0.119 ns
     - +0.143 / +0.119 ns
   * - clk skew bound under the fill (limit 0.300 ns)
     - 0.222 ns
     - 0.221 ns
     - 0.289 ns
     - 0.289 ns
   * - clk skew, project clock report with the fill
     - 0.239 ns
     - 0.237 ns
     - 0.275 ns
     - 0.275 ns
   * - setup / hold slack under the crosstalk bound
     - -1.733 / +0.024 ns
     - -1.741 / +0.024 ns
     - -1.328 / -0.025 ns
     - -1.327 / -0.025 ns
   * - power: idle / four frames / whole workload run
     - 1.324 / 68.63 / 29.03 mW
     - the same
     - 1.245 / 68.09 / 28.78 mW
     - the same
   * - synthesized cells, without buffers and ties
     - 27,150 / 25,216
     - 27,190 / 25,312
     - the same netlist as A
     - the same netlist as A
   * - cells placed / spares used
     - 39,051 / 3
     - 39,051 / 6
     - 38,844 / 3
     - 38,844 / 6
   * - wire length / vias (sign-off)
     - 2,875,686 um / 304,686
     - 2,876,561 um / 304,729
     - 2,899,495 um / 308,806
     - 2,899,932 um / 308,839
   * - reset-entry testbench, and the testbench's resets, ring_resets, status and crossings runs
     - fail
     - pass
     - fail
     - pass

The 1.4 figures are those of R7 and R8 (wire length and vias R5's, the same wires), and the 1.5 figures those
of R9, with the output slacks of run E3. The fill bound's setup is taken at the slow corner and its hold at the
fast one.

Known limits of 1.5
~~~~~~~~~~~~~~~~~~~

- frame_done's output path is now B's worst setup path in the sign-off's timing, +0.514 ns, 69 ps below 1.4's
  worst, and B's setup under the fill bound falls from +0.494 to +0.143 ns. A's worst path is 1.4's.
- In shift mode, where test_mode bypasses the synchronizer, the three ports follow rst_n through the new gates.
  No scan capture was analysed, as before.
- The testbench's runs and the own testbench do not check that the transfers taken at edges a and a + 1 are
  lost, and no case has results in flight when rst_n falls.
- The sources of releases 1.2 to 1.4 fail the testbench's new check, so their configurations carry rows in
  signoff/pending for their bench, coverage, mutants and gate-level simulation and end OPEN. ``make
  signoff-1.4``, ``make signoff-1.3`` and ``make signoff-1.2`` no longer pass as one command from this tree,
  because the own checks that run their sources in the four-state simulator (the enable-hold check and the
  idle window) stop at the power-on reset, where the ready and done registers are still unknown after edge
  a + 1. Each release passes from its own commit, with the testbench it was signed off with.
- The crosstalk bound misses as in 1.4, on the same nets; the density deck fails on the same rules and windows
  as 1.4's; the workload power stays over its target; and the limits of 1.3 on mutants (two control mutants
  survive on 1.5's sources, 97 and 110), random compare points, signal electromigration, scan capture, fault
  coverage and the ring reset stand.

Rebuilding 1.5
~~~~~~~~~~~~~~

From a fresh clone of commit 2eff6c5, with ``build/`` empty:

.. code-block:: sh

   make signoff
   make entry-power-windows
   make entry-handoff entry-read-views

``make signoff`` lays out both revisions of 1.2 and holds them to R4's checksums, applies 1.3's ECO and 1.4's
fill and holds them to R5's and R8's, applies 1.5's fix, signs off both 1.5 configurations side by side with
the release bars and then runs the own checks on the rebuilt base and on the 1.5 layouts. ``make
signoff-1.4`` signs off 1.4's layouts from the same tree. The strict antenna deck of the closing notes runs
outside make.

Release 1.4
-----------

Release 1.4 draws the metal fill of Metal1 to Metal5 again on release 1.3's layouts and changes nothing else.
Every cell, signal and supply wire and via, the fill of TopMetal1, the netlist, the interface, the testbench
and the step of 1,057 cycles are those of 1.3, so only the masks of Metal1 to Metal5 change.

- Why. 1.2's fill kept 1.0 um from other metal with 2 x 5 um shapes, which do not fit between the rails of
  the rows or between the routed wires where the logic gathers. Metal1 to Metal3 stayed under the kit's 35 %
  over the L itself, the 800 um windows over the logic at the inside corner under 25 % on Metal1 to Metal4,
  and B's clk skew bound under the fill was 0.315 ns, because the fill came as close to a clock wire as to
  any other (design review, findings 37 and 38).
- The fill. A stage of its own (``flow/refill.tcl``) runs on a copy of each revision's 1.3 database, which
  make first holds to R5's DEF checksums (eco/release_1_3.sha256). It removes the fill of Metal1 to Metal5
  and draws it again by the project's rules (``flow/fill_rules.json``): 0.42 um from other metal, 0.6 um
  between fill shapes (1.8 um on Metal5), squares of 5 to 2 um and then 1 x 2, 2 x 1 and 1 x 1 um shapes,
  and 2.1 um from every clock wire on its own layer and on the layers above and below. It keeps 1.2's
  limits: no fill in the notch or the edge margin, none on TopMetal2, 10 um at the feature pins, none in the
  memories' obstructions on Metal1 to Metal4. doc/floorplan.rst, section "Metal fill of release 1.4", gives
  each rule's source and derives the clock distance.
- Which layers. Metal5 is drawn again because, with Metal1 to Metal4's fill removed, B's skew bound was still
  0.295 ns (run F2): its fill over the Metal4 clock wires took 31 of the 51 ps. TopMetal1 passes every
  density rule over the L and is kept.
- Checks. The 1.4 configurations (``signoff/illiniza_a_refill.toml`` and ``_b_``) hold the netlist, the base
  layers, ports, pins, pin order and outline, every via layer, TopMetal1 and TopMetal2 to 1.3's layout, with
  goals of no cell added, removed, resized or moved and at most one net rerouted, since the frozen check
  counts each layer's fill as one net named fill. New own checks judge the density over the L window by
  window (``make density-l``), bound the fill's timing with the new rules (``make refill-fill-timing``) and
  bound crosstalk (``make crosstalk-bound``). The fill bound and the crosstalk bound end with PASS, OPEN
  (every miss on a pending row of its own) or FAIL, so that ``make signoff`` exits 0 with a listed miss.
- Hand-off. The parasitics come as a pair, ``illiniza_a_with_fill.spef`` for the chip's setup timing and
  ``illiniza_a_without_fill.spef`` (the sign-off's view) for its hold timing, and the fast corner's timing
  view is written without the fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, A
     - 1.4, A
     - 1.3, B
     - 1.4, B
   * - setup / hold slack (sign-off, func mode)
     - +0.398 / +0.137 ns
     - +0.398 / +0.137 ns
     - +0.583 / +0.135 ns
     - +0.583 / +0.135 ns
   * - setup / hold slack under the fill bound
     - +0.290 / +0.107 ns
     - +0.310 / +0.123 ns
     - +0.444 / +0.097 ns
     - +0.494 / +0.119 ns
   * - clk skew bound under the fill (limit 0.300 ns)
     - 0.242 ns
     - 0.222 ns
     - 0.315 ns
     - 0.289 ns
   * - clk skew, project clock report with the fill
     - 0.237 ns
     - 0.239 ns
     - 0.282 ns
     - 0.275 ns
   * - setup / hold slack under the crosstalk bound
     - not run
     - -1.733 / +0.024 ns
     - not run
     - -1.328 / -0.025 ns
   * - ECO branch's setup slack under the crosstalk bound
     - not run
     - +5.173 ns
     - not run
     - +5.047 ns
   * - Metal1 / Metal2 / Metal3 over the L
     - 30.0 / 30.1 / 34.2 %
     - 45.5 / 44.1 / 45.5 %
     - 31.9 / 29.1 / 33.1 %
     - 45.0 / 41.0 / 42.4 %
   * - Metal4 / Metal5 over the L
     - 35.8 / 38.3 %
     - 47.5 / 45.4 %
     - 35.7 / 37.6 %
     - 45.5 / 44.9 %
   * - lowest 800 um window over its part in the L
     - 17.1 % (Metal2)
     - 29.4 % (Metal3)
     - 18.5 % (Metal2)
     - 28.6 % (Metal5)

The 1.3 figures are those of R5 and R6 (its density over the L is run F1's, on the same fill), and the 1.4
figures those of R7, on the layouts that R8 signed off. The fill bound's setup is taken at the slow corner and its hold at the fast one. The
crosstalk bound's hold figure is the worst over the corners.

Closed in 1.4
~~~~~~~~~~~~~

- Finding 36: release 1.3's ``make signoff`` passed as one command in run R6.
- Finding 37: every metal layer holds 41 % or more over the L on both revisions, under the kit's 60 %, and
  every 800 um window of the deck's grid passes over its part in the L (``make density-l``).
- Finding 38: B's skew bound under the fill is 0.289 ns, within the project's 0.300 ns, and 1.2's and 1.3's
  skew row does not apply to 1.4.
- Findings 40 to 44, each by the check that the design review names.
- Finding 45: the 1.3 workload configurations read 1.2's layout; they are fixed, and 1.4's read its own.
- Finding 46: the mask comparison names the 1.3 GDS as a prerequisite, so that ``make signoff`` streams it in
  a fresh clone (run R8; in R7 it did not, and ``make signoff`` ended with exit 2).
- The stricter antenna deck of the closing notes, run outside the sign-off command on R7's 1.4 GDS (DEF files
  equal to R8's), reports no item on either revision.

Known limits of 1.4
~~~~~~~~~~~~~~~~~~~

- The crosstalk bound misses setup at the slow corner on both revisions (-1.733 and -1.328 ns) and hold at
  one memory input of B (-0.025 ns). The victims carry 40 to 170 fF of coupling to other signal wires, which a
  fill-only release cannot move, and each miss stands in signoff/pending with its nets for a later metal
  release. The bound doubles every data net's coupling at once, so it is far above what the chip will see,
  but no noise analysis was run to say by how much.
- The density deck still fails where the notch empties its windows and, on B, Metal2 and Metal3 over the
  bounding box (33.1 and 34.1 %); Activ stays at 33 % over the L, a base layer that 1.4 keeps, and TopMetal2
  is the chip's. Each stands in signoff/pending under the 1.4 density configurations' names.
- The workload power, 29.0 mW (A), stays over the 20.0 mW target, with the power check's 'tool:' row.
- The limits of 1.3 on mutants, random compare points, signal electromigration, scan capture and fault
  coverage, and the ring reset, stand unchanged.

Rebuilding 1.4
~~~~~~~~~~~~~~

From a fresh clone of commit 645190f, with ``build/`` empty:

.. code-block:: sh

   make signoff
   signoff run signoff/illiniza_a_refill.toml --release -j 4 --out build/release/illiniza_a_refill
   signoff run signoff/illiniza_b_refill.toml --release -j 4 --out build/release/illiniza_b_refill
   make refill-handoff refill-read-views
   make refill-power-windows

``make signoff`` lays out both revisions of 1.2 and holds them to R4's checksums, applies 1.3's ECO and holds
it to R5's, draws the fill, signs off both 1.4 configurations side by side and then runs the own checks on the
rebuilt base and on the 1.4 layouts. ``make signoff-1.3`` and ``make signoff-1.2`` sign off the earlier
layouts from the same tree. The strict antenna deck of the closing notes runs outside make.

Release 1.3
-----------

Release 1.3 fixes one fault of the RTL of 1.1 and 1.2 in metal alone, the way a taped-out block is fixed.
The state unit's clock gate closed at the edge that loaded the state clear's last write into the unit-state
memory's port registers, so the memory repeated that write at every edge until the next unit-state load word
or frame (design review, finding 27). The base layers of 1.2, the interface, the testbench and the step of
1,057 cycles are unchanged.

- The fix. The memory's own enable register (memory_enable) is ORed into the state unit's gate enable, so
  the gate passes the edge at which the port registers clear the enable, whatever the last access was. It is
  a patch (eco/state_gate.patch) that make applies to a copy of rtl/, and rtl/ keeps 1.2's RTL, so that make
  still rebuilds 1.2. Synthesized with 1.2's settings, the patched copy has 27,150 cells against 1.2's 27,190
  (25,216 against 25,282 without buffers and ties); that netlist is what the sign-off proves the ECO layouts
  equal to.
- The ECO. On each revision's routed 1.2 database, a spare MUX2 makes the OR, and the spare inverter pair
  nearest the memory's pins buffers the memory enable on its way there. No cell is added, moved or removed.
  The touched nets are routed on Metal2 and Metal3 in a scratch layout in which every other net is held, the
  memory enable keeps its old route and gains a branch, and fill is trimmed only where a new wire needs room
  (run E2, ``runs/e2_state_gate_eco.rst``).
- The masks. Via1, Metal2, Via2 and Metal3 differ from 1.2 on both revisions (``make eco-masks``). Metal1's
  geometry is unchanged, but the sign-off counts the new Via1 pads on it, so the frozen check holds Via3 to
  TopMetal2 and the base layers.
- Thread count. The layouts repeat byte for byte only at the thread count they were built with, so the
  make include now pins it to four, the count of R4 and R5. At another count the layout tool places and
  routes differently: the layouts are valid but not 1.2's, and the ECO's first stage stops on the checksum
  mismatch, because the ECO is defined on the released masks.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, A
     - 1.3, A
     - 1.2, B
     - 1.3, B
   * - setup / hold slack (sign-off, func mode)
     - +0.444 / +0.137 ns
     - +0.398 / +0.137 ns
     - +0.612 / +0.135 ns
     - +0.583 / +0.135 ns
   * - state unit gate enable, setup / hold slack
     - +1.034 / +0.622 ns
     - +0.398 / +0.825 ns
     - +1.257 / +0.658 ns
     - +0.583 / +0.847 ns
   * - clk skew, project clock report
     - 0.237 ns
     - 0.237 ns
     - 0.282 ns
     - 0.282 ns
   * - power, idle window
     - 1.324 mW
     - 1.324 mW
     - 1.245 mW
     - 1.245 mW
   * - power, four frames
     - 68.62 mW
     - 68.63 mW
     - 68.08 mW
     - 68.09 mW
   * - power, whole workload run
     - 29.03 mW
     - 29.03 mW
     - 28.77 mW
     - 28.78 mW
   * - synthesized cells, without buffers and ties
     - 27,190 / 25,282
     - 27,150 / 25,216
     - the same netlist as A
     - the same netlist as A
   * - cells placed / standard-cell area
     - 39,051 / 685,629 um2
     - the same
     - 38,844 / 683,278 um2
     - the same
   * - wire length / vias (sign-off)
     - 2,874,957 um / 304,654
     - 2,875,686 um / 304,686
     - 2,898,674 um / 308,782
     - 2,899,495 um / 308,806

The 1.2 figures are those of release run R4, and the 1.3 figures those of R5. The power figures count every
memory at its accesses, and the gate enable's slacks are its endpoint's in the sign-off's timing at the slow
corner for setup and the fast corner for hold.

Power of the fix
~~~~~~~~~~~~~~~~

The fix removes only writes that the memory repeats while its port clock is stopped, so it shows in the
enable-hold check's counts, which come from the testbench's runs on the RTL of 1.2 and on the patched copy:

.. list-table::
   :header-rows: 1

   * - Unit-state memory
     - 1.2
     - 1.3
   * - workload run: accesses / writes with the port clock stopped
     - 2,564 / 4
     - 2,560 / 0
   * - resets run: accesses / writes with the port clock stopped
     - 9,552 / 1,369
     - 8,183 / 0
   * - workload run: writes in the access table
     - 1,540
     - 1,536, as in 1.0

Each repeated write costs 63.4 pJ, about 7.5 mW while they last. The four writes of the workload run come
before the first frame, so the power windows hardly move: the idle and workload power are unchanged to 1 uW
and the frames' power rose by 5 uW, which is the state unit's tree clocked for one more edge after each
access. The workload configurations of 1.3 keep 1.2's memory values, whose sum stays within 0.02% of the
patched copy's access table (``make eco-power-windows``). The resets run is not a power window; over it the
fix removes 1,369 writes, about 87 nJ.

Slack lost from 1.1 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A's setup slack fell from +0.893 ns in 1.1 to +0.444 ns in 1.2, and B's from +0.762 to +0.612 ns.
The cause is the clock tree change of 1.2, which moves clock gates far from their registers to them before the
tree is built, not the spare cells or the fill. The paths were traced on 1.1 rebuilt at 4 threads, whose
sign-off timing repeats R2's (+0.893 and +0.762 ns), and on R4's layouts.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Slack (ns)
     - Start
     - End
   * - A
     - 1.1
     - +0.893
     - frame_start
     - u_vector_file.u_clock_gate GATE
   * - A
     - 1.2
     - +0.444
     - u_lane0.restart
     - u_lane0.accumulator[23] (+1.100 in 1.1)
   * - B
     - 1.1
     - +0.762
     - u_result_output.words_loaded[2]
     - result_data[30] (+1.503 in 1.2)
   * - B
     - 1.2
     - +0.612
     - frame_start
     - u_lane3.u_datapath_gate GATE (+0.953 in 1.1)

In B the tree step moved u_lane3's datapath gate 889 um away from its enable logic, so the enable path gained
four inverters and its arrival from the last logic gate grew from 0.41 to 0.78 ns, with a gating setup time
of 0.32 ns at its 0.41 ns slew. The mean clock arrival rose by 0.32 ns, and the input budgets count from it,
so frame_start launches later. u_lane2's port gate, moved 650 um, loses 0.49 ns the same way.

In A the worst path keeps its cells and wires within 20 um of 1.1, but the repair after the new tree left its
drivers weaker (a buf_4 became a buf_1, an and2_2 an and2_1, and a buffer was removed), adding 1.02 ns. That
repair started from -1.892 ns against -1.743 ns in 1.1 and stopped at its 0.05 ns margin. A rebuild of 1.2's
A with 1.1's tree script and settings reached +0.625 ns, and one without the spare cells +0.459 ns, so the
tree change accounts for most of the loss. No rebuild of B with one change alone was made.

The ECO adds the OR to the state unit's gate enable, a path from frame_start that had 1.085 ns (A) and
1.351 ns (B) in the layout tool's extraction and now has +0.484 ns (A) and +0.702 ns (B) there, and +0.398 ns and +0.583 ns in the sign-off's timing (from +1.034 and +1.257 ns); it is now each revision's worst setup path. The ECO so loses 46 ps of A's worst
slack and 29 ps of B's. Of the three mappings tried in run E2 this one lost the least; the multiplexer's
0.41 ns and the round trip of about 140 um between the gate and the nearest free spare make up the rest.

Closed in 1.3
~~~~~~~~~~~~~

- Design review finding 27. ``make enable-hold-eco`` passes on the patched copy, over every memory in the
  workload and resets runs, and ``make enable-hold-release`` still fails on 1.2's RTL; both run in CI. The
  ECO configurations plant the fix's loss as a fault, which the enable-hold check catches.
- Both ECO layouts keep 1.2's base layers, ports, pins, pin order and outline, and every metal and via layer
  from Via3 up, in the sign-off's frozen check, and add, remove, resize or move no cell (its goals). A copy
  with one stray fill shape on Metal4 fails the frozen check (``make eco-frozen-stray``). The masks that
  differ are Via1, Metal2, Via2 and Metal3 (``make eco-masks``).
- The ECO netlists are proved equal to the patched copy's synthesis and to its RTL, and B's ECO netlist to
  A's, registers paired (``make equiv-revisions``). Every scan chain shifts on both ECO netlists, which keep
  A's chain list.
- The locked testbench in every run, coverage and the mutants pass on the patched copy, in CI and in both ECO
  sign-off runs.
- Setup and hold in both modes at every corner, the port budgets, the clk skew of the project's clock report
  (0.237 and 0.282 ns), the 1,057 step cycles, the outline, the IR drop, the supply currents (15.8% and 17.1%
  of the kit's limits at the frame power), DRC with the kit's extra rules and LVS, and the hand-off views
  read back alone at each corner, all hold on the ECO layouts. The idle power is 1.32 mW (A), within 2.0 mW.

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

- The ECO's new OR lies on the gate enable's path from frame_start, which is now each revision's worst setup
  path: +0.398 ns (A) and +0.583 ns (B), 46 and 29 ps below 1.2's worst.
- The workload power, 29.0 mW (A), stays over the 20.0 mW target in signoff/pending, as in 1.2, with the
  power check's 'tool:' row.
- The density rows of 1.2 stand on the ECO layouts (``make eco-density``). Their fill spacing of 1 um and
  the 5 x 2 um shapes are the fill setting's, not the kit's limit, and a denser fill, which would remake
  every metal mask, was not tried.
- B's clk skew bound under the fill (``make eco-fill-timing``) stays over the project's 0.300 ns, as in 1.2.
- The ECO's branch on the memory enable runs about 400 um on Metal2 and Metal3. Crosstalk on it, like on every
  other net, was not analysed, and the stricter antenna deck was not run on 1.3's GDS; the sign-off's
  antenna check passed.
- In R5, ``make signoff`` did not pass as one command: its first attempt was killed for memory, and the
  second ended with exit 2 on the mask comparison's recipe, after both sign-off runs had given SIGNOFF PASS.
  The recipe is fixed in commit 8b1fc05, and at commit 246432b ``make signoff`` passed as one command on
  the same layouts (run R6), so release 1.3 is commit 246432b.
- R5's workload runs read 1.2's layout and sources, since their configurations included 1.2's whole
  configuration (design review, finding 45); the 1.3 workload figure above is therefore 1.2's.
- The limits of 1.2 on mutants, random compare points, signal electromigration, scan capture and fault
  coverage, and the ring reset, stand unchanged.

Rebuilding 1.3
~~~~~~~~~~~~~~

From a fresh clone of commit 246432b (run R6), with ``build/`` empty, or of a later commit with ``make signoff-1.3``
in place of ``make signoff``:

.. code-block:: sh

   make -j2 signoff
   signoff run signoff/illiniza_a_eco.toml --release
   signoff run signoff/illiniza_b_eco.toml --release
   make eco-power-windows
   make eco-handoff eco-read-views
   make eco-density
   make eco-fill-timing

``make signoff`` lays out both revisions of 1.2, holds their DEF files to R4's checksums, applies the ECO to
both, signs off both ECO configurations side by side and then runs the project's own checks on the rebuilt
base and on the ECO layouts. ``make signoff-1.2`` signs off 1.2's layouts from the same tree instead.
At c723977 the mask comparison's recipe stops ``make signoff`` with exit 2 after A's comparison, once both
sign-off runs have passed; commit 8b1fc05 fixes the recipe. A whole sign-off run holds up to 7 GB, and
its DRC up to 5 GB more: in R5 six such runs side by side ran the 47 GB machine out of memory, while R4's
four finished.


Release 1.2
-----------

Release 1.2 prepares the base layers for a chip that is taped out once and fixed later in metal alone, and
counts the block's power honestly. The function, the interface, the RTL, the testbench and the step of 1,057
cycles are those of 1.1.

- Spare cells. 876 spare cells in 73 clusters stand in the base layers of both revisions, named by cluster
  number, so that B carries exactly A's set (floorplan description, section "Spare cells"). Every point of
  the core rows has a cluster within 143 um in A and 146 um in B, and one cluster sits at the configuration
  ring. They take 11,788 um2, 2.4% of the synthesized cell area, and stay outside the RTL and the size
  figures. A metal-only fix through them was rehearsed once on a copy (run E1).
- Metal fill. Metal1 to Metal5 and TopMetal1 are filled in the database by the kit's fill rules, each arm
  of the L as an area of its own, and the GDS adds Activ fill where no cell stands. The notch and TopMetal2
  stay empty for the chip (floorplan description, section "Metal fill").
- Memory power. Every power figure counts each memory at its accesses times its Liberty energy. The
  sign-off's power check counted fewer than half of them, so each window's configuration adds the rest and
  a check holds every run's memory sum to the access table (run P2). The workload power is 29.0 mW (A), over
  the 20.0 mW target of 1.1, which was set on the low figure; that target stays open in signoff/pending.
- Clock tree. With the spares in place, B's tree came out with a lane's gate 1,100 um from its registers.
  Gates far from their loads now move to them before the tree is built, and the trim also moves late
  branches (floorplan description, section "Clock tree").

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, A
     - 1.2, A
     - 1.1, B
     - 1.2, B
   * - setup / hold slack
     - +0.893 / +0.114 ns
     - +0.444 / +0.137 ns
     - +0.762 / +0.100 ns
     - +0.612 / +0.135 ns
   * - clk skew, project clock report
     - 0.278 ns
     - 0.237 ns
     - 0.283 ns
     - 0.282 ns
   * - power, whole workload run, memories at their accesses
     - 28.9 mW (18.5 on the check's own figure)
     - 29.0 mW
     - 29.0 mW (18.7)
     - 28.8 mW
   * - power, idle window
     - 1.13 mW
     - 1.32 mW
     - 1.13 mW
     - 1.25 mW
   * - power, four frames, memories at their accesses
     - 68.4 mW (50.6)
     - 68.6 mW
     - 68.6 mW (50.9)
     - 68.1 mW
   * - cells placed / standard-cell area
     - 37,980 / 674,349 um2
     - 39,051 / 685,629 um2
     - 38,012 / 676,341 um2
     - 38,844 / 683,278 um2
   * - starting utilization, without / with the spares
     - 50.13%
     - 50.13% / 50.45%
     - 55.10%
     - 55.10% / 55.45%

The 1.1 power figures with the memories at their accesses are those of run P2 on 1.1's layouts.

Closed in 1.2
~~~~~~~~~~~~~

- Both revisions gave SIGNOFF PASS in both whole sign-off runs, within one ``make signoff`` in which every
  own check passed, and in ``signoff run --release``, all on b09093d. The main sign-off configurations judge
  the specification's limits only.
- Every power figure counts the memories at their accesses, the main runs' included, and each run's memory
  sum equals the access table within 1% (``make memory-power``, ``make power-windows``). The idle power
  stays within its 2.0 mW target.
- The spares are in both revisions. The frozen base-layer check passes on a copy with an inverter pair
  connected by routing alone and fails on a copy with a spare moved (run E1).
- The GDS is filled, holds no TopMetal2 shape (``make check-topmetal2``), and passes the main DRC with the
  kit's extra rules and LVS. The kit's density rules pass but those listed in signoff/pending.
- The clk skew by the project's clock report, which extracts the fill with the wires, is 0.237 ns (A) and
  0.282 ns (B), within 0.300 ns.
- The stricter antenna deck, run outside the sign-off command on the filled GDS files, reports no item on
  either revision.
- Setup and hold slack, the port budgets, the step of 1,057 cycles, the outline, the IR drop at the
  corrected power (at most 0.087% per rail), the supply currents at the frame power (at most 17.1% of the
  kit's limits), the frozen check of B against A, the kept pins, coverage and mutants, and the per-corner
  hand-off constraints read back alone all hold as in 1.1.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

- The workload power is 29.0 mW (A) against the 20.0 mW target of 1.1, which was set on the power check's
  low memory figure. Clock gating cannot reach it: the memories' accesses take 13.9 mW of the run, and the
  frames' other power adds about 11 mW. It stands in signoff/pending, with a 'tool:' row for the check's
  weighting of the memories' pins.
- Density rules that fail only because of the notch, TopMetal2, or wiring that leaves the kit's fill no
  room in the rows stand in signoff/pending with their measured figures (run F1). Metal1 to Metal3 stay
  under the kit's 35% global minimum over the L as well as over the bounding box.
- The sign-off's own extraction leaves the fill out. Setup, hold and the clk skew with the fill are bounded
  by ``make fill-timing``, which raises each net by the capacitance that the layout tool's extraction finds
  with the fill (run F1). Setup and hold keep their margins under the bound, but B's clk skew bound, which
  takes the earliest register without fill against the latest with it, is 0.315 ns, 15 ps over the
  project's 0.300 ns limit, and stands in signoff/pending. The project's clock report, whose extraction
  counts the fill, gives B 0.282 ns, a margin of 18 ps.
- The unit-state memory repeats the state clear's last write (a zero cell field, with the biases masked) at
  every clock edge until the next unit-state load word or frame opens the state unit's gate, which closes on
  that write (design review, finding 27). No state changes, but the memory draws about 7.5 mW while it lasts,
  and the specification's clock gating rule is broken. The RTL of 1.1 has the same fault. ``make enable-hold``
  fails on it, and a copy of the RTL with one more flip-flop and one more gate passes, a fix that the spare
  cells can make in metal.
- The idle power rose from 1.13 mW to 1.32 mW (A), because the free-running tree now runs further to reach
  the gates at their registers.
- The limits of 1.1 on mutants, random compare points, crosstalk, signal electromigration, scan capture
  and fault coverage, and the ring reset, stand unchanged.

Rebuilding 1.2
~~~~~~~~~~~~~~

From a fresh clone of commit b09093d, with ``build/`` empty:

.. code-block:: sh

   make -j2 THREADS=4 signoff
   signoff run signoff/illiniza_a.toml --release
   signoff run signoff/illiniza_b.toml --release
   make power-windows
   make density
   make THREADS=4 handoff handoff-b
   make read-views
   make fill-timing

``make signoff`` lays out both revisions to GDS, runs both whole sign-off runs side by side and then the
project's own checks. ``make power-windows`` runs the idle, frame and workload windows of both revisions,
and ``make density`` the density configurations. ``make THREADS=4 spare-eco`` repeats the ECO rehearsal on
copies. The layouts are deterministic at a fixed thread count.

Release 1.1
-----------

Release 1.1 cuts the block's power where it was spent, in clocking units that had nothing to do. The engine
runs one step in a burst once per frame and idles between frames, and in release 1.0 every clk register
and the whole clock tree ran all the time. Fifteen clock gates now stand at the roots of the units'
branches (specification, section "Clock gating"), and the clock tree is trimmed after it is built so that
the registers behind the gates stay within the skew limit (floorplan description, section "Clock tree").
This is the only change to the RTL. The function, the interface and the step of 1,057 cycles are those of
1.0, and the testbench is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, A
     - 1.1, A
     - 1.0, B
     - 1.1, B
   * - power, whole workload run
     - 29.5 mW
     - 18.5 mW
     - 30.0 mW
     - 18.7 mW
   * - power, idle window
     - 19.3 mW
     - 1.13 mW
     - 19.7 mW
     - 1.13 mW
   * - power, four frames
     - 49.6 mW
     - 50.6 mW
     - 50.2 mW
     - 50.9 mW
   * - setup / hold slack
     - +0.809 / +0.110 ns
     - +0.893 / +0.114 ns
     - +0.563 / +0.127 ns
     - +0.762 / +0.100 ns
   * - clk skew, project clock report
     - 0.232 ns
     - 0.278 ns
     - 0.274 ns
     - 0.283 ns
   * - cells synthesized / placed
     - 27,057 / 37,849
     - 27,190 / 37,980
     - 27,057 / 37,960
     - 27,190 / 38,012
   * - standard-cell area
     - 667,481 um2
     - 674,349 um2
     - 671,894 um2
     - 676,341 um2

The 1.0 figures are those of runs R1 and P1, the 1.1 figures those of run R2.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - outline (bounding box)
     - 2,123.04 x 2,124.36 um, notch at the north-east corner
     - 1,967.04 x 2,124.36 um, the same notch
   * - views (``make handoff``, ``make handoff-b``)
     - GDS, LEF abstract, timing views at the slow, typical and fast corners, netlist with scan, SPEF, and func and shift constraints for each of those corners, each read alone
     - the same, with the pin comparison of A and B
   * - sign-off
     - SIGNOFF PASS in ``make signoff`` and in ``signoff run --release``
     - SIGNOFF PASS in both, the frozen check against A included

doc/integration.rst describes the views, their corners, the power in each window and what the chip must
provide.

Closed in 1.1
~~~~~~~~~~~~~

- The idle power is 1.13 mW, within its target of 2.0 mW, and the workload's is 18.5 mW (A) and 18.7 mW (B),
  within 20.0 mW. Both are judged by goals of the sign-off command on its own power figure.
- The frame power is measured over its own window, with the IR drop and the supply currents at that power.
- The hand-off constraints stand alone: one file for each corner and mode, with that corner's mean clock
  arrival, each read back alone by ``make read-views``.
- The worst setup and hold paths of both revisions were traced (``runs/release_1_1.rst``). B's worst setup
  path is the result output's word select, as in 1.0, and its slack rose from +0.563 to +0.762 ns.
- The stricter antenna deck, run outside the sign-off command, finds nothing on either revision. In 1.0
  it found two gates in A at the limit.
- OpenROAD's routing check finds no marker in either revision (1.0 had one in A).

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

These limits stood in 1.1 and are not signed-off defects:

- The sign-off's power figure counts the memories low against their accesses times their Liberty energy
  (doc/integration.rst, section "Memory accesses and energy"). With every access at its Liberty energy, a
  frame draws about 68 mW and the whole workload run about 29 mW, over the 20.0 mW target. The targets are
  met on the sign-off's own figure only.
- A frame draws as much as in 1.0, because every unit works during a frame. The gates save power only
  between frames and during the boot load.
- The clk skew by the project's clock report is 0.278 ns (A) and 0.283 ns (B), within the 0.300 ns limit by
  22 and 17 ps.
- Three mutants of the RTL survive the testbench: the two of 1.0 (tb/README.rst), and the hidden memory's
  read enable stuck high. That one, like the weight memory's of 1.0, makes the macro also read the word
  that it writes, and no capture register's output is used in a write cycle, so no port changes in any
  cycle. The sign-off set it aside in 1.0 and counts it as a survivor in 1.1. The testbench is locked for
  this release, so tb/README.rst does not list it.
- The sign-off command's comparison of the RTL and the netlist rests 346 of 19,894 compare points
  (accumulator bits) on 20,000 random cycles instead of a proof.
- The GDS carries no metal fill, and the timing is signed off without it.
- Crosstalk, electromigration of signal wires, the timing effect of fill, scan capture and fault coverage
  were not analysed (doc/integration.rst, section "What was not analysed").
- At a release the sign-off command leaves the kit's extra DRC rules out above 10,000 cells. They ran and
  passed in the whole runs of ``make signoff`` on the same layouts.
- The supply grid's currents were held to the kit's average limits only.
- The interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core. The
  testbench rewrites the configuration after every ring reset.

Rebuilding 1.1
~~~~~~~~~~~~~~

From a fresh clone of commit 177ed5c, with ``build/`` empty:

.. code-block:: sh

   make -j2 THREADS=4 signoff
   signoff run signoff/illiniza_a.toml --release
   signoff run signoff/illiniza_b.toml --release
   make power-windows
   make THREADS=4 handoff handoff-b
   make read-views

``make signoff`` lays out both revisions to GDS, runs both whole sign-off runs side by side and then the
project's own checks. ``make power-windows`` runs the idle and frame windows of both revisions. The layouts
are deterministic at a fixed thread count, so the DEF files come out byte-identical. The tools and their
versions are listed in tools/README.rst.

Release 1.0
-----------

Release 1.0 is commit 03b9c75, signed off in run R1 (``runs/release_1_0.rst``). It has no clock gates but
those of the vector file, and its hand-off constraints source the sign-off command's SDC procedures, which
are not delivered. To rebuild it, clone the repository, check out 03b9c75 and run the same commands as for
1.1 but ``make power-windows``, which 1.0 does not have. Its power over the idle and frame windows was
measured in run P1 (``runs/p1_power_1_0.rst``) on its own layouts.
