R1: release 1.0 from a fresh clone of 03b9c75
=============================================

Release 1.0 is commit 03b9c75. Its files were cloned into an empty folder, with the project's build folder
empty and the locked limits beside it, and everything below ran there.

Layouts
-------

``make -j2 THREADS=4 final final-b`` laid out both revisions in the clone at 9146bbe, whose layout
scripts, settings, constraints and RTL equal 03b9c75's (the commits in between changed only documents,
runs/ and tools/README.rst). The clone was then moved to 03b9c75, and make found every layout stage up to
date. The final DEF files are byte-identical to those of run S7 in the working tree. OpenROAD's routing check
leaves the one Metal4 marker of S7 in A, and the sign-off DRC passes both revisions.

make signoff
------------

``make -j2 THREADS=4 signoff`` ran both whole sign-off runs side by side at 6 cores each, then the own
checks, and ended in 2,704 s::

   PASS  lvs          12 of 12 items passed, 1214 s                     (A)
   PASS  mutants      2 of 2 items passed, 1291 s                       (A)
   PASS  drc          3 of 3 items passed, 2634 s                       (A, the kit's extra rules included)
   PASS  record       16 of 16 items passed, 0 s                        (A and B)
   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults
   check_floorplan: all rules hold                                      (A and B)
   check_chains: PASS: eight chains, each in one clock domain, linked from scan_in to scan_out
   PASS xcheck: the RTL and the synthesized netlist reset every control output
   PASS scan-sim: all 8 chains shift
   PASS compare-pins: south and notch pins equal in A and B, ring pins in order on both west edges
   PASS equiv revisions: B equal to A
   PASS clock-report a: every clock within its skew limit at every corner
   PASS clock-report b: every clock within its skew limit at every corner
   signoff: illiniza_a exit 0, illiniza_b exit 0, own checks exit 0

The record check passed against runs/signoff.csv as recorded by S7, and every figure of both runs equals
S7's.

Release runs
------------

After make signoff, ``signoff run signoff/illiniza_a.toml --release`` and the same for B ran side by side
at 5 cores each, while the hand-off views were written. Both passed, A in 1,346 s and B in 1,435 s::

   PASS  drc          3 of 3 items passed, 1273 s                       (A)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1339 s                       (A)
           note: survivor 96 (control): rtl/weight_loader.sv:108: u_weight_loader.word_beat inverted ...
           note: survivor 108 (control): rtl/sram_512x64.sv:15: '~write' stuck at 1 in 'enable & ~write' ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults

At a release the sign-off command leaves the kit's extra DRC rules out above 10,000 cells, as the note
says. Those rules ran, and passed, in the whole runs of make signoff on the same GDS files. The command
refuses ``--record`` together with ``--release`` (it compares a release with the record), so
runs/signoff.csv keeps the figures that S7 recorded. Every figure of the release runs equals them, and the
record check passed in all four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - setup slack, func, slow corner (ns)
     - +0.809
     - +0.563
   * - hold slack, worst of every mode and corner (ns)
     - +0.110
     - +0.127
   * - standard-cell area (um2)
     - 667,481
     - 671,894
   * - wire length (um)
     - 2,797,100
     - 2,821,700
   * - power on the workload run (mW)
     - 29.5
     - 30.0
   * - timing exceptions, endpoints they cover
     - 10, 1,282
     - 10, 1,282

Hand-off views
--------------

``make THREADS=2 handoff handoff-b`` wrote the views of both revisions from the clone's layouts. None is
committed. Each is listed with its size in bytes and the first 16 hexadecimal digits of its SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - Revision A
     - Revision B
   * - GDS
     - 53,532,678, b0c99fc8c2057477
     - 51,388,588, c620a64f7c5d02d6
   * - LEF abstract
     - 621,165, df4a41fe44528aa9
     - 585,100, 9ca15aff7063f1bd
   * - timing view, slow
     - 428,485, 236f3f22fe367a1d
     - 438,145, ea4784f601347d2c
   * - timing view, typical
     - 430,148, 484c89972a28fd65
     - 439,721, ea08975dfc9792ef
   * - timing view, fast
     - 431,477, 57a132a8ecb86756
     - 439,478, 5db548a3c2473e5f
   * - netlist with scan
     - 8,909,929, 38d9fd28b1396d41
     - 8,126,855, 51e1f66ca34fd898
   * - SPEF, nominal
     - 61,435,327, 09640c32f5b3ad86
     - 61,872,524, eedbfd79d58fbab7
   * - func.sdc, shift.sdc
     - 329, 1a2338901f058732 and 424, bd87968816ea712e
     - the same files

The GDS files carry their write date, so their checksums change from run to run while the DEF files do not.
The constraints folder is copied whole beside the views, with the files that func.sdc and shift.sdc source.

``make read-views`` read them back in 3 s. The abstract and netlist went into a fresh OpenROAD session with
the kit's cells and memories, each Liberty view into the timer on its own, and the SPEF onto the linked
netlist::

   read-views: illiniza_a: macro illiniza, class BLOCK, size 2123.040 x 2124.360 um, origin (0.000, 0.000)
   read-views: illiniza_a: 131 signal pins, south 91 on Metal2, west 6 on Metal3, notch south-facing 18 on Metal2, notch west-facing 16 on Metal3, VDD 22 shapes on TopMetal1, VSS 21 shapes on TopMetal1
   read-views: illiniza_a: notch free, no obstruction or pin in it
   read-views: illiniza_a: 144936 instances linked of 144936 in the netlist, 144926 standard cells, 10 memories, 0 unlinked, 0 without a timing model
   read-views: illiniza_a: SPEF illiniza_a.spef on 37191 signal nets, drivers with a load 0 unannotated and 0 partly annotated, 64 drivers without load
   read-views: illiniza_b: macro illiniza, class BLOCK, size 1967.040 x 2124.360 um, origin (0.000, 0.000)
   read-views: illiniza_b: 131 signal pins, south 91 on Metal2, west 6 on Metal3, notch south-facing 18 on Metal2, notch west-facing 16 on Metal3, VDD 20 shapes on TopMetal1, VSS 20 shapes on TopMetal1
   read-views: illiniza_b: notch free, no obstruction or pin in it
   read-views: illiniza_b: 122015 instances linked of 122015 in the netlist, 122005 standard cells, 10 memories, 0 unlinked, 0 without a timing model
   read-views: illiniza_b: SPEF illiniza_b.spef on 37304 signal nets, drivers with a load 0 unannotated and 0 partly annotated, 64 drivers without load
   PASS read-views: every view of A and B was read

The 64 drivers without load are bits 56 to 63 of A_DOUT on the eight weight memories, which the design
does not read. Each timing view was timed with propagated clocks, each input delayed by the tree's mean
latency in the view plus its budget and each output by its budget less that latency, so a slack is the
margin against the port budget. The mean is taken halfway between the view's least and greatest tree
latency, which lies below the true register mean because the memories are clocked early, so the hold
margins read slightly high and the setup margins slightly low. Worst margins in ns, input setup and output
setup at the slow corner, input hold and output hold at the fast corner, A / B:

.. list-table::
   :header-rows: 1

   * - Ports
     - input setup
     - input hold
     - output setup
     - output hold
   * - feature_*
     - 2.411 / 2.709
     - 0.137 / 0.158
     - 3.189 / 3.296
     - 0.694 / 0.686
   * - weight_*
     - 1.660 / 1.663
     - 0.138 / 0.160
     - 3.119 / 3.138
     - 0.429 / 0.435
   * - result_*
     - 1.676 / 1.600
     - 0.238 / 0.161
     - 2.581 / 2.496
     - 0.461 / 0.493
   * - frame_start, frame_done
     - 1.647 / 1.860
     - 0.214 / 0.181
     - 2.833 / 2.860
     - 0.415 / 0.419
   * - ring ports on ring_clk
     - 22.157 / 22.147
     - 1.188 / 1.220
     - 24.944 / 24.831
     - 1.245 / 1.302

The views carry no on-chip variation derate, rst_n has a setup arc only, and test_mode and scan_en have none, as
doc/integration.rst says.

Pin comparison
--------------

``make handoff-b`` wrote the comparison of A's and B's final DEF files::

   compare-pins: build/flow_a/final.def: 131 signal pins, 2 supply pins left out, die [(0, 0), (0, 2124360), (1273920, 2124360), (1273920, 1168020), (2123040, 1168020), (2123040, 0)]
   compare-pins: build/flow_b/final.def: 131 signal pins, 2 supply pins left out, die [(156000, 0), (156000, 2124360), (1273920, 2124360), (1273920, 1168020), (2123040, 1168020), (2123040, 0)]
   compare-pins: 125 south and notch pins compared for position, layer and shape
   compare-pins: A west edge from the top: ring_clk, ring_rst_n, ring_shift, ring_update, ring_in, ring_out
   compare-pins: B west edge from the top: ring_clk, ring_rst_n, ring_shift, ring_update, ring_in, ring_out
   PASS compare-pins: south and notch pins equal in A and B, ring pins in order on both west edges

Checks beside the release
-------------------------

These ran on the release layouts or on R1's output with scripts committed after 03b9c75:

- ``make supply-currents`` (commit ba1a10c) on R1's IR-drop analysis: the worst supply segment is a Metal1
  rail at 13.1 % of its 0.44 mA average limit in A and 12.5 % in B, at the workload's power.
- The stricter antenna deck of the closing notes, on the GDS files of S7 (the same layouts), about 20
  minutes each: B has no finding, and A has the same two gates as in S4, at (32.3, 987.2) and
  (32.3, 989.1) um, each at a cumulative ratio of exactly 200 from Metal1 to Metal3, the limit, and below
  the 220 that may stand.

Not checked
-----------

Density (the sign-off command does not check it, and the GDS has no fill), the inside of the memories
(black boxes in LVS), crosstalk, signal electromigration, the timing effect of fill, and scan capture and
fault coverage (doc/integration.rst, section "What was not analysed").

After the release
-----------------

Commits 516c0fd and 6b91527 moved the layout tool's extraction option out of the flow scripts into the
tool setup. Both layouts rebuilt from 6b91527 in the working tree gave final DEF files and netlists
byte-identical to R1's, and ``make handoff handoff-b`` gave the same abstract, timing views, netlist and
SPEF of both revisions, so R1's sign-off results hold for that commit too.
