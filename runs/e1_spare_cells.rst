E1: spare cells and a metal-only ECO rehearsed on them
======================================================

Release 1.2 puts 73 clusters of spare cells into the base layers of both revisions (``flow/spares.tcl``,
sourced by ``flow/place.tcl`` after global placement). This run tried the placement stage with the spares
on copies of release 1.1's databases, read the spared layouts of the 1.2 builds in ``build/dev_a`` and
``build/dev_b``, and rehearsed a fix on a copy of A's spared layout that connects one spare inverter pair
by routing alone. The placement trials ran on commit 809c3d6 with these files added, and the rehearsal below
on the layout of commit 130ff88, whose DEF files release run R3 rebuilt byte-identical. Nothing here was
released.

Placement with the spares
-------------------------

The place stage ran through the layout tool with the environment of flow.mk's LAYOUT_A at 4 threads, on a
copy of ``build/flow_a/2_3_stitch.odb`` in ``build/spares_trial``, and for B with REVISION=b on a copy of
``build/flow_b/1_3_pdn.odb`` in ``build/spares_trial_b``. Both ended with the legalization check passing.
The stage printed, for B::

   spares: grid of 10 by 11 points at 211.5 by 192.4 um, 90 in the L core, 72 clusters after moves and drops, reach 142.6 um over revision A's rows
   spares: 75 ring_clk registers centred at (495.2, 733.5), cluster 72 at (499.8, 731.4)
   spares: revision b, 73 clusters, 11 moved into the core, largest distance from a row to its cluster 145.7 um at (889.8, 1343.8)
   spares: 73 clusters, 876 cells (146 inv, 73 nand2, 73 nor2, 73 a21oi, 73 o21ai, 73 xor2, 73 mux2, 73 sdfrbpq, 146 tielo, 73 tiehi)
   spares: 11788 um2, 2.39% of the 493495 um2 of synthesized cells and 1.95% of the 604239 um2 placed

A gave the same list with the ring cluster at (353.8, 731.4), no cluster moved and a reach of 142.6 um. Both
placed DEFs hold the same 876 instance names with the same masters, and A's spare places equal those of
``build/dev_a``. With the limit lowered to 140 um in a scratch copy of the script, the stage stopped with
"a row lies 142.6 um from its nearest cluster, more than 140 um". ``scripts/check_floorplan.py`` passed all
its rules on both placed DEFs (50.13 % and 55.10 %, which leave the spares out).

Worst slack per path group in the placement reports (``reports/place_setup.rpt``, ideal clocks), against
release 1.1's placement in ``build/flow_a`` and ``build/flow_b``:

.. list-table::
   :header-rows: 1

   * - Group
     - A, 1.1
     - A, spares
     - B, 1.1
     - B, spares
   * - clk
     - +0.512 ns
     - +0.496 ns
     - +0.783 ns
     - +0.802 ns
   * - path delay
     - +0.490 ns
     - +0.434 ns
     - +0.823 ns
     - +0.813 ns
   * - ring_clk
     - +23.575 ns
     - +23.597 ns
     - +23.347 ns
     - +23.275 ns
   * - Limit violations (``place_drv.rpt``)
     - 0
     - 2
     - 4
     - 3

No group lost its positive slack, and the largest change is 0.056 ns in A's path delay group, which this
run takes as the noise of a different placement. The limit violations are at memory pins (A: slew 0.02 ns
over at A_DIN[0] of both lane 1 memories, B: capacitance at the unit memory's A_DOUT), none on a spare's
net. The clock tree stage on A's trial built the trees with the 73 spare flip-flops left out (5,600 clk
registers on the tree, as in 1.1) and ended at +0.847 ns setup and +0.100 ns hold (1.1: +0.722 and +0.100
ns), with no limit violation in ``build/dev_a`` and ``build/dev_b`` after that stage.

The spared layouts
------------------

All 876 spares reach the final netlists of ``build/dev_a`` and ``build/dev_b`` with the masters they were
created with. The chain check passed on A's stitched netlist and on both final netlists::

   check_chains: 5675 registers in 8 chains, 5748 scan flip-flops in the netlist
   check_chains: skipped 73 spare flip-flops named spare_*
   check_chains: PASS: eight chains, each in one clock domain, linked from scan_in to scan_out

Before the check learned to skip them, it failed on a netlist of A's trial after the clock tree with "73 scan
flip-flops in no chain, first spare_0_sdfrbpq_0". The new case ``tests/cases/chains/spare_bad.v`` holds a
spare cluster and a register left off its chain, and the check fails on that register.

The ECO rehearsal
-----------------

``make THREADS=3 spare-eco SPARE_ECO_START=build/dev_a`` copied ``build/dev_a/final.odb`` (routed, with metal
fill), whose DEF is byte-identical to that of release run R3, twice and ran
``flow/spare_eco.tcl`` on each copy. The script takes the first cluster whose inverter pair is free and has a
synthesized gate input within 80 um that is timed with at least 2 ns of setup slack. It clears the pair's
dont_touch, takes both inputs off the tie net, and puts the pair in front of that input. It then routes the
four touched nets again (global_route -start_incremental, the reconnection, dbWire_destroy on each touched
net, global_route -end_incremental, detailed_route), writes the views and streams a GDS::

   spare_eco: _35299_/B1 on net u_vector_file.hidden_group\[11\].entries\[55\], 41.3 um from cluster 5, setup slack 5.152 ns
   spare_eco: routed 4 nets again: {u_vector_file.hidden_group\[11\].entries\[55\]} spare_5_tielo_net_0 spare_5_eco_net_0 spare_5_eco_net_1
   spare_eco: _35299_/B1 setup slack 5.152 ns before and 4.995 ns after
   spare_eco: the router reports 34 violations, 0 of them on the touched nets

In the second copy the script also moved spare_5_inv_1 onto the nearest filler in its row, 3.36 um away, and
cleared the 15 metal fill shapes over its new place. The sign-off's frozen check
(``signoff/illiniza_a_spare_eco.toml``, start the unchanged ``final.def``, keep base_layers) then ran on each::

   PASS  frozen       1 of 1 items passed, 145 s
   SIGNOFF PARTIAL illiniza_a_spare_eco (not signed off): 1 passed; not run: ...
   FAIL  frozen       0 of 1 items passed, 139 s
           fail base_layers: 3 changes: FILLER_28_2417 (sg13g2_fill_8 gone from 1164.0 109.62 R0), spare_5_inv_1 (sg13g2_inv_1 gone from 1160.64 109.62 MY), spare_5_inv_1 (sg13g2_inv_1 new at 1165.44 109.62 R0)
   SIGNOFF FAIL illiniza_a_spare_eco (not signed off): 0 passed; failed: frozen; not run: ...
   spare-eco: the connected copy keeps the base layers and the copy with a moved spare fails them

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (the layout of R3)
     - Connected copy
     - Copy with a moved spare
   * - Setup slack at _35299_/B1, slow corner, extracted
     - +5.152 ns
     - +4.995 ns
     - +4.992 ns
   * - Worst setup and hold slack of the layout
     - +0.504 and +0.142 ns
     - +0.504 and +0.142 ns
     - +0.504 and +0.142 ns
   * - Cells moved and nets rerouted (frozen check)
     - none
     - 0 and 4
     - 1 and 5
   * - Router violations, all at the notch's feature pins
     - 34
     - 34
     - 34
   * - Markers of OpenROAD's routing check
     - 0
     - not run
     - not run

The same steps had passed and failed the same way before, on a copy of release 1.1's ``final.odb`` to which
two spare inverters and a tie cell had been added by a scratch script.

Failed on the way, and mended:

- The first try on ``build/dev_a`` stopped because cluster 0, in the far south-west of the strip, has no
  gate within 80 um. The script now walks the clusters in order.
- The second try took a repair inverter's input with no timed path (slack "inf"). Inputs of buffers,
  inverters and delay cells are now left out, and the slack must be finite.
- The copy with a moved spare stopped in the router with DRT-0073 (no access point for spare_5_inv_1/A),
  because metal fill covered its new place. The script now clears the fill over a moved spare.

Not checked: only the frozen check ran on the copies, not the sign-off's routing, DRC, LVS, antenna or
timing checks. The layout tool's own antenna check found nothing on the connected copy. Metal fill was not
put back around the new wires, which the router laid between the existing fill. The frozen logic item passed on the connected copy in one extra run with a scratch configuration
(keep base_layers and logic, "0 changes" on both), which is not part of ``make spare-eco``. Revision B had
no ECO rehearsal.
