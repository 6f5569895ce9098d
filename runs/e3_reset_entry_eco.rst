E3: reset-entry ECO on release 1.4's layouts
============================================

Run E3 built the metal-only fix of design review finding 47 on both revisions' layouts of release 1.4,
rebuilt at 4 threads and held to release run R8's DEF checksums (eco/release_1_4.sha256), and took both 1.5
configurations through every sign-off check but DRC, LVS, coverage, mutants, gate-level simulation and the
faults. The patched copy of the RTL (eco/reset_entry.patch, applied after 1.3's patch) ANDs weight_ready,
feature_ready and frame_done with the reset synchronizer's output. The ECO (``flow/entry_eco.tcl``) maps each
AND onto a spare multiplexer, routes the touched nets in a scratch layout in which every other net is held
as fixed wiring, splices their routes into 1.4's DEF, and ``flow/entry_final.tcl`` trims the fill that a
new wire comes too near by release 1.4's fill rules.

Mapping
-------

A spare MUX2 makes each AND with no tie change: S and A0 take rst_sync_n and A1 the register, so the output
follows the register while the reset is high and is low otherwise. The synchronizer's rst_sync_n is the
NAND2 after its second stage and the test-mode bypass, and the stage finds every net that carries it
through buffers and inverters (30 in A, 32 in B, with 23 and 24 inverted). The register's loads are split:
a load that feeds logic moves to the multiplexer's output, a scan-data pin (SCD) stays on the register, and
a buffer that feeds both stays on the register while its logic loads move, so the scan chains keep their
order and never pass through the new gate. For each port the stage takes the free multiplexer with the
least wire to the register side, the moved loads and the nearest load of a reset net that can take two more
pins within the Liberty's fanout limit of eight.

.. list-table::
   :header-rows: 1

   * -
     - Revision A
     - Revision B
   * - weight_ready
     - spare_13_mux2_0 at (757, 297) um; loads moved: _22382_/B, output8354/A; reset from net4884
     - spare_13_mux2_0 at (754, 297) um; load moved: rebuffer1652/A; reset from net9948
   * - feature_ready
     - spare_49_mux2_0 at (1185, 1064) um; loads moved: _43432_/B1, _22469_/B, _22403_/B, _43362_/A1, output8310/A; reset from _00863_
     - spare_49_mux2_0 at (1177, 1060) um; the same five loads (output7152/A); reset from _00863_
   * - frame_done
     - spare_30_mux2_0 at (756, 679) um; load moved: rebuffer1690/A; reset from _00858_
     - spare_30_mux2_0 at (755, 679) um; load moved: rebuffer6494/A; reset from _00858_
   * - Nets routed again whole
     - 10: the three register or buffer nets that lost loads, the three tapped reset nets, three tie nets, and net1689 (the buffer that keeps a scan load)
     - 10, the same roles
   * - New nets
     - eco_weight_ready_gated, eco_feature_ready_gated, eco_frame_done_gated
     - the same
   * - Fill trimmed, Metal2 and Metal3
     - 578 shapes, 277 of them kept in part
     - 508 shapes, 275 kept in part
   * - Masks that differ from 1.4 (make masks-1.5)
     - Metal2 to Metal5, Via1 to Via4 (Metal1's merged geometry equal)
     - the same

Steps that failed on the way
----------------------------

Each was read in the router's log, the sign-off's report or the mask comparison, and mended before the next
layout. A layout of both revisions takes about four minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause and change
   * - 1
     - A: no access point for spare_42_mux2_0/X; B: global route ended with congestion
     - 1.4's fill stands 0.42 um from the pins and was in the scratch layout. The scratch layout now holds no fill, and the final stage trims it.
   * - 2
     - A: spare_42_mux2_0/X still had no access point
     - The held Metal2 wiring covers that output; the stage skips that spare in A.
   * - 3
     - the layout's timing gave -3.0 ns on frame_done; one fanout of 10 over the limit of 8 on each revision
     - The layout's constraints leave test_mode free, so they timed a path from test_mode through the reset bypass to the ports that exists only in the shift mode, at 25 MHz. The ECO's stages now time the functional mode, as the sign-off does, where every port had +0.34 ns or more. The two pins added to a tapped reset net had raised its fanout from 8 to 10; a tap now needs room for them.
   * - 4
     - the mask comparison found Metal4, Metal5, Via3 and Via4 changed
     - The nets that lose loads lose their old routes, which ran partly on Metal4 and Metal5, and the trim had cut fill on those layers round the old vias of the tapped nets. The trim now keeps to Metal1 to Metal3, and the 1.5 configurations hold TopVia1 and above.
   * - 5
     - sign-off: A's parasitics partial on _00858_ and a Metal2 spacing fault at net4884; B's Metal2 spacing fault at net9948
     - All three at the joins where a branch met a tapped reset net's old route, as in E2. The tapped nets are now routed again whole, like the nets that lost loads.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.4, A
     - 1.5, A
     - 1.4, B
     - 1.5, B
   * - worst setup / hold, sign-off, func mode
     - +0.398 / +0.137
     - +0.408 / +0.136
     - +0.583 / +0.135
     - +0.514 / +0.135
   * - frame_done output setup, layout's extraction
     - +1.889
     - +0.356
     - +1.694
     - +0.361
   * - weight_ready / feature_ready output setup, layout's extraction
     - +2.509 / +3.662
     - +1.194 / +1.231
     - +2.160 / +3.570
     - +1.199 / +1.118
   * - setup / hold under the fill bound (make entry-fill-timing)
     - +0.310 / +0.123
     - +0.150 / +0.123
     - +0.494 / +0.119
     - +0.143 / +0.119
   * - clk skew bound under the fill
     - 0.222
     - 0.221
     - 0.289
     - 0.289

frame_done is now each layout's worst setup path in the layout's own timing: it runs from the synchronizer's
second stage through the reset tree to the multiplexer (0.61 ns in it on B) and on through the old port
buffers to the port's output budget. In the sign-off's timing A's worst path stays 1.4's, from frame_start to
the state unit's clock gate (+0.408 ns), and B's is now frame_done (+0.514 ns). The fill bound's setup on B
falls from +0.494 to +0.143 ns; the bound reports no path, and its paths were not traced.

Sign-off of E3
--------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed          (A and B, against 1.4's layout)
   PASS  equiv        6 of 6 items passed          (A and B, against the patched copy's netlist)
   PASS  bench        15 of 15 items passed        (A and B, the testbench's check after edge a + 1 included)
   PASS  routing      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PARTIAL illiniza_a_entry (not signed off): 22 passed; not run: coverage, mutants, gatesim, size, power, ir, drc, lvs, rebuilt, levels, faults, record
   SIGNOFF PARTIAL illiniza_b_entry (not signed off): 22 passed; not run: the same

The crosstalk bound misses as 1.4 did, on the same victims: A's setup -1.741 ns (1.4: -1.733), B's setup
-1.327 ns and hold -0.025 ns at u_lane3.u_weights_layer0.u_macro/A_DIN[14]; each stands on a row of
signoff/pending under the 1.5 configurations' names. The scratch layout's router report lists about 41,000
items, every one on the held wiring (off-grid points and spacing of the special wires, as in E2) and none on
a net of the ECO; the sign-off's routing check on the spliced layout is the judge.

What was not done
-----------------

The whole sign-off, with DRC, LVS and the faults, is release run R9's. The reset-entry testbench
(``make entry-reset-bench``) checks port levels and transfers at reset entry but not that the transfers
taken at edges a and a + 1 are lost, and none of its cases has results in flight when rst_n falls.
