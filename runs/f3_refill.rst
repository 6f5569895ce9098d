F2 and F3: the metal fill of release 1.4
========================================

Release 1.3 keeps 1.2's fill, which keeps 1.0 um from other metal with 2 x 5 um shapes. Over the L, Metal1
to Metal3 stay under the kit's 35 %, and B's clk skew bound under the fill is 0.315 ns (run F1). Runs F2 and
F3 decided which layers to draw again and how, on copies of release 1.3's layouts (the ECO DEF files of run
R5, checksums c8ebfe70 for A and 96fda1be for B).

F2: where B's skew goes
-----------------------

The fill bound (``scripts/fill_bound.py``) ran on a copy of B's 1.3 database with the Metal1 to Metal4 fill
removed and Metal5 and TopMetal1 kept, on R5's sign-off parasitics:

.. code-block:: text

   corner  mode      setup   bound    hold   bound   clock    skew  filled   bound
   slow    func      0.579   0.494   0.386   0.316   0.071   0.264   0.265   0.295     (F2, Metal5 and TopMetal1 fill only)
   slow    func      0.579   0.444   0.386   0.277   0.110   0.264   0.277   0.315     (R5, all of 1.2's fill)

Of the 51 ps that 1.2's fill adds to B's bound, 31 ps stay with Metal5 and TopMetal1 alone, so most of it is
fill over the Metal4 clock wires. Metal5 is therefore drawn again, and the clock keep-away reaches the layers
above and below each clock wire. TopMetal1 passes every density rule over the L and is kept.

F3: the refill
--------------

``flow/refill.tcl`` on copies of both 1.3 databases, in three trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rules
     - Outcome
   * - 1
     - Metal1 to Metal5, shapes of 5 to 2 um, 0.6 um between fill, 0.42 um to metal, 2.1 um to the clock
     - Metal1 to Metal4 at 38.5 to 50 % over the arms of the L; Metal5 at 54 to 63 %, over the kit's 60 % in
       A's west arm; B's bound 0.288 ns
   * - 2
     - the same, Metal5's fill 1.8 um apart
     - Metal5 at 43.5 to 49 %; B's Metal2 still 38.5 % over the L and 31.1 % over the box
   * - 3 (kept)
     - the same, with 1 x 2, 2 x 1 and 1 x 1 um shapes after the 2 um squares on Metal1 to Metal4
     - every metal layer 41 % or more over the L; B's bound 0.289 ns

A trial on a 100 um square of B's dense logic showed why the small shapes matter: Metal2 fill covered 10.6 %
of it with shapes down to 2 um and 17.9 % with the 1 um shapes added. The layout tool's fill command pairs
the i-th width with the i-th height and tries the pairs in order. It does not see block obstructions, so
the clock keep-away is drawn as temporary special wiring, which it does keep its spacing to.

The stage reports, for B::

   refill: removed 197321 fill shapes of release 1.3 on Metal1, Metal2, Metal3, Metal4, Metal5
   refill: 1771 clock nets from clk, ring_clk to 5685 clock pins, through 189 sg13g2_buf_16, 450 sg13g2_buf_2, 550 sg13g2_buf_4, 389 sg13g2_buf_8, 191 sg13g2_slgcp_1
   refill: 171631 keep-away boxes, 2.1 um around the clock wires on their layers and those next to them
   refill: 34 pins on the notch edges, fill kept 10.0 um from them
   refill: Metal1     103292 shapes,    598847 um2, drawn again
   refill: Metal5      54851 shapes,    968171 um2, drawn again
   refill: TopMetal1   20551 shapes,   1027550 um2, as in 1.3
   refill: no new fill within 2.1 um of a clock wire or inside a memory's obstruction

Density
~~~~~~~

``make density-l`` on the trial 3 GDS files, each 800 um window of the deck's own grid over its part in the
L, passed on both revisions: A's lowest window holds 29.4 % (Metal3, lower-left corner at 400, 400 um) and
B's 28.6 % (Metal5, at 956, 1200 um). The kit's density deck, run by hand on the same files, fails only the
windows that reach into the notch, Activ, TopMetal2 and, on B, Metal2 and Metal3 over the bounding box
(33.1 % and 34.1 %); the density script agrees with its 33 (A) and 31 (B) figures to 0.005 points. These are
the rows of ``illiniza_a_refill_densities`` and ``illiniza_b_refill_densities`` in signoff/pending.

Timing with the fill and crosstalk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill bound on R5's sign-off parasitics (which leave the fill out, so they are 1.4's as well):

.. code-block:: text

   corner  mode      setup   bound    hold   bound   clock    skew  filled   bound
   slow    func      0.395   0.310   0.320   0.283   0.037   0.196   0.191   0.222     (A)
   fast    func      2.317   2.286   0.137   0.123   0.014   0.110   0.114   0.121     (A)
   slow    func      0.579   0.494   0.386   0.341   0.045   0.264   0.269   0.289     (B)
   fast    func      2.333   2.289   0.135   0.119   0.016   0.111   0.113   0.124     (B)

The crosstalk bound (``make crosstalk-bound``) doubles each data net's coupling for setup and removes it for
hold, with the fill's share on top, and counts a clock net's aggressors only where their switching windows
meet the clock's edge. It holds the clk skew (A 0.233 ns, B 0.282 ns at the slow corner) and the ECO's
branch (A +5.17 ns, B +5.05 ns), but misses setup at the slow corner on both revisions and hold at one
memory input on B:

.. code-block:: text

   corner  mode      setup   bound    hold   bound    skew   bound
   slow    func      0.395  -1.733   0.320   0.120   0.187   0.233     (A)
   slow    func      0.579  -1.328   0.386  -0.025   0.251   0.282     (B)
   fast    func      2.333   2.244   0.135  -0.020   0.106   0.119     (B)

The setup misses run through long result-output and crossbar nets with 40 to 170 fF of coupling to other
signal wires, and the hold miss through u_lane3.memory_data[14], which carries 150 fF of coupling. They are
signal-to-signal coupling that a fill-only release cannot move, so each stands in a pending row of the
crosstalk bound with its victims, aggressors and windows, for a later metal release.

Sign-off
~~~~~~~~

Both 1.4 configurations were run whole on the trial 3 layouts (``signoff run``, 4 jobs each). The failing
cases passed: ``make refill-frozen-stray`` (``fail layer/Via4: 1 changes: VDD (via4_5_2810_2000_4_6_480_480
new at 958.815 257.59)``), ``make refill-goal-moved`` (``fail nets_rerouted: 2 (at most 1)``) and
``make masks-1.4`` (only Metal1 to Metal5 differ, on datatype 22).
