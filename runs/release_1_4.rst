R7 and R8: release 1.4 from fresh clones
========================================

Release 1.4 is commit 645190f, signed off in run R8. Each run cloned one commit into an empty folder, with the
project's build folder empty and the locked limits beside it, and ran every step below in that clone:
``make signoff`` (release 1.2's layouts held to R4's checksums, 1.3's ECO held to R5's, the new fill, both 1.4
configurations' whole sign-off runs and the own checks), ``signoff run --release`` on both 1.4
configurations (started once make signoff's sign-off runs had begun, so that four whole runs shared the
machine), the hand-off views with their reading, the power windows and the pictures. The commands were:

.. code-block:: sh

   make signoff
   signoff run signoff/illiniza_a_refill.toml --release -j 4 --out build/release/illiniza_a_refill
   signoff run signoff/illiniza_b_refill.toml --release -j 4 --out build/release/illiniza_b_refill
   make refill-handoff
   make refill-read-views
   make refill-power-windows
   make refill-pictures

Run R7, from commit dd2fded, passed everything but one own check: the mask comparison found no 1.3 GDS,
because make signoff builds none and the comparison did not name it as a prerequisite, so ``make signoff``
ended with exit 2. Commit 645190f adds the prerequisite and changes nothing else, and R8 ran from a fresh
clone of it. Both runs drew byte-identical layouts (below), so R7's other results stand beside R8's.
An attempt before R7, from commit af3782b, was cut off with no result when the machine was shut down; R7
started again from a fresh clone of dd2fded, which adds only the pictures' make rules to af3782b.

R8: make signoff and the release runs
-------------------------------------

R8 cloned commit 645190f at 12:40 UTC, while R7's power windows still ran in the other clone. Its layouts,
ECO and fill were built in 29 minutes and both release runs began then; the power windows and the hand-off
views ran beside make signoff's own checks, once the release runs had ended.

.. code-block:: text

   make signoff                                                               (10,589 s, exit 0)
   build/flow_a/final.def: OK            build/eco_a/final.def: OK            (R4's and R5's checksums)
   build/flow_b/final.def: OK            build/eco_b/final.def: OK
   PASS  frozen       14 of 14 items passed, 982 s                            (A, against A's 1.3 layout)
   PASS  lvs          12 of 12 items passed, 3164 s                           (A)
   PASS  drc          3 of 3 items passed, 5639 s                             (A, the kit's extra rules included)
   PASS  goals        8 of 8 items passed, 0 s                                (A: no cell added, removed, resized or moved; one net rerouted)
   PASS  faults       1 of 1 items passed, 15 s                               (A: the fix removed is caught)
   PASS  record       16 of 16 items passed, 0 s                              (A and B)
   SIGNOFF PASS illiniza_a_refill: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS illiniza_b_refill: 32 passed; not applicable: rebuilt, levels
   PASS gds-layers: only masks of Metal1,Metal2,Metal3,Metal4,Metal5 differ   (A and B)
   PASS refill-frozen-stray: the frozen layers reject one stray via on Via4
   PASS refill-goal-moved: one moved signal wire makes two nets rerouted, over the goal of one
   PASS enable-hold-release: the check fails on release 1.2's unit-state memory
   PASS memory-power: illiniza_a_refill: the 10 memories count 13.869 mW, their accesses 13.868 mW, each kind within 1%
   PASS fill-timing a: setup, hold and clk skew hold with the fill bound at every corner
   PASS fill-timing b: setup, hold and clk skew hold with the fill bound at every corner
   PASS clock-report a: every clock within its skew limit at every corner
   PASS clock-report b: every clock within its skew limit at every corner
   PASS compare-pins: south and notch pins equal in A and B, ring pins in order on both west edges
   PASS equiv revisions: B equal to A
   PASS density-l: illiniza_a_refill, build/refill_a/final.gds, every metal within its limits over the L and in every judged window
   PASS density-l: illiniza_b_refill, build/refill_b/final.gds, every metal within its limits over the L and in every judged window
   OPEN crosstalk-bound illiniza_a_refill: 1 figures miss, each with its pending row
   OPEN crosstalk-bound illiniza_b_refill: 7 figures miss, each with its pending row
   PASS crosstalk-bound-cases: the bound fails setup with eco_memory_enable_buffered coupled by 1 pF
   PASS refill-density: the density rules of A's and B's 1.4 GDS pass or fail only on their pending rows
   PASS refill-checks: every own check of the 1.4 layouts passed
   signoff: illiniza_a_refill exit 0, illiniza_b_refill exit 0, own checks exit 0

   signoff run --release
   SIGNOFF PASS illiniza_a_refill: 32 passed; not applicable: rebuilt, levels      (4,022 s)
   SIGNOFF PASS illiniza_b_refill: 32 passed; not applicable: rebuilt, levels      (3,872 s)

The rebuilt base's own checks passed as well (floorplan at 50.13 % and 55.10 %, scan chains, no TopMetal2).
The machine's memory in use peaked at 47.7 GB with 1.5 GB in swap, and the largest process held 8.3 GB.
The driver's own shell was stopped at 14:00 so that the later steps could run beside make signoff; the runs
it had started went on unchanged, and a second script ran the power windows, the views and the pictures.

R7: the failed attempt
----------------------

R7 cloned commit dd2fded at 10:27 UTC. Its layouts, ECO and fill were built in 33 minutes, both release runs
began 18 minutes later, and ``make signoff`` ended after 7,885 s with exit 2:

.. code-block:: text

   build/flow_a/final.def: OK            build/eco_a/final.def: OK         (R4's and R5's checksums)
   build/flow_b/final.def: OK            build/eco_b/final.def: OK
   SIGNOFF PASS illiniza_a_refill: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS illiniza_b_refill: 32 passed; not applicable: rebuilt, levels
   RuntimeError: Unable to open file: .../build/eco_a//final.gds (errno=2) in Layout.read   (make masks-1.4, A and B)
   PASS refill-frozen-stray: the frozen layers reject one stray via on Via4
   PASS refill-goal-moved: one moved signal wire makes two nets rerouted, over the goal of one
   PASS fill-timing a: setup, hold and clk skew hold with the fill bound at every corner
   PASS fill-timing b: setup, hold and clk skew hold with the fill bound at every corner
   PASS clock-report a: every clock within its skew limit at every corner
   PASS clock-report b: every clock within its skew limit at every corner
   PASS density-l: illiniza_a_refill, build/refill_a/final.gds, every metal within its limits over the L and in every judged window
   PASS density-l: illiniza_b_refill, build/refill_b/final.gds, every metal within its limits over the L and in every judged window
   OPEN crosstalk-bound illiniza_a_refill: 1 figures miss, each with its pending row
   OPEN crosstalk-bound illiniza_b_refill: 7 figures miss, each with its pending row
   PASS crosstalk-bound-cases: the bound fails setup with eco_memory_enable_buffered coupled by 1 pF
   PASS refill-density: the density rules of A's and B's 1.4 GDS pass or fail only on their pending rows
   make signoff exit 2 after 7885 s

   signoff run --release
   SIGNOFF PASS illiniza_a_refill: 32 passed; not applicable: rebuilt, levels      (3,029 s)
   SIGNOFF PASS illiniza_b_refill: 32 passed; not applicable: rebuilt, levels      (2,972 s)

Every other own check of the rebuilt base and of the 1.4 layouts passed. After make signoff had ended, the
two 1.3 GDS files were streamed in the clone by their own make rule, and the comparison, run by hand with the
same script and options, passed on both revisions (section "Masks"). The machine's memory in use peaked at
48.2 GB with 3.5 GB in swap while the four whole runs overlapped, and the largest process held 8.4 GB.

Layouts
-------

R7 and R8 rebuilt release 1.2 and 1.3 byte for byte, and drew the same 1.4 layouts:

.. list-table::
   :header-rows: 1

   * - DEF file
     - SHA-256
     - Equal to
   * - ``build/flow_a/final.def``
     - 03a9aee9c33658d1...
     - R4, R5, R6, R7, R8
   * - ``build/flow_b/final.def``
     - f1d7c9a55449dfaf...
     - R4, R5, R6, R7, R8
   * - ``build/eco_a/final.def``
     - c8ebfe70d86c3a70...
     - R5, R6, R7, R8
   * - ``build/eco_b/final.def``
     - 96fda1be294354f2...
     - R5, R6, R7, R8
   * - ``build/refill_a/final.def``
     - 1971c9f013d1dcb3...
     - R7, R8
   * - ``build/refill_b/final.def``
     - af2075456247e212...
     - R7, R8

The fill stage reported, for A (B's lines are those of run F3)::

   refill: removed 251040 fill shapes of release 1.3 on Metal1, Metal2, Metal3, Metal4, Metal5
   refill: 1820 clock nets from clk, ring_clk to 5685 clock pins, through 197 sg13g2_buf_16, 422 sg13g2_buf_2, 640 sg13g2_buf_4, 368 sg13g2_buf_8, 191 sg13g2_slgcp_1
   refill: 183861 keep-away boxes, 2.1 um around the clock wires on their layers and those next to them
   refill: Metal1     136196 shapes,    729194 um2, drawn again
   refill: Metal2      93682 shapes,    984615 um2, drawn again
   refill: Metal3      74120 shapes,    942886 um2, drawn again
   refill: Metal4      79012 shapes,    945702 um2, drawn again
   refill: Metal5      61318 shapes,   1105080 um2, drawn again
   refill: TopMetal1   22651 shapes,   1132550 um2, as in 1.3
   refill: no new fill within 2.1 um of a clock wire or inside a memory's obstruction

Density before and after
------------------------

``scripts/fill_density.py`` over the L and over the bounding box, on R7's 1.3 GDS (streamed in the clone)
and its 1.4 GDS (make density-l), in percent:

.. list-table::
   :header-rows: 1

   * - Layer
     - A 1.3, L / box
     - A 1.4, L / box
     - B 1.3, L / box
     - B 1.4, L / box
   * - Metal1
     - 30.1 / 24.6
     - 45.5 / 37.3
     - 31.9 / 25.7
     - 45.0 / 36.2
   * - Metal2
     - 30.1 / 24.7
     - 44.1 / 36.1
     - 29.1 / 23.5
     - 41.0 / 33.1
   * - Metal3
     - 34.3 / 28.1
     - 45.5 / 37.3
     - 33.2 / 26.7
     - 42.4 / 34.1
   * - Metal4
     - 35.8 / 29.3
     - 47.5 / 38.9
     - 35.7 / 28.7
     - 45.5 / 36.7
   * - Metal5
     - 38.3 / 31.4
     - 45.4 / 37.2
     - 37.6 / 30.3
     - 44.9 / 36.2
   * - TopMetal1 (kept)
     - 40.6 / 33.3
     - 40.6 / 33.3
     - 40.5 / 32.7
     - 40.5 / 32.7
   * - lowest 800 um window over its part in the L
     - 17.1 (Metal1, Metal2)
     - 29.4 (Metal3)
     - 18.5 (Metal2)
     - 28.6 (Metal5)

The window check, from make signoff's log::

   fill-density: 25 windows of 800 um over (0,0;2123.04,2124.36), the deck's own grid
   Windows that fail or come within 2 points of 25 % or 75 % over their part in the L
     none
   Not judged, wholly in the notch: (1323.040,1200.000) - (2123.040,2000.000)
   Not judged, wholly in the notch: (1323.040,1324.360) - (2123.040,2124.360)
   PASS density-l: illiniza_a_refill, build/refill_a/final.gds, every metal within its limits over the L and in every judged window

The kit's density deck on the 1.4 GDS (make refill-density) failed only on pending rows: on A the notch's
windows on Metal1 to Metal5, Activ (AFil.g, AFil.g2) and TopMetal2; on B those and Metal2 and Metal3 over the
bounding box::

   OPEN  drc          3 of 11 items passed, 1900 s                                   (A)
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' [open: Activ is 27.2 % of the bounding box ...]
           fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   OPEN  drc          3 of 13 items passed, 1892 s                                   (B)
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: Metal2 is 33.1 % of B's bounding box ...]
   PASS refill-density: the density rules of A's and B's 1.4 GDS pass or fail only on their pending rows

Masks
-----

The 1.4 GDS of each revision against its 1.3 GDS (``scripts/gds_layers.py``)::

   gds-layers: Metal1 (8/22) differs: 125037 polygons, 642941.674 um2            (A)
   gds-layers: Metal2 (10/22) differs: 57028 polygons, 737589.200 um2
   gds-layers: Metal3 (30/22) differs: 31261 polygons, 696018.060 um2
   gds-layers: Metal4 (50/22) differs: 42044 polygons, 734842.314 um2
   gds-layers: Metal5 (67/22) differs: 38676 polygons, 965303.641 um2
   PASS gds-layers: only masks of Metal1,Metal2,Metal3,Metal4,Metal5 differ
   PASS gds-layers: only masks of Metal1,Metal2,Metal3,Metal4,Metal5 differ        (B)

Only the fill datatype (22) of the five layers differs; every base layer, every via layer, the drawn metal
and TopMetal1 and TopMetal2 are equal.

Frozen check and goals
----------------------

From A's whole sign-off run (B's alike)::

   frozen: netlist, base_layers, ports, pins, pin_order, outline: 0 changes
   frozen: layer/Via1, Via2, Via3, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 1 (at most 1)

The one net rerouted is the frozen check's net named fill, which stands for each layer's fill.
``make refill-frozen-stray`` and ``make refill-goal-moved`` showed both fail on a bad copy::

   FAIL  frozen       13 of 14 items passed, 111 s
           fail layer/Via4: 1 changes: VDD (via4_5_2810_2000_4_6_480_480 new at 958.815 257.59)
   FAIL  goals        4 of 7 items passed, 0 s
           fail nets_rerouted: 2 (at most 1)

Timing of 1.3 and 1.4
---------------------

The sign-off's timing leaves the fill out, so its figures are 1.3's. The bounds add the fill's capacitance
(the fill bound) and, on top, doubled or removed signal coupling (the crosstalk bound):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.3, A
     - 1.4, A
     - 1.3, B
     - 1.4, B
   * - setup, slow corner, func (sign-off)
     - +0.398
     - +0.398
     - +0.583
     - +0.583
   * - hold, fast corner, func (sign-off)
     - +0.137
     - +0.137
     - +0.135
     - +0.135
   * - setup / hold under the fill bound
     - +0.290 / +0.107
     - +0.310 / +0.123
     - +0.444 / +0.097
     - +0.494 / +0.119
   * - clk skew bound under the fill (limit 0.300)
     - 0.242
     - 0.222
     - 0.315
     - 0.289
   * - clk skew, project clock report with the fill, slow corner
     - 0.237
     - 0.239
     - 0.282
     - 0.275
   * - setup / hold under the crosstalk bound
     - not run
     - -1.733 / +0.024
     - not run
     - -1.328 / -0.025
   * - clk skew under the crosstalk bound, slow corner
     - not run
     - 0.233
     - not run
     - 0.282
   * - ECO branch's setup slack under the crosstalk bound
     - not run
     - +5.173
     - not run
     - +5.047

The 1.3 figures are R5's; the 1.4 figures are R7's, on layouts byte-identical to R8's. The crosstalk bound of
A, from make signoff's log::

   corner  mode      setup   bound    hold   bound    skew   bound  common    gate   bound  branch   bound
   slow    func      0.395  -1.733   0.320   0.120   0.187   0.233   0.224   0.395   0.124   5.429   5.173
   fast    func      2.317   2.268   0.137   0.024   0.105   0.118   0.115   2.372   2.287   7.160   7.082

The branch is u_state_unit.memory_enable -> eco_memory_enable_inverted -> eco_memory_enable_buffered ->
eco_state_gate_enable. Its bound holds; A's setup miss runs to u_result_output.result_data[19], whose worst
victim net _01927_ carries 58 fF of coupling to other signal nets, and B's hold miss is at
u_lane3.u_weights_layer0.u_macro/A_DIN[14]. Both stand in signoff/pending.

Power
-----

``make refill-power-windows`` in R7's clone (2,156 s), on the 1.4 layouts, with the memories held to the
patched sources' access table:

.. code-block:: text

   illiniza_a_refill_idle       1.324 mW     IR drop VDD 0.026 %, VSS 0.028 %
   illiniza_b_refill_idle       1.245 mW     IR drop VDD 0.037 %, VSS 0.024 %
   illiniza_a_refill_frame     68.63 mW      IR drop VDD 0.087 %, VSS 0.060 %
   illiniza_b_refill_frame     68.09 mW      IR drop VDD 0.051 %, VSS 0.060 %
   illiniza_a_refill_workload  29.03 mW      (open: over the 20.0 mW target, its pending row)
   illiniza_b_refill_workload  28.78 mW      (open, likewise)
   PASS memory-power: illiniza_a_refill_workload: the 10 memories count 13.869 mW, their accesses 13.868 mW, each kind within 1%
   PASS memory-power: illiniza_b_refill_frame: the 10 memories count 33.925 mW, their accesses 33.923 mW, each kind within 1%
   PASS supply-currents: the worst segment carries 17.1% of its limit
   PASS power-windows: idle, frame and workload power of A and B, with their memory power, IR drop and supply currents

The figures equal 1.3's, as they must: the sign-off's extraction leaves the fill out, and the refill changes
no cell, wire or activity. R8 ran the power windows again in its own clone (2,231 s, beside the own checks
of its make signoff) and gave the same six figures and the same PASS lines.

Hand-off views
--------------

``make refill-handoff`` wrote both revisions' views in R7's clone in 256 s, and ``make refill-read-views``
read every view back in 150 s, once with each SPEF of the pair::

   read-views: illiniza_a: 144870 instances linked of 144870 in the netlist, 144860 standard cells, 10 memories, 0 unlinked, 0 without a timing model
   read-views: illiniza_a: SPEF illiniza_a_with_fill.spef on 37738 signal nets, drivers with a load 0 unannotated and 0 partly annotated, 724 drivers without load
   read-views: illiniza_a slow func: setup +0.483 ns, hold +0.322 ns; ports: input setup +0.559, input hold +0.633, output setup +1.961, output hold +0.697 ns
   read-views: illiniza_a slow func: setup +0.530 ns, hold +0.315 ns; ...           (illiniza_a_without_fill.spef)
   read-views: illiniza_b fast func: setup +2.450 ns, hold +0.142 ns; ...           (illiniza_b_without_fill.spef)
   PASS read-views: every view and constraints file of A and B was read             (with the fill, and without it)

R8 built the views again in its clone (206 s) and read them back (118 s), with every ``read-views`` line
equal to R7's and both readings passing.

Antennas
--------

The stricter antenna deck of the closing notes (the kit's antenna deck with diodes counted only where they
protect a gate) ran outside the sign-off command on R7's 1.4 GDS files, whose DEF files equal R8's. It took
1,354 s on A and 1,345 s on B, checked its 31 rule categories and reported no item on either revision.

Pictures
--------

A part of the logic beside the inside corner, 60 um square, before (1.3) and after (1.4) the refill, on
Metal1 and Metal2 (``make refill-pictures``, which drew them in R7's clone byte-identical to the committed files;
and again in R8's):

.. image:: refill_a_metal1.png
.. image:: refill_a_metal2.png

B's are ``refill_b_metal1.png`` and ``refill_b_metal2.png``.

The fill in the window, from the same runs::

   refill-picture: eco_a Metal1 in the window: wires 32.8 %, fill 0.0 %, 0 fill shapes
   refill-picture: refill_a Metal1 in the window: wires 32.8 %, fill 7.8 %, 93 fill shapes
   refill-picture: eco_a Metal2 in the window: wires 13.1 %, fill 0.3 %, 1 fill shapes
   refill-picture: refill_a Metal2 in the window: wires 13.1 %, fill 7.2 %, 104 fill shapes
   refill-picture: eco_b Metal2 in the window: wires 9.5 %, fill 3.1 %, 12 fill shapes
   refill-picture: refill_b Metal2 in the window: wires 9.5 %, fill 18.7 %, 151 fill shapes

What failed or was not checked
------------------------------

- R7's ``make signoff`` ended with exit 2 (above); R8's is the release's.
- The crosstalk bound misses setup on both revisions and hold on B; each miss has its pending row.
- The density deck fails on the rows that the notch, Activ and TopMetal2 decide.
- The workload power stays over its target, with its pending row.
- No noise or glitch analysis was run, and signal electromigration, scan capture and fault coverage were
  not analysed.
