F1: metal fill and density of release 1.2
=========================================

Release 1.2 fills the block in a stage of its own, ``flow/fill.tcl`` (6_6_fill, between the pin access repair
and ``flow/final.tcl``), with the kit's fill rules and the layout tool's density fill, one area for each arm
of the L. The GDS stream moves the fill into the top cell and adds Activ fill. The run first filled copies of
release 1.1's routed databases, then measured and judged the layouts of release 1.2, which carry the spare
cells, as built by ``make final final-b`` into build/dev_a and build/dev_b at 19:51 on the day of the run.

Trial on release 1.1
--------------------

Release 1.1's ``6_5_access.odb`` of each revision was copied into build/fill_trial_a and build/fill_trial_b,
and the fill stage, ``flow/final.tcl`` and the GDS stream ran there as ``flow.mk`` runs them, with
``THREADS=4`` and make's ``-o`` on the copied database. The stage takes a few seconds. Its report for A::

   fill: filling the south arm, (3.84, 3.78) to (2119.20, 1164.24) um
   fill: filling the west arm, (3.84, 1164.24) to (1270.08, 2120.58) um
   fill: 34 pins on the notch edges, fill kept 10.0 um from them
   fill: removed 35033 TopMetal2 shapes and 126 shapes beside the feature pins
   fill: Metal1      15593 shapes,    155930 um2
   fill: Metal2      47376 shapes,    473760 um2
   fill: Metal3      53977 shapes,    539770 um2
   fill: Metal4      51382 shapes,    513820 um2
   fill: Metal5      84988 shapes,    849880 um2
   fill: TopMetal1   22651 shapes,   1132550 um2
   fill: TopMetal2       0 shapes,         0 um2

B got 15,649, 33,354, 39,305, 38,707, 72,184 and 20,551 shapes and lost 31,865 on TopMetal2. A second call of
the density fill over the first arm's edge kept the fill's spacing to the first arm's fill, and no fill
landed inside a memory on Metal1 to Metal4.

The first GDS held its fill outside the top cell: KLayout's DEF reader puts the FILLS section into a cell of
its own, ``illiniza_DEF_FILL``, a cell that the database does not have. ``flow/stream_gds.py`` now flattens
that cell into the top cell, on the kit's filler datatype 22. The trial without Activ fill gave A's Activ
25.2 % of the bounding box. The first Activ fill, with KLayout's ``fill_region``, placed only 1,066 squares
in 7 minutes. Laying whole squares of the kit's pattern on a grid from the core's corner and keeping those
inside the free area gave 7,780 squares in half a minute.

``scripts/fill_density.py`` measured each trial GDS over each arm and the bounding box. On trial A without
Activ fill its figures equalled the kit's density deck, run alone, to 0.1 %.

.. list-table::
   :header-rows: 1

   * - Layer
     - A south
     - A west
     - A box
     - B south
     - B west
     - B box
   * - Activ
     - 33.5 %
     - 32.5 %
     - 27.2 %
     - 33.7 %
     - 33.3 %
     - 27.1 %
   * - GatPoly
     - 22.9 %
     - 22.1 %
     - 18.5 %
     - 22.0 %
     - 19.7 %
     - 17.2 %
   * - Metal1
     - 29.5 %
     - 30.9 %
     - 24.6 %
     - 30.6 %
     - 34.4 %
     - 25.6 %
   * - Metal2
     - 28.4 %
     - 33.9 %
     - 24.7 %
     - 27.9 %
     - 31.8 %
     - 23.5 %
   * - Metal3
     - 32.8 %
     - 37.7 %
     - 28.2 %
     - 32.4 %
     - 35.5 %
     - 26.9 %
   * - Metal4
     - 33.6 %
     - 40.2 %
     - 29.3 %
     - 33.4 %
     - 40.2 %
     - 28.7 %
   * - Metal5
     - 37.0 %
     - 41.6 %
     - 31.6 %
     - 36.6 %
     - 40.0 %
     - 30.4 %
   * - TopMetal1
     - 40.7 %
     - 40.4 %
     - 33.3 %
     - 40.6 %
     - 40.3 %
     - 32.7 %
   * - TopMetal2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

A second density fill over each arm with its pattern moved up by 3.1 um added 54,000 um2 of Metal2 and
73,000 um2 of Metal4 in A, and no shape within 1.2 um of another. It would have changed no rule's verdict
below, so the stage keeps one pass.

Density on release 1.2
----------------------

The same measurement on the 1.2 layouts, against release 1.1's GDS without fill (bounding box; the figure
over the L in brackets):

.. list-table::
   :header-rows: 1

   * - Layer
     - A, 1.1 without fill
     - A, 1.2 with fill
     - B, 1.1 without fill
     - B, 1.2 with fill
   * - Activ
     - 25.2 % (30.7 %)
     - 27.2 % (33.2 %)
     - 25.0 % (31.0 %)
     - 27.1 % (33.6 %)
   * - GatPoly
     - 18.5 %
     - 18.5 %
     - 17.2 %
     - 17.1 %
   * - Metal1
     - 21.1 % (25.8 %)
     - 24.6 % (30.0 %)
     - 21.9 % (27.2 %)
     - 25.7 % (31.9 %)
   * - Metal2
     - 14.2 % (17.3 %)
     - 24.7 % (30.1 %)
     - 15.5 % (19.2 %)
     - 23.5 % (29.1 %)
   * - Metal3
     - 16.3 % (19.8 %)
     - 28.1 % (34.2 %)
     - 17.5 % (21.7 %)
     - 26.7 % (33.1 %)
   * - Metal4
     - 17.9 % (21.9 %)
     - 29.3 % (35.8 %)
     - 19.4 % (24.1 %)
     - 28.7 % (35.7 %)
   * - Metal5
     - 12.7 % (15.6 %)
     - 31.4 % (38.3 %)
     - 13.1 % (16.3 %)
     - 30.3 % (37.6 %)
   * - TopMetal1
     - 8.2 % (9.9 %)
     - 33.3 % (40.6 %)
     - 8.1 % (10.0 %)
     - 32.7 % (40.5 %)

``make density FLOW_A=build/dev_a FLOW_B=build/dev_b`` ran the sign-off's DRC of both revisions with the
kit's density rules added to its main and extra rules, 862 KLayout rules in all. The GDS held every shape and
cell of the database, and no main or extra rule found anything, Activ fill included. Only the 13 density
rules below failed, each on its row in ``signoff/pending``, so both runs stand open (3,847 s for A, 3,579 s
for B at ``-j 3``)::

   OPEN  drc          3 of 16 items passed, 3847 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1061.52, 1062.18) in illiniza [open: ...]
   SIGNOFF PARTIAL illiniza_a_density (not signed off): 0 passed; open: drc; not run: ...
   SIGNOFF PARTIAL illiniza_b_density (not signed off): 0 passed; open: drc; not run: ...
   PASS density: the density rules of A and B pass or fail only on their pending rows

.. list-table::
   :header-rows: 1

   * - Rule
     - A
     - B
     - Why it fails
   * - AFil.g, Activ at least 35 %
     - 27.2 %
     - 27.1 %
     - the notch, and no Activ fill over the rows, which are full of cells and fill cells (33 % over the L)
   * - AFil.g2, 800 um windows at least 25 %
     - 8 windows
     - 6 windows
     - the notch only (29.6 % and 32.0 % or more over each window's part in the L)
   * - M1.j, Metal1 at least 35 %
     - 24.6 %
     - 25.7 %
     - the notch, and no Metal1 fill between the rails of the rows (30.0 % and 31.9 % over the L)
   * - M2.j
     - 24.7 %
     - 23.5 %
     - the notch, and too little room between the routed wires of the rows at the inside corner (30.1 % and 29.1 % over the L)
   * - M3.j
     - 28.1 %
     - 26.7 %
     - the same (34.2 % and 33.1 % over the L)
   * - M4.j
     - 29.3 %
     - 28.7 %
     - the notch only (35.8 % and 35.7 % over the L)
   * - M5.j
     - 31.4 %
     - 30.3 %
     - the notch only (38.3 % and 37.6 % over the L)
   * - M1Fil.h
     - 9 windows
     - 7 windows
     - the notch, and one window over the rows west of the inside corner (23.4 %, 24.8 %)
   * - M2Fil.h
     - 13 windows
     - 9 windows
     - the notch, and the windows over the inside corner's logic (17.1 % to 23.8 % and 18.5 % to 23.6 % over the L)
   * - M3Fil.h
     - 10 windows
     - 8 windows
     - the notch, and the window over the inside corner's logic (22.5 %, 23.3 %)
   * - M4Fil.h
     - 11 windows
     - 8 windows
     - the notch, and two windows over the inside corner's logic (20.8 % and 24.6 %, 20.2 % and 22.9 %)
   * - M5Fil.h
     - 8 windows
     - 6 windows
     - the notch only (37.5 % and 32.4 % or more over each window's part in the L)
   * - TM2.c, TopMetal2 at least 25 %
     - 0
     - 0
     - TopMetal2 is the chip's

TM1.c passed (33.3 % and 32.7 %), and so did every maximum-density rule. The same configurations on the
builds of 18:29, before the rows were written, failed on exactly these 13 rules and no other.

The rows reason covers more than Metal1 between the rails. On Metal2 and Metal3 the L itself stays under 35 %,
and so do the windows over the logic at the inside corner on Metal2 to Metal4, because the kit's fill shapes
(2 x 5 um, 1 um from other metal) find little room between the routed wires there. A fill with smaller shapes
or a smaller spacing to signal wires, which the kit's DRC allows (1 um width, 0.42 um spacing), would need
rules of the project's own in place of the kit views' ``fill.json``.

Timing with fill
----------------

The sign-off's extraction does not count the fill. ``signoff run signoff/illiniza_a.toml --only timing -D
layout=build/fill_trial_a`` wrote parasitics in which every one of the 37,253 nets has exactly the capacitance
of release 1.1's sign-off, and the sign-off's own database of that run held all 275,967 fill shapes. The
layout tool's extraction of the same database counts the fill: 472.3 pF over all nets against 459.4 pF
without it, a median of +0.73 % per net and +26.6 % at most. The flow's own final timing of trial A moved
from +0.988 to +0.959 ns of setup.

``make fill-timing`` bounds the fill's effect on the sign-off's figures. The first bound scaled every
capacitance by the worst ratio in the extraction rules, 1.387 (a lone Metal5 wire over the substrate with a
neighbour at the fill's 1.0 um spacing). On trial A that gave a setup bound of -0.867 ns and a clk skew
bound of 0.611 ns, far more than any net gains in an extraction of the real fill, so the target now raises
each net by its own ratio between the layout tool's extractions with and without the fill, which takes the
fill as grounded. The rules' ratios stay in the output as a check. The timing script first read the
constraints ahead of the parasitics, so the port budgets were measured on unextracted wires and B's setup
came out 0.12 ns under the sign-off's figure. With the parasitics read first both revisions' figures
without fill equal the sign-off's.

On the 1.2 layouts (``make fill-timing FLOW_A=build/dev_a FLOW_B=build/dev_b``)::

   fill-timing: 37665 nets, capacitance with fill 478.7 pF against 465.6 pF without; per net median +0.71 %, most +27.0 % (net9712)
   corner  mode      setup   bound    hold   bound   clock    skew  filled   bound
   slow    func      0.444   0.315   0.320   0.249   0.071   0.196   0.188   0.242
   fast    func      2.317   2.270   0.137   0.107   0.030   0.110   0.118   0.133
   PASS fill-timing a: setup, hold and clk skew hold with the fill bound at every corner

   fill-timing: 37457 nets, capacitance with fill 479.5 pF against 466.9 pF without; per net median +0.67 %, most +27.0 % (net7314)
   slow    func      0.613   0.450   0.386   0.277   0.110   0.264   0.277   0.315
   fast    func      2.333   2.273   0.135   0.097   0.037   0.111   0.115   0.134
   fill-timing: clk skew at slow: 0.315 ns over 0.300 ns
   FAIL fill-timing b: 1 figures miss their limit with the fill bound

Setup and hold keep their margins in both revisions. B's bounded clk skew is 15 ps over the project's
0.300 ns limit at the slow corner. The bound takes the earliest register without fill against the latest
with grounded fill on every net. With the fill on every net together B's registers spread over 0.277 ns, and
the project's clock report on the filled databases gives:

.. list-table::
   :header-rows: 1

   * - clk skew, clock report (ns)
     - A without fill
     - A with fill
     - B without fill
     - B with fill
   * - slow
     - 0.238
     - 0.237
     - 0.269
     - 0.282
   * - typical
     - 0.138
     - 0.127
     - 0.149
     - 0.155
   * - fast
     - 0.077
     - 0.071
     - 0.098
     - 0.102

The layouts without fill are each revision's ``6_5_access.odb``, which differs from ``final.odb`` only by the
fill. On the builds of 18:29, before the spare cells' last change, B's clk registers spread over 0.585 ns at
the slow corner without any fill (clock report 0.577 ns), so the skew of B moves with its build more than
with its fill.

LVS, routing and TopMetal2 on the filled layouts
------------------------------------------------

``signoff run signoff/illiniza_X.toml --only lvs -D layout=build/dev_X`` and ``--only routing`` ran on the same
builds. LVS passed on both (12 of 12 items, 966 s and 918 s), and so did the routing check (6 of 6), whose
trace of wires, pins and fill found no short. ``make check-topmetal2 FLOW_A=build/dev_a FLOW_B=build/dev_b``
passed, and ``make check-topmetal2-cases`` failed the bad case as it must::

   FAIL check-topmetal2: build/topmetal2_cases/bad.gds holds 1 TopMetal2 shape
   check-topmetal2:   datatype 22 in cell fill, first at (60,60;65,70)
   PASS check-topmetal2-cases: the good case passes and the one with TopMetal2 fill fails

``make handoff`` for A, into build/fill_handoff_a, put the fill note above the macro in the abstract::

   # Fill: 273691 shapes of the kit's fill rules on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1,
   # at least 3.78 um inside the block's edge and 3.88 um from the notch. TopMetal2 holds none.
   # The chip must fill TopMetal2 over the block, and fill the notch and the margin along the block's edge.

Not done or not checked
-----------------------

* B's bounded clk skew (0.315 ns) is over the 0.300 ns limit, so ``make fill-timing`` fails on B.
* Crosstalk through the fill, which floats and couples neighbouring wires, was not analysed, and neither was
  the chip's TopMetal2 fill over the block.
* The whole sign-off (``make signoff``) was not run here, nor ``make read-views`` on the abstract with the
  note, and B's hand-off views were not built.
* The dev layouts were built three times during the run. Every figure of the 1.2 layouts above comes from
  the builds that ended at 19:51, checked unchanged before and after the runs; the figures of the earlier
  builds are only those named so.
