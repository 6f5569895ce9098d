R9: release 1.5 from a fresh clone
==================================

Release 1.5 is commit 2eff6c5, signed off in run R9. The run cloned that commit into an empty folder, with
the project's build folder empty and the locked limits beside it, and ran in that clone:

.. code-block:: sh

   make signoff
   make entry-power-windows
   make entry-handoff
   make entry-read-views

``make signoff`` rebuilt release 1.2's layouts and held them to R4's checksums, applied 1.3's ECO and 1.4's
fill and held them to R5's and R8's, applied 1.5's fix, ran the whole sign-off of both 1.5 configurations side
by side with the release bars (``--release``), and then the own checks of the rebuilt base and of the 1.5
layouts. The power windows and the hand-off views started once both 1.5 GDS files existed, beside the sign-off
runs.

Verdicts
--------

.. code-block:: text

   make signoff                                                  (2,476 s, exit 0, from 22:02 to 22:44 UTC)
   build/flow_a/final.def: OK     build/eco_a/final.def: OK     build/refill_a/final.def: OK   (R4's, R5's, R8's checksums)
   build/flow_b/final.def: OK     build/eco_b/final.def: OK     build/refill_b/final.def: OK
   PASS  frozen       9 of 9 items passed, 228 s                  (A, against A's 1.4 layout)
   PASS  lvs          12 of 12 items passed, 710 s                (A)
   PASS  drc          3 of 3 items passed, 762 s                  (A, the kit's extra rules included)
   PASS  goals        7 of 7 items passed, 0 s                    (A: no cell added, removed, resized or moved)
   PASS  faults       4 of 4 items passed, 8 s                    (A: each of the three ANDs dropped, and 1.3's fix dropped)
   PASS  mutants      2 of 2 items passed, 755 s                  (A: 30 of 30, control 18 of 20)
   SIGNOFF PASS illiniza_a_entry: 32 passed; not applicable: rebuilt, levels        (release bars)
   SIGNOFF PASS illiniza_b_entry: 32 passed; not applicable: rebuilt, levels        (release bars)
   PASS gds-layers: only masks of Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5 differ    (A and B)
   PASS entry-frozen-stray: the frozen layers reject one stray fill shape on TopMetal1
   PASS entry-resets: the resets ring_resets status crossings runs pass on the patched copy
   PASS reset_entry: 3 entries, 3117 port levels low from edge a + 1, no transfer from edge a + 2, 1534 clk cycles
   PASS entry-reset-bench-release: the testbench fails on release 1.3's three ports
   PASS scan-sim: all 8 chains shift                             (A and B)
   PASS fill-timing a / b: setup, hold and clk skew hold with the fill bound at every corner
   OPEN crosstalk-bound illiniza_a_entry: 1 figures miss, each with its pending row
   OPEN crosstalk-bound illiniza_b_entry: 7 figures miss, each with its pending row
   PASS density-l: illiniza_a_entry and illiniza_b_entry, every metal within its limits over the L and in every judged window
   PASS entry-density: the density rules of A's and B's 1.5 GDS pass or fail only on their pending rows
   PASS equiv revisions: B equal to A
   PASS entry-checks: every own check of the 1.5 layouts passed
   signoff: illiniza_a_entry exit 0, illiniza_b_entry exit 0, own checks exit 0

Every own check of the rebuilt base (floorplan, scan chains, no TopMetal2) passed too. The machine's memory
in use peaked at 28.1 GB, with no swap in use.

The 1.5 DEF files are byte-identical to those of run E3:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/entry_a/final.def``
     - 3bd017179109cd3c...
   * - ``build/entry_b/final.def``
     - 2126c622a4670c0a...

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 1.4, A
     - 1.5, A
     - 1.4, B
     - 1.5, B
   * - setup / hold, sign-off, worst of every mode and corner
     - +0.398 / +0.137
     - +0.408 / +0.136
     - +0.583 / +0.135
     - +0.514 / +0.135
   * - worst setup path, sign-off
     - frame_start to the state unit's gate
     - the same
     - frame_start to the state unit's gate
     - u_reset_sync.reset_sync_stage2 to frame_done
   * - scan shift setup, slow corner
     - +10.56
     - +10.56
     - +10.79
     - +10.79
   * - setup / hold under the fill bound
     - +0.310 / +0.123
     - +0.150 / +0.123
     - +0.494 / +0.119
     - +0.143 / +0.119
   * - clk skew bound under the fill (limit 0.300)
     - 0.222
     - 0.221
     - 0.289
     - 0.289
   * - clk skew, project clock report with the fill
     - 0.239
     - 0.237
     - 0.275
     - 0.275
   * - setup / hold under the crosstalk bound
     - -1.733 / +0.024
     - -1.741 / +0.024
     - -1.328 / -0.025
     - -1.327 / -0.025

The fill bound's setup falls on both revisions, most on B (from +0.494 to +0.143 ns); the bound reports no
path, and the paths behind its figures were not traced. The crosstalk bound's misses are those of 1.4, on the
same victims; A's setup miss is 8 ps deeper.

Power
-----

The sign-off's power check at the typical corner, with the memories at their accesses (make
entry-power-windows, every window run SIGNOFF PARTIAL with only the workload goal open):

.. list-table::
   :header-rows: 1

   * - Window (mW)
     - 1.4, A
     - 1.5, A
     - 1.4, B
     - 1.5, B
   * - idle
     - 1.324
     - 1.324
     - 1.245
     - 1.245
   * - four frames
     - 68.63
     - 68.63
     - 68.09
     - 68.09
   * - whole workload run (target 20.0)
     - 29.03
     - 29.03
     - 28.78
     - 28.78

The patched sources make the same memory accesses in the workload run as 1.3's (the access table from make
idle-window on the copy equals signoff/memory_accesses_eco.tsv), and the memories' sum holds to it within
1 %. The worst supply segment carries 15.8 % (A) and 17.1 % (B) of its limit at the frame power, and 9.8 %
and 9.6 % in the whole sign-off runs. Static IR drop is 0.033 % (A) and 0.041 % (B) in the whole runs.

Views and antennas
------------------

``make entry-handoff`` wrote every revision's views, with the parasitics as a pair, and ``make
entry-read-views`` read each back alone, with each SPEF of the pair::

   read-views: illiniza_a: 144870 instances linked of 144870 in the netlist, 144860 standard cells, 10 memories, 0 unlinked, 0 without a timing model
   PASS read-views: every view and constraints file of A and B was read

The stricter antenna deck of the closing notes, run outside the sign-off command on E3's 1.5 GDS (DEF files
equal to R9's), reports no item on either revision.

What was not run
----------------

No noise or glitch analysis, signal electromigration, scan capture or fault coverage was run, as in 1.4. The
release bars judge the same checks as a plain whole run, with nothing open.
