R4: release 1.2 from a fresh clone of b09093d
=============================================

Release 1.2 is commit b09093d, and this run completes its release. The clone was made into an empty folder,
with the project's build folder empty and the locked limits beside it, and every step below ran in it:
``make signoff``, both ``signoff run --release`` runs, the power windows, the density configurations, the
hand-off views and their reading, the fill-timing bound and the ECO rehearsal. The lock check, testbench and
its cases included, passed in every run that has it. b09093d differs from fed9782 only in the README and the
documents, and the layouts are byte-identical to those of the earlier attempt R3 and of run G4 in the
working tree, so every figure equals R3's.

Layouts
-------

``make -j2 THREADS=4 signoff`` first laid out both revisions. The final DEF files are byte-identical to those
of R3 and of run G4, whose partial sign-off S9 recorded runs/signoff.csv. The GDS files differ from R3's only
in their time stamps. OpenROAD's routing check finds no marker in either revision.

G4 was the fourth layout of the spared and filled design. The first had B's clk registers spread over
0.577 ns on extracted wires (clock report), because the tree builder fed two gates from a far net and left
lane 1's datapath gate 1,100 um from its registers, so that its branch began with one long wire. Trimming
late branch buffers, with a buffered tap where the nearer nets were full and a check that no move pushes
another register past the latest, brought B to 0.424 ns. Moving each gate that lies more than 250 um from
its loads to their centre before the tree is built brought it to 0.282 ns, and A from 0.220 to 0.237 ns.
The first layout also left one Metal4 spacing marker in A on a net that the pin access repair routed again
along the same jog; the repair now blocks the marked spot while it routes, and a third round shifts a cell
once more. Global routing left 60 gcell edges over the adjusted capacity in A and 355 in B (622 tracks),
all with free tracks, against 29 and 33 in 1.1; detailed routing closed both.

make signoff
------------

``make -j2 THREADS=4 SIGNOFF_JOBS=5 signoff`` laid out both revisions, ran both whole sign-off runs side by
side at 5 cores each, then the own checks, and passed in 4,989 s::

   PASS  lvs          12 of 12 items passed, 1651 s                     (A)
   PASS  mutants      2 of 2 items passed, 2258 s                       (A)
   PASS  drc          3 of 3 items passed, 3993 s                       (A, the kit's extra rules included)
   PASS  frozen       3 of 3 items passed, 524 s                        (B, against A's final layout)
   PASS  drc          3 of 3 items passed, 3871 s                       (B)
   PASS  goals        3 of 3 items passed, 0 s                          (A and B)
   PASS  record       16 of 16 items passed, 0 s                        (A and B, against S9's record)
   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults
   PASS scan-sim: all 8 chains shift
   PASS clock-report a: every clock within its skew limit at every corner
   PASS clock-report b: every clock within its skew limit at every corner
   PASS supply-currents: the worst segment carries 9.8% of its limit
   PASS memory-power: illiniza_a: the 10 memories count 13.870 mW, their accesses 13.870 mW, each kind within 1%
   PASS check-topmetal2: build/flow_b/final.gds holds no TopMetal2 shape
   signoff: illiniza_a exit 0, illiniza_b exit 0, own checks exit 0

The own checks are the floorplan checks (starting utilization 50.13% and 55.10%, counted from the
synthesized cells without the spares), the chain check on A's stitched netlist and on both final netlists
(73 spare flip-flops skipped in each), the power sources, the scan shift on A's layout netlist (73 spares
skipped), the reset check, the clock report (A 0.237 ns, B 0.282 ns at the slow corner), the kept pins, B
proved equal to A, the supply currents at the workload power (9.8% and 9.6% of the limit), the memories' sum
against the access table (13.870 and 13.871 mW against 13.870 mW) and no TopMetal2 in either GDS.

Release runs
------------

While the whole runs ran, ``signoff run signoff/illiniza_a.toml --release`` and the same for B ran side by
side at 2 cores each. Both passed, A in 3,654 s and B in 3,360 s::

   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults

At a release the command leaves the kit's extra DRC rules out above 10,000 cells; those rules ran, and
passed, in the whole runs. The command refuses ``--record`` together with ``--release``, and every figure of
the release runs equals S9's record.

The earlier attempt, R3
-----------------------

R3 ran the same steps from fresh clones of 130ff88 and 0ab0cb2. On 130ff88 both whole sign-off runs and
both release runs passed, but two own checks failed on the spare cells: the scan shift check, which still
required every scan flip-flop to stand in a chain, and the reading of the views, which counted the spares'
open outputs as loads without parasitics. 0ab0cb2 and 546b98b mend those two scripts. ``make signoff`` from a
fresh clone of 0ab0cb2 then passed A's run, but B's stopped at once on a row of signoff/pending that named an
own check under B's configuration::

   SIGNOFF ERROR: signoff/pending: illiniza_b:fill_timing:clk_skew must name one check of this configuration (...)

fed9782 moved that row to the project key fill_timing:illiniza_b:clk_skew, and R4 repeats the release on a
single commit.

Power windows
-------------

``make power-windows`` ran the idle, frame and workload configurations of both revisions, each with the
lock, design, bench, size, placement, power, IR-drop and goals checks, then the memories' sum on every window
with accesses and the supply currents at the frame power. It passed in 1,831 s::

   power-windows: illiniza_a_idle: SIGNOFF PARTIAL illiniza_a_idle (not signed off): 8 passed; ...
   power-windows: illiniza_a_frame: SIGNOFF PARTIAL illiniza_a_frame (not signed off): 8 passed; ...
   power-windows: illiniza_a_workload: SIGNOFF PARTIAL illiniza_a_workload (not signed off): 7 passed; open: goals; ...
   PASS memory-power: illiniza_a_frame: the 10 memories count 33.925 mW, their accesses 33.923 mW, each kind within 1%
   PASS memory-power: illiniza_a_workload: the 10 memories count 13.870 mW, their accesses 13.870 mW, each kind within 1%
   PASS supply-currents: the worst segment carries 15.8% of its limit      (A, frames)
   PASS supply-currents: the worst segment carries 17.1% of its limit      (B, frames)
   PASS power-windows: idle, frame and workload power of A and B, with their memory power, IR drop and supply currents

B's lines are the same but for its figures. The only open item is the workload goal, on its pending rows.

.. list-table::
   :header-rows: 1

   * - Window
     - A, power
     - A, worst IR drop
     - B, power
     - B, worst IR drop
   * - idle (goal at most 2.0 mW)
     - 1.324 mW
     - 0.028 %
     - 1.245 mW
     - 0.037 %
   * - four frames
     - 68.62 mW
     - 0.087 %
     - 68.08 mW
     - 0.060 %
   * - whole workload run (goal at most 20.0 mW, open)
     - 29.03 mW
     - 0.033 %
     - 28.77 mW
     - 0.041 %

The idle power rose from 1.131 mW in 1.1 to 1.324 mW in A: the clock power of the idle window is 0.944 mW
against 0.726 mW, because the gates now sit at their registers and the free-running tree runs further to
reach them. Every window's memory figure adds the same values as P2 derived on 1.1's layouts, and the sums
still equal the access table, since the check's own memory figure hardly moves with the layout. Every
window's power and IR drop equals R3's in every digit printed.

Density
-------

``make density`` ran both revisions' density configurations side by side, each with the kit's main rules and
its density rules on the filled GDS, without the extra rules, and passed in 2,215 s::

   OPEN  drc          3 of 16 items passed, 2211 s                      (A)
   OPEN  drc          3 of 16 items passed, 1902 s                      (B)
   PASS density: the density rules of A and B pass or fail only on their pending rows

The three items that pass are the GDS held to the database (wires and cells) and the deck itself, which ran
590 rules, the main ones and the density ones, and found nothing else; the 13 density rules that
fail (AFil.g, AFil.g2, M1.j to M5.j, M1Fil.h to M5Fil.h and TM2.c) each stand on a row of signoff/pending
with the figure that run F1 measured, and no other rule fails. Every maximum-density rule passes, and so
does TopMetal1's minimum.

Fill timing and the ECO rehearsal
---------------------------------

Both ran in the release folder after the views. ``make fill-timing`` raises each net of the sign-off's
parasitics by its own share of the fill, from the layout tool's extraction with the fill as grounded metal
(method in run F1). It took 598 s and failed on B's clk skew alone, as in F1::

   corner  mode      setup   bound    hold   bound   clock    skew  filled   bound
   slow    func      0.444   0.315   0.320   0.249   0.071   0.196   0.188   0.242
   fast    func      2.317   2.270   0.137   0.107   0.030   0.110   0.118   0.133
   PASS fill-timing a: setup, hold and clk skew hold with the fill bound at every corner
   slow    func      0.613   0.450   0.386   0.277   0.110   0.264   0.277   0.315
   fast    func      2.333   2.273   0.135   0.097   0.037   0.111   0.115   0.134
   fill-timing: clk skew at slow: 0.315 ns over 0.300 ns
   FAIL fill-timing b: 1 figures miss their limit with the fill bound

After setup and hold, each without fill and bounded, come the most that any clock pin arrives later with
the fill, then the clk skew without fill, with the fill on every net, and the bound, which takes the
earliest register without fill against the latest with it. B's bound is 15 ps over the project's limit and
stands in signoff/pending. With the fill on every net together its registers spread over 0.277 ns, and the
clock report, whose extraction counts the fill, reads 0.282 ns.

``make THREADS=4 spare-eco`` took 432 s. It connected an inverter pair by routing alone on one copy of A's
release layout and moved a spare on another, and the sign-off's frozen check with base_layers passed the
first and failed the second, as in run E1::

   PASS  frozen       1 of 1 items passed, 155 s
   FAIL  frozen       0 of 1 items passed, 136 s
           fail base_layers: 3 changes: FILLER_28_2417 (sg13g2_fill_8 gone from 1164.0 109.62 R0), spare_5_inv_1 (...)
   spare-eco: the connected copy keeps the base layers and the copy with a moved spare fails them

Antennas
--------

The stricter antenna deck of the closing notes (the kit's antenna deck with diodes counted only where they
protect a gate) ran outside the sign-off command on R3's GDS files, whose shapes equal R4's (the DEF files
are byte-identical and the GDS files differ only in their time stamps). It took 1,321 s on A and 1,233 s on
B, checked its 31 rule categories, and reported no item on either revision.

Hand-off views
--------------

``make THREADS=4 handoff handoff-b`` wrote the views of both revisions in 124 s, each corner's timing view
in a session of its own, and ``make read-views`` read every view and constraints file back in 38 s::

   read-views: illiniza_a: 144870 instances linked of 144870 in the netlist, 144860 standard cells, 10 memories, 0 unlinked, 0 without a timing model
   read-views: illiniza_a: SPEF illiniza_a.spef on 37735 signal nets, drivers with a load 0 unannotated and 0 partly annotated, 727 drivers without load
   PASS read-views: every view and constraints file of A and B was read

The 727 drivers without load include the open outputs of the 73 spare clusters' nine cells each.

The abstract carries a comment on the fill above the macro::

   # Fill: 273691 shapes of the kit's fill rules on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1,
   # at least 3.78 um inside the block's edge and 3.88 um from the notch. TopMetal2 holds none.
   # The chip must fill TopMetal2 over the block, and fill the notch and the margin along the block's edge.

Sizes and the first 16 digits of each view's SHA-256. Every view but the GDS files, whose time stamps
differ, is byte-identical to R3's:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - illiniza_a.gds
     - 72,892,964
     - faf8a40228beff4f
   * - illiniza_a.lef
     - 100,594
     - e32dee23ee0a54c9
   * - illiniza_a_fast.lib
     - 437,254
     - d850229c4f7e780f
   * - illiniza_a_slow.lib
     - 434,080
     - b39db95ea13fa9a4
   * - illiniza_a_typ.lib
     - 436,323
     - 800b24e2763f6faa
   * - illiniza_a.v
     - 9,007,472
     - fd546c68a3cdbf56
   * - illiniza_a.spef
     - 63,534,102
     - 00ceaca07363f06d
   * - illiniza_a_fast_func.sdc
     - 4,755
     - fa726371b2bd512c
   * - illiniza_a_fast_shift.sdc
     - 4,761
     - e80145491dfb8983
   * - illiniza_a_slow_func.sdc
     - 4,756
     - 8e946254f78f6402
   * - illiniza_a_slow_shift.sdc
     - 4,763
     - 94d52c0a2ef41213
   * - illiniza_a_typ_func.sdc
     - 4,754
     - 1595c024ef556eec
   * - illiniza_a_typ_shift.sdc
     - 4,760
     - 0c3aafc0a3ade6e7
   * - illiniza_b.gds
     - 67,305,650
     - 9ee5dad765ce0e93
   * - illiniza_b.lef
     - 105,912
     - 1bf817b417a698fa
   * - illiniza_b_fast.lib
     - 434,283
     - a1f03cb4d0a2908d
   * - illiniza_b_slow.lib
     - 431,061
     - 12e1a322dd502ffe
   * - illiniza_b_typ.lib
     - 433,522
     - 741efc565e5d057a
   * - illiniza_b.v
     - 8,200,580
     - 4dcd5a2759b7787f
   * - illiniza_b.spef
     - 64,752,712
     - f753237d2b9cd1c7
   * - illiniza_b_fast_func.sdc
     - 4,755
     - b070a0c99d12b7b8
   * - illiniza_b_fast_shift.sdc
     - 4,761
     - 92682b5e0d5d56b3
   * - illiniza_b_slow_func.sdc
     - 4,756
     - 7b37ad350f12fd37
   * - illiniza_b_slow_shift.sdc
     - 4,763
     - 3cb2016665d1b347
   * - illiniza_b_typ_func.sdc
     - 4,754
     - 1df35b2d808c547d
   * - illiniza_b_typ_shift.sdc
     - 4,760
     - c633dcdf7d11c16a

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, A (R2)
     - 1.2, A (R4)
     - 1.1, B (R2)
     - 1.2, B (R4)
   * - setup slack, func, slow
     - +0.893 ns
     - +0.444 ns
     - +0.762 ns
     - +0.612 ns
   * - hold slack, fast
     - +0.114 ns
     - +0.137 ns
     - +0.100 ns
     - +0.135 ns
   * - clk skew, clock report, slow
     - 0.278 ns
     - 0.237 ns
     - 0.283 ns
     - 0.282 ns
   * - power, workload run, the check's own memory figure
     - 18.55 mW
     - 18.72 mW
     - 18.69 mW
     - 18.47 mW
   * - power, workload run, memories at their accesses
     - 28.85 mW (P2)
     - 29.0 mW
     - 29.00 mW (P2)
     - 28.8 mW
   * - power, four frames, memories at their accesses
     - 68.35 mW (P2)
     - 68.6 mW
     - 68.63 mW (P2)
     - 68.1 mW
   * - power, idle window
     - 1.131 mW
     - 1.32 mW
     - 1.132 mW
     - 1.25 mW
   * - cells placed, standard-cell area
     - 37,980, 674,349 um2
     - 39,051, 685,629 um2
     - 38,012, 676,341 um2
     - 38,844, 683,278 um2
   * - spare cells
     - none
     - 876 in 73 clusters, 11,788 um2
     - none
     - the same
   * - wire length
     - 2.84 m
     - 2.87 m
     - 2.86 m
     - 2.90 m

Metal fill per layer, in the fill stage's log::

   A: Metal1 15,593 shapes (155,930 um2), Metal2 46,887, Metal3 52,967, Metal4 51,279, Metal5 84,314,
      TopMetal1 22,651 (1,132,550 um2), TopMetal2 none (35,033 made and removed); 7,740 Activ squares
   B: Metal1 15,649, Metal2 32,904, Metal3 37,914, Metal4 38,594, Metal5 72,260, TopMetal1 20,551,
      TopMetal2 none (31,865 made and removed); 7,547 Activ squares

Density per layer, over the bounding box and over the L, is in run F1.

Not checked
-----------

- The scan shift check had no failing case with a spare flip-flop at b09093d. ``make scan-sim-spare``, added
  after the release commit, skips a free spare and fails on one spliced into a chain.
- The release's RTL repeats the state clear's last write to the unit-state memory until the next load or
  frame (design review, finding 27). ``make enable-hold``, added after the release commit, fails on it; it
  was not run in this folder.
- Crosstalk, signal electromigration, scan capture and fault coverage were not analysed, and the fill's
  coupling is bounded, not extracted by the sign-off.
