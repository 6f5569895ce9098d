Illiniza-RNN release 1.0
========================

Release 1.0 hands both revisions of Illiniza-RNN to chip integration. It is built from the committed files
of commit 03b9c75, and every figure below comes from the release run R1 (``runs/release_1_0.rst``),
which ran from a fresh clone of that commit.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - outline (bounding box)
     - 2,123.04 x 2,124.36 um, notch at the north-east corner
     - 1,967.04 x 2,124.36 um, the same notch
   * - views (``make handoff``, ``make handoff-b``)
     - GDS, LEF abstract, timing views at the slow, typical and fast corners, netlist with scan, SPEF, and func and shift SDC for each of those corners, each read alone
     - the same, with the pin comparison of A and B
   * - sign-off
     - SIGNOFF PASS in ``make signoff`` and in ``signoff run --release``
     - SIGNOFF PASS in both, the frozen check against A included

doc/integration.rst describes the views, their corners and what the chip must provide.

Known limits
------------

These limits stand in 1.0 and are not signed-off defects:

- Two mutants of the RTL survive the testbench. Both are equivalent at the ports (tb/README.rst).
- The sign-off command's comparison of the RTL and the netlist rests 350 of 19,894 compare points (accumulator bits) on 20,000 random cycles instead of a proof.
- The stricter antenna deck, run outside the sign-off command on the release layouts, finds two gates in A at a cumulative ratio of exactly 200, the limit, next to a hold buffer near the west edge, and none in B.
- The GDS carries no metal fill, and the timing is signed off without it.
- Crosstalk, electromigration, the timing effect of fill, scan capture and fault coverage were not analysed (doc/integration.rst, section "What was not analysed").
- At a release the sign-off command leaves the kit's extra DRC rules out above 10,000 cells. They ran and passed in the whole runs of ``make signoff`` on the same layouts.
- The constraints source the sign-off command's helper for port delays, which is not delivered with the views (doc/integration.rst, section "Views").
- The supply grid's currents were held to the kit's average limits only, at the workload's average power.
- The interface leaves open whether a configuration transfer cut by ring_rst_n reaches the core. The testbench rewrites the configuration after every ring reset.
- OpenROAD's routing check reports one Metal4 spacing marker in A on net _13706_. The sign-off DRC, with the kit's extra rules, passes that layout.

Rebuilding it
-------------

From a fresh clone of the release commit, with ``build/`` empty:

.. code-block:: sh

   make -j2 THREADS=4 signoff
   signoff run signoff/illiniza_a.toml --release
   signoff run signoff/illiniza_b.toml --release
   make handoff handoff-b read-views

``make signoff`` lays out both revisions to GDS, runs both whole sign-off runs side by side and then the
project's own checks. The layouts are deterministic at a fixed thread count, so the DEF files come out
byte-identical. The tools and their versions are listed in tools/README.rst.
