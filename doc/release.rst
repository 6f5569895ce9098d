Illiniza-RNN releases
=====================

Release 1.1 is the current release of both revisions of Illiniza-RNN. It is built from the committed files
of commit 177ed5c, and every figure below comes from the release run R2 (``runs/release_1_1.rst``), which
ran from a fresh clone of that commit.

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

Known limits
~~~~~~~~~~~~

These limits stand in 1.1 and are not signed-off defects:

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
