R5: release 1.3 from a fresh clone of c723977
==============================================

Release 1.3 is commit c723977. The clone was made into an empty folder, with the project's build folder empty
and the locked limits beside it, and every step below ran in it: ``make signoff`` (release 1.2's layouts, the
checksum stage, the ECO and both ECO configurations' sign-off with the own checks), ``signoff run --release``
on both ECO configurations, the power windows, the density configurations and the fill-timing bound of 1.2 on
the ECO layouts, and the hand-off views of 1.3 with their reading.

Layouts and ECO
---------------

``make -j2 SIGNOFF_JOBS=5 signoff`` laid out both revisions of 1.2 at the pinned four threads, and the
checksum stage found both final DEF files equal to release run R4's::

   build/flow_a/final.def: OK
   build/flow_b/final.def: OK

The ECO then ran on copies of both databases, 12.7 minutes after the clone for both layouts and both ECOs::

   eco_gate: inverter pair of cluster 12 at (525.4, 300.5), 55.6 um from hold13131/A                    (A)
   eco_gate: multiplexer of cluster 29 at (533.8, 682.3), 136.7 um from the gate, about 713 um of new wire
   eco-splice: branch net u_state_unit.memory_enable: dropped its via at (557760, 278040), which repeats the old route's
   eco_final: trimmed 15 fill shapes near the new routes, 15 of them kept in part, on Metal2 Metal3
   eco_final: u_state_unit.u_clock_gate.u_cell/GATE setup slack 1.085 ns before and 0.484 ns after, hold slack 0.636 ns before and 0.797 ns after
   eco_gate: inverter pair of cluster 12 at (516.2, 296.7), 74.0 um from memory_diode_1379/A           (B)
   eco_gate: multiplexer of cluster 23 at (752.2, 481.9), 157.1 um from the gate, about 808 um of new wire
   eco-splice: branch net u_state_unit.memory_enable: joined its via point (563525, 270900) to the old via at (563915, 270900) on Metal2
   eco_final: trimmed 13 fill shapes near the new routes, 13 of them kept in part, on Metal2 Metal3

The ECO DEF files are byte-identical to those of the working tree in which the ECO was last changed.

make signoff and the release runs
---------------------------------

The first ``make signoff`` and B's release run were killed by the kernel's out-of-memory killer about 2,970 s
and 1,760 s in, because two more sign-off runs of the working tree ran on the machine beside them, which has
47 GB and had no swap. A's release run survived. Both killed runs were run again in the same clone, with the
layouts and the ECO already built, after those extra runs were stopped and swap added:

.. code-block:: text

   make -j2 SIGNOFF_JOBS=4 signoff, second attempt, 4,269 s
   PASS  frozen       13 of 13 items passed, 556 s                      (A, against A's 1.2 layout)
   PASS  lvs          12 of 12 items passed, 1895 s                     (A)
   PASS  mutants      2 of 2 items passed, 3908 s                       (A)
   PASS  drc          3 of 3 items passed, 4002 s                       (A, the kit's extra rules included)
   PASS  goals        7 of 7 items passed, 0 s                          (A: no cell added, removed, resized or moved)
   PASS  faults       1 of 1 items passed, 8 s                          (A: the fix removed is caught)
   PASS  record       16 of 16 items passed, 0 s                        (A and B, against run E2's record)
   SIGNOFF PASS illiniza_a_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS illiniza_b_eco: 32 passed; not applicable: rebuilt, levels
   PASS gds-layers: only masks of Metal1,Via1,Metal2,Via2,Metal3 differ   (A)
   /bin/sh: 1: Bad substitution                                          (the recipe, before B's comparison)
   PASS eco-frozen-stray: the frozen layers reject one stray fill shape on Metal4
   PASS enable-hold: every memory access in the workload resets runs follows a load of its port registers
   PASS enable-hold-release: the check fails on release 1.2's unit-state memory
   PASS equiv revisions: B equal to A
   signoff: illiniza_a_eco exit 0, illiniza_b_eco exit 0, own checks exit 2

   signoff run --release
   SIGNOFF PASS illiniza_a_eco: 32 passed; not applicable: rebuilt, levels     (4,146 s)
   SIGNOFF PASS illiniza_b_eco: 32 passed; not applicable: rebuilt, levels     (3,928 s, second attempt)

Every own check passed but the mask comparison, whose recipe took the exit status with bash's PIPESTATUS,
which make's shell lacks, so B's comparison never ran. The recipe was fixed in commit 8b1fc05 and, with that
eco.mk copied into the clone, ``make eco-checks`` ran again on R5's layouts:

.. code-block:: text

   PASS gds-layers: only masks of Metal1,Via1,Metal2,Via2,Metal3 differ      (A)
   PASS gds-layers: only masks of Metal1,Via1,Metal2,Via2,Metal3 differ      (B)
   PASS eco-frozen-stray: the frozen layers reject one stray fill shape on Metal4
   check_chains: PASS: eight chains, each in one clock domain, linked from scan_in to scan_out   (A and B)
   PASS scan-sim: all 8 chains shift                                         (A and B)
   PASS enable-hold-release: the check fails on release 1.2's unit-state memory
   PASS memory-power: illiniza_b_eco: the 10 memories count 13.870 mW, their accesses 13.868 mW, each kind within 1%
   PASS clock-report b: every clock within its skew limit at every corner
   PASS compare-pins: south and notch pins equal in A and B, ring pins in order on both west edges
   PASS equiv revisions: B equal to A
   PASS eco-checks: every own check of the ECO layouts passed                (315 s)

The power sources, the reset check on the patched copy, the supply currents (9.8% and 9.6% at the workload
power) and the absence of TopMetal2 passed in the same run.

The rebuilt 1.2 base passed its own checks (floorplan of both revisions at 50.13% and 55.10%, chains, no
TopMetal2).

Change list
-----------

.. list-table::
   :header-rows: 1

   * -
     - Revision A
     - Revision B
   * - Spares used
     - spare_12_inv_0, spare_12_inv_1, spare_29_mux2_0
     - spare_12_inv_0, spare_12_inv_1, spare_23_mux2_0
   * - Nets routed again whole
     - _01065_, spare_12_tielo_net_0, spare_29_tielo_net_1
     - _01065_, spare_12_tielo_net_0, spare_23_tielo_net_1
   * - New nets
     - eco_memory_enable_inverted, eco_memory_enable_buffered, eco_state_gate_enable
     - the same
   * - Branch added
     - u_state_unit.memory_enable, tapped at hold13131/A
     - u_state_unit.memory_enable, tapped at memory_diode_1379/A
   * - Frozen check: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 8
     - 0, 0, 0, 0; 8
   * - Masks that differ from 1.2
     - Via1, Metal2, Via2, Metal3
     - Via1, Metal2, Via2, Metal3

The per-layer comparison of the GDS files (``make eco-masks``) reads the merged geometry of each layer:

.. code-block:: text

   gds-layers: Metal1 (8/0): shapes changed, merged geometry equal                     (A)
   gds-layers: Metal2 (10/0) differs: 35 polygons, 101.507 um2
   gds-layers: Metal2 (10/22) differs: 12 polygons, 29.536 um2
   gds-layers: Via1 (19/0) differs: 7 polygons, 0.184 um2
   gds-layers: Via2 (29/0) differs: 48 polygons, 1.664 um2
   gds-layers: Metal3 (30/0) differs: 21 polygons, 61.117 um2
   gds-layers: Metal3 (30/22) differs: 3 polygons, 5.381 um2
   gds-layers: masks that differ: Metal2, Metal3, Via1, Via2

Metal1's merged geometry is unchanged because every new Via1 pad lies inside a pin, but the frozen check
counts those pads, so it holds the layers from Via3 up.

The picture shows A's ECO: the added Metal2 (green) and Metal3 (red), and the removed metal and fill (orange),
over the cells around them. The gate is at the top right, the multiplexer at the top left, and the inverter
pair beside the tap at the bottom.

.. image:: eco_a_neighbourhood.png
   :width: 360

Figures of 1.2 and 1.3
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, A (R4)
     - 1.3, A (R5)
     - 1.2, B (R4)
     - 1.3, B (R5)
   * - setup / hold slack, sign-off
     - +0.444 / +0.137 ns
     - +0.398 / +0.137 ns
     - +0.612 / +0.135 ns
     - +0.583 / +0.135 ns
   * - state unit gate enable, setup / hold
     - +1.034 / +0.622 ns
     - +0.398 / +0.825 ns
     - +1.257 / +0.658 ns
     - +0.583 / +0.847 ns
   * - scan shift setup
     - +10.557 ns
     - +10.557 ns
     - +10.794 ns
     - +10.794 ns
   * - clk skew, project clock report
     - 0.237 ns
     - 0.237 ns
     - 0.282 ns
     - 0.282 ns
   * - setup, hold and skew with the fill bound
     - +0.315, +0.107, 0.242 ns
     - +0.290, +0.107, 0.242 ns
     - +0.450, +0.097, 0.315 ns
     - +0.444, +0.097, 0.315 ns
   * - IR drop, workload / frames
     - 0.033 / 0.087%
     - 0.033 / 0.087%
     - 0.041 / 0.060%
     - 0.041 / 0.060%
   * - supply currents at the frame power
     - 15.8%
     - 15.8%
     - 17.1%
     - 17.1%
   * - cells placed
     - 39,051
     - 39,051
     - 38,844
     - 38,844
   * - wire length / vias
     - 2,874,957 um / 304,654
     - 2,875,686 um / 304,686
     - 2,898,674 um / 308,782
     - 2,899,495 um / 308,806

The new worst setup path on both revisions is the gate enable's path from frame_start through the ECO's
multiplexer. B's skew bound under the fill stays 15 ps over the project's limit, as in 1.2 (signoff/pending).

Power
-----

``make eco-power-windows`` (2,173 s) ran the idle, frame and workload windows of both revisions on the ECO
layouts, with the memories held to the patched copy's access table:

.. code-block:: text

   PASS memory-power: illiniza_a_eco_workload: the 10 memories count 13.870 mW, their accesses 13.868 mW, each kind within 1%
   PASS supply-currents: the worst segment carries 15.8% of its limit
   PASS supply-currents: the worst segment carries 17.1% of its limit
   PASS power-windows: idle, frame and workload power of A and B, with their memory power, IR drop and supply currents

.. list-table::
   :header-rows: 1

   * - Window
     - 1.2, A
     - 1.3, A
     - 1.2, B
     - 1.3, B
   * - idle
     - 1.324 mW
     - 1.324 mW
     - 1.245 mW
     - 1.245 mW
   * - four frames
     - 68.623 mW
     - 68.627 mW
     - 68.081 mW
     - 68.086 mW
   * - whole workload run
     - 29.029 mW
     - 29.029 mW
     - 28.775 mW
     - 28.775 mW

The unit-state memory's accesses fall from 2,564 to 2,560 over the workload run and from 9,552 to 8,183 over
the resets run, and its writes with the port clock stopped from 4 and 1,369 to none (``make enable-hold`` on
1.2, ``make enable-hold-eco`` on 1.3). The workload goal stays open in signoff/pending.

What failed or was not checked
------------------------------

- The first ``make signoff`` and B's first release run were killed for memory, and ``make signoff`` then
  ended with exit 2 on the mask comparison's recipe; see above. The release commit's ``make signoff`` has
  therefore not passed as one command, and the fix of the recipe is a later commit.
- ``make eco-density`` (2,717 s): the density rules pass or fail only on the pending rows of 1.2.
- ``make eco-fill-timing`` (537 s) passes A and exits with B's skew bound of 0.315 ns, the pending row.
- ``make eco-handoff`` (139 s) and ``make eco-read-views`` (34 s) passed.
- The stricter antenna deck of the closing notes was not run on 1.3's GDS, and crosstalk was not analysed.

R6: release 1.3's make signoff in one command
=============================================

R5's ``make signoff`` never passed as one command (design review, finding 36). Run R6 ran it again, as the
README gives it, from a fresh clone of commit 246432b, which holds the mask comparison's fixed recipe
(8b1fc05) and no change to the RTL, the layouts, the scripts of the layout or the configurations since R5.
The build folder was empty and the locked limits lay beside the clone. Two whole sign-off runs of the 1.4
development layouts ran beside it, and for about 15 minutes two runs of the frozen check alone.

.. code-block:: text

   make signoff                                                            (6,231 s, exit 0)
   build/flow_a/final.def: OK                                              (R4's checksums)
   build/flow_b/final.def: OK
   SIGNOFF PASS illiniza_a_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS illiniza_b_eco: 32 passed; not applicable: rebuilt, levels
   PASS gds-layers: only masks of Metal1,Via1,Metal2,Via2,Metal3 differ   (A)
   PASS gds-layers: only masks of Metal1,Via1,Metal2,Via2,Metal3 differ   (B)
   PASS eco-frozen-stray: the frozen layers reject one stray fill shape on Metal4
   PASS enable-hold-release: the check fails on release 1.2's unit-state memory
   PASS clock-report b: every clock within its skew limit at every corner
   PASS equiv revisions: B equal to A
   PASS eco-checks: every own check of the ECO layouts passed
   signoff: illiniza_a_eco exit 0, illiniza_b_eco exit 0, own checks exit 0

DRC with the kit's extra rules, LVS, the frozen check against 1.2, the goals, the fault and the record
passed on both revisions, as did the rebuilt base's own checks (floorplan at 50.13 % and 55.10 %, chains,
no TopMetal2). The machine's memory in use peaked at 47.1 GB, with 8.2 GB more in swap, and the largest
single process held 8.7 GB.

The ECO layouts are R5's, byte for byte:

.. list-table::
   :header-rows: 1

   * - DEF file
     - SHA-256, R5 and R6
   * - ``build/flow_a/final.def``
     - 03a9aee9c33658d1...
   * - ``build/flow_b/final.def``
     - f1d7c9a55449dfaf...
   * - ``build/eco_a/final.def``
     - c8ebfe70d86c3a70...
   * - ``build/eco_b/final.def``
     - 96fda1be294354f2...

So R5's release runs, power windows, density and hand-off views stand for the layouts that R6 signed off,
and release 1.3 is commit 246432b, with R6 as its ``make signoff`` run.

The first attempt of R6, from a fresh clone of the same commit, ended after 639 s in B's routing check of the
1.2 rebuild, when a command that stopped stray layout processes of the working tree matched the clone's
routing check too and ended it (exit 2). Nothing in the clone was at fault, and it was run again from a new
fresh clone.
