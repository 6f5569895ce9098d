S7: closure against the final limits, the clock tree on extracted wires
========================================================================

The locked limits of both levels now hold the outline of the RTL freeze as a goal on die_area_um2. A
partial sign-off run (lock, design, bench, size, placement, goals) on the layouts of run S6 passed both
goals, at 4,510,101 um2 for A and 4,178,701 um2 for B, so the outline needed no change.

Clock skew on extracted wires
-----------------------------

The project's clock report used to time the final tree on wires estimated from placement, where A passed
the 0.300 ns clk limit by 4 ps. It now extracts the routed database with the kit's rules at every corner,
scaled to 1.12 times the nominal capacitance at the slow corner and 0.88 at the fast one, as the sign-off
does, and says so in its table. On the layouts of S6, A failed::

   Parasitics: ... slow: extracted from the routed wires with rcx_patterns.rules, capacitance times 1.12 ...
   clk       slow          5600   1.995   2.113   2.376   0.381   0.300  OVER

The latest registers (2.376 ns) were u_lane0's capture and memory data registers near the east edge, on
leaves such as clkbuf_leaf_563_clk, and the earliest (1.995 ns) the vector file's shadow group 63 behind
its clock gate. Tracing the late branch showed six sg13g2_buf_1 between levels 4 and 10 within 30 um of
each other, each adding 0.11 to 0.25 ns, where the tree builder had balanced a dense region by level count.
A weak buffer's delay follows its load, so the estimate's error on these short wires became skew.

The tree is now built from sg13g2_buf_2 to sg13g2_buf_16 only (``cts_buffers`` in flow/settings.tcl). A
trial that also tightened the builder's skew bound to 0.15 ns read 0.258 ns (nominal) against 0.237 ns
with the bound kept at 0.25 ns, so the bound was kept. Reading the hand-off views also showed six clock
leaves in each revision that drove nothing: each memory's old leaf, once the memory had moved to its
lead buffer. flow/cts.tcl now removes them.

.. list-table::
   :header-rows: 1

   * - clk skew, project clock report, slow corner (ns)
     - A
     - B
   * - S6 layouts, wires estimated from placement
     - 0.296
     - 0.225
   * - S6 layouts, extracted, nominal capacitance
     - 0.367
     - 0.238
   * - S6 layouts, extracted, 1.12 times capacitance
     - 0.381
     - not run
   * - S7 layouts, extracted, 1.12 times capacitance
     - 0.232
     - 0.274

The clock report fails on a routed copy of A with one leaf swapped for sg13g2_dlygate4sd3_1 (0.676 ns),
and on an unrouted database, whose nets it refuses to time.

Layout
------

Both revisions went to GDS in one pass from the committed scripts at d4fa8b0. The flow's final report::

   flow: final has 37849 standard cells of 667481 um2 and 107077 fill cells, utilization 54.9% ...   (A)
   flow: final setup 0.823 ns at the slow corner, tns max 0.000, hold 0.142 ns at the fast corner    (A)
   flow: final has 37960 standard cells of 671894 um2 and 84045 fill cells, utilization 60.5% ...    (B)
   flow: final setup 0.794 ns at the slow corner, tns max 0.000, hold 0.133 ns at the fast corner    (B)

OpenROAD's routing check left one Metal4 spacing marker in A, on net _13706_ at (256.12, 495.81), which
the access stage routed again without clearing it. The sign-off DRC, run by the partial runs below with
the kit's extra rules, passed A, so the marker is a fault of OpenROAD's checker alone or lies within the
kit's rules.

Sign-off
--------

Both revisions ran the checks that the layout decides, side by side at 6 cores each with ``--record``
(lock, design, bench, size, placement, routing, antenna, drc, power, ir, parasitics, slack, corners,
clocks, electrical, exceptions, constrained, sdc, goals, and frozen on B), in about 70 minutes, most of it
in the DRC with the kit's extra rules::

   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  drc          3 of 3 items passed, 2590 s
   SIGNOFF PARTIAL illiniza_a (not signed off): 19 passed; not applicable: record; not run: coverage, mutants, ...
   SIGNOFF PARTIAL illiniza_b (not signed off): 20 passed; not applicable: record; not run: coverage, mutants, ...

The whole runs on these layouts are run R1 (``release_1_0.rst``), from a fresh clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 A
     - S7 A
     - S4 B
     - S7 B
   * - setup slack, func, slow corner (ns)
     - +0.632
     - +0.809
     - +1.053
     - +0.563
   * - hold slack, worst of every mode and corner (ns)
     - +0.121
     - +0.110
     - +0.117
     - +0.127
   * - setup slack, shift, slow corner (ns)
     - +11.08
     - +11.09
     - +10.34
     - +10.89
   * - clock latency, mean (ns)
     - 2.002
     - 1.775
     - 1.997
     - 1.873
   * - clock skew, sign-off command (ns)
     - 0.348
     - 0.264
     - 0.267
     - 0.267
   * - port skew (ns)
     - 0.224
     - 0.114
     - 0.127
     - 0.147
   * - static IR drop, worst rail (%)
     - 0.049
     - 0.052
     - 0.080
     - 0.058
   * - power on the workload run (mW)
     - 30.1
     - 29.5
     - 30.0
     - 30.0
   * - standard-cell area (um2)
     - 670,813
     - 667,481
     - 671,206
     - 671,894

B's setup slack fell from +1.053 to +0.563 ns. Its worst path now runs inside the result output, from
u_result_output.words_loaded[1] to the register of result_data[3]. The cause was not traced further, and
the path meets the target with 6.6 % of the period to spare.

The exceptions cover the same 1,282 endpoints as in S4, and doc/floorplan.rst (section "Constraints")
lists them by command and mode from this run's timing audit.

Not checked by these runs: coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid and
LVS, which the whole runs of R1 ran. Density is not checked by the sign-off command.
