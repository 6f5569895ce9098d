G1 to G3 and S8: the clock tree of the gated design
===================================================

The units' clock gates (commit dfee99c) put 15 gates at the roots of the units' branches, and most of the
5,600 clk registers now hang below a gate. Synthesis counts 191 gates (176 bank gates of the vector file
and the 15 new ones) and 5,675 registers, as before. Both revisions were laid out with
``make -j2 THREADS=4 final final-b``, and the routed databases (6_1_eco.odb) were timed by the project's clock
report at the slow corner on extracted wires.

G1, the tree as built
---------------------

The tree builder took each gate's clock pin as a sink of the free-running tree and built a tree of its own
below each gate. It warned that by its timer the registers of clk lay 463.5 ps apart (tools/README.rst
quotes the warning). On extracted wires A's registers spread over 0.333 ns, over the 0.300 ns limit, and B's over 0.259 ns. The
earliest registers in A were two transport registers of lane 1 on leaves of their own (2.036 ns), and the
latest were the free-running feature input registers (2.369 ns) and the weight loader's leaves. The gated
branches came out close to one another (their registers' means 2.13 to 2.29 ns), but the builder delayed
the small free-running part of the tree to the gated branches' depth and overshot it.

G2, trimming the leaves
-----------------------

flow/cts.tcl gained a pass after the memories' leads: a leaf whose registers lay more than 0.10 ns from
the mean at placement moved up past its parent buffer, and an early one got one sg13g2_buf_2 in front, each
move kept only if it helped. A trimmed 21 leaves and B 12.

.. list-table::
   :header-rows: 1

   * - Run
     - A skew
     - B skew
   * - G1, as built
     - 0.333 ns
     - 0.259 ns
   * - G2, leaves trimmed at 0.10 ns
     - 0.224 ns
     - 0.361 ns
   * - G3, gates and leaves trimmed at 0.07 ns, up to three rounds
     - 0.278 ns
     - 0.283 ns

G2 mended A but broke B. Each leaf that moved up loaded its grandparent net and made the leaves that
stayed below their old parent later. Six of the eight leaves of B's sequencer gate moved, and the other two
ended 0.27 ns after the mean. The sequencer's gate as a whole sat 0.14 ns late, and one level up was too
far.

G3, gates first, in rounds
--------------------------

The trim now first moves each late gate up its branch, then the leaves, and repeats for up to three rounds,
because every move changes the load above it. A move walks up the branch past buffers only, skipping nets
that already drive eight pins, and stops at the net that brings the registers nearest the mean. The window
is 0.07 ns (a gate moves at half of it). In B the sequencer's gate moved from +0.137 to -0.070 ns of the
mean in round 2. The placement estimate after the trim was 0.215 ns in both revisions, and extraction added
0.06 to 0.07 ns::

   clk       slow          5600   2.103   2.192   2.381   0.278   0.300  ok      (A)
   clk       slow          5600   1.878   1.966   2.160   0.283   0.300  ok      (B)

The latest registers of A are the weight loader's (2.38 ns), whose gate lies 0.07 ns late as a whole, and
moving it one level up would put it further early than it is late now. The margin to the limit is 22 ps in
A and 17 ps in B. Setup at the layout's own report after the routing ECO was +0.988 ns (A) and +1.056 ns
(B), and hold +0.134 and +0.141 ns.

S8, partial sign-off of G3
--------------------------

``signoff run --only function,logic,timing,layout,project`` ran on both G3 layouts. Every check passed on
both but ``record``, whose figures were those of release 1.0::

   fail power_mw: 18.547, recorded as 29.474 (within 0.589)
   fail excepted_endpoints: 1312, recorded as 1282 (within 0.02)

The design's exceptions are those of release 1.0, and they now reach 30 more endpoints. Which exception
reaches which new endpoint was not traced. Setup slack was +0.893 ns in A and +0.762 ns in B, hold +0.114 and +0.100 ns, and the power on
the workload 18.55 and 18.69 mW. The decks were not run here. The same partial run with ``--record`` then
renewed runs/signoff.csv, and the release run R2 repeats everything from a fresh clone.
