Illiniza-RNN releases
=====================

Release 1.2 is commit b09093d. Its release run R4 (``runs/release_1_2.rst``) built it from a fresh clone with
an empty build folder, and every figure below comes from R4 unless the row names another run. It replaces
release 1.1 (commit 177ed5c).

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
