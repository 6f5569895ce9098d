R2: release 1.1 from a fresh clone of 177ed5c
=============================================

Release 1.1 is commit 177ed5c. Its files were cloned into an empty folder, with the project's build folder
empty and the locked limits beside it, and everything below ran there. The lock check, testbench and its
cases included, passed in every run that has it.

Layouts
-------

``make -j2 THREADS=4 signoff`` first laid out both revisions. The final DEF files are byte-identical to those
of run G3 in the working tree, whose partial sign-off S8 recorded runs/signoff.csv. OpenROAD's routing check
finds no marker in either revision (release 1.0 had one in A).

make signoff
------------

``make -j2 THREADS=4 SIGNOFF_JOBS=5 signoff`` laid out both revisions (about 580 s), ran both whole sign-off
runs side by side at 5 cores each, then the own checks, and ended in 4,128 s::

   PASS  lvs          12 of 12 items passed, 1440 s                     (A)
   PASS  mutants      2 of 2 items passed, 2314 s                       (A)
   PASS  drc          3 of 3 items passed, 3482 s                       (A, the kit's extra rules included)
   PASS  frozen       3 of 3 items passed, 466 s                        (B, against A's final layout)
   PASS  goals        4 of 4 items passed, 0 s                          (A and B, the 20.0 mW workload goal included)
   PASS  record       16 of 16 items passed, 0 s                        (A and B)
   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults
   check_floorplan: starting utilization 50.13% (493259 um2 cells, 1344489 um2 macros, 3665747 um2 core)
   check_floorplan: starting utilization 55.10% (493259 um2 cells, 1344489 um2 macros, 3335526 um2 core)
   PASS xcheck: the RTL and the synthesized netlist reset every control output
   PASS scan-sim: all 8 chains shift
   PASS compare-pins: south and notch pins equal in A and B, ring pins in order on both west edges
   PASS equiv revisions: B equal to A
   PASS supply-currents: the worst segment carries 12.8% of its limit      (A, workload power)
   PASS supply-currents: the worst segment carries 10.3% of its limit      (B, workload power)
   PASS clock-report a: every clock within its skew limit at every corner
   PASS clock-report b: every clock within its skew limit at every corner
   signoff: illiniza_a exit 0, illiniza_b exit 0, own checks exit 0

The record check passed against runs/signoff.csv as S8 recorded it. The figures of both runs are:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - setup slack, func, slow / typical / fast
     - +0.893 / +1.896 / +2.478 ns
     - +0.762 / +1.940 / +2.506 ns
   * - hold slack, func, slow / typical / fast
     - +0.342 / +0.232 / +0.114 ns
     - +0.353 / +0.195 / +0.100 ns
   * - setup slack, shift, slow
     - +10.55 ns
     - +11.18 ns
   * - clock latency (mean), skew, port skew
     - 2.14, 0.248, 0.158 ns
     - 1.92, 0.252, 0.179 ns
   * - power on the whole workload run
     - 18.55 mW
     - 18.69 mW
   * - IR drop, worst rail
     - 0.080 %
     - 0.042 %
   * - cells synthesized / placed, standard-cell area
     - 27,190 / 37,980, 674,349 um2
     - 27,190 / 38,012, 676,341 um2

Global routing left 29 gcell edges in A and 33 in B over the router's adjusted capacity, each by a track,
and all with free tracks. Detailed routing closed both, and OpenROAD's routing check found no marker.

Release runs
------------

While the whole runs ran, ``signoff run signoff/illiniza_a.toml --release`` and the same for B ran side by
side at 2 cores each, from 580 s into the run. Both passed, A in 3,412 s and B in 3,332 s::

   PASS  drc          3 of 3 items passed, 2807 s                       (A)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 3405 s                       (A)
           note: survivor 96 (control): rtl/weight_loader.sv:112: u_weight_loader.word_beat inverted ...
           note: survivor 107 (control): rtl/sram_64x64.sv:15: u_hidden_memory.read_enable stuck at 1
           note: survivor 109 (control): rtl/sram_512x64.sv:15: '~write' stuck at 1 in 'enable & ~write' ...
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults

At a release the sign-off command leaves the kit's extra DRC rules out above 10,000 cells. Those rules
ran, and passed, in the whole runs of make signoff on the same GDS files. The command refuses ``--record``
together with ``--release``, so runs/signoff.csv keeps S8's figures, which every figure of the release runs
equals.

Survivors 96 and 109 are the two of release 1.0 (tb/README.rst). Survivor 107 is new in the draw: the
hidden memory's read enable stuck high, so the macro also reads the word that it writes. The hidden
transfer uses its capture register only in the reload's read cycles, so no port changes in any cycle.
Release 1.0's run set the same mutant aside by the command's rule for reads that no output uses. The
testbench and its description are locked for this release, so the survivor is listed in doc/release.rst.
The mutant draw also hit the new gating logic twice: the loader gate's reset term inverted was caught by
the one_layer run, and lane 1's port gate enable stuck high was set aside as a change to a power-saving
enable alone.

Power windows
-------------

``make power-windows`` ran the idle and frame window configurations of both revisions, each with the lock,
design, bench, size, placement, power, IR-drop and goals checks, and then the supply-current check on each
frame run's IR results. The windows are those of run P1 (idle: clock edges 9154 to 9336 of the workload
run, 77,803.9 to 79,359.4 ns; frames: edges 9401 to 13756, 79,903.4 to 116,929.4 ns). Gating adds no cycle,
so the workload run's timeline is that of 1.0, edge for edge.

All four runs passed their eight checks, and ``make power-windows`` passed in 1,103 s::

   goals: 1.1313 (at most 2)                                            (A, idle window)
   goals: 1.1324 (at most 2)                                            (B, idle window)
   drop/VDD: 0.06425 % (at most 3), 0.771 mV at rebuffer7962            (A, frames)
   drop/VSS: 0.080833 % (at most 3), 0.97 mV at clkbuf_3_1_0_clk        (A, frames)
   drop/VDD: 0.062583 % (at most 3), 0.751 mV at _42517_                (B, frames)
   drop/VSS: 0.060583 % (at most 3), 0.727 mV at _42282_                (B, frames)
   PASS supply-currents: the worst segment carries 17.2% of its limit   (A, frames)
   PASS supply-currents: the worst segment carries 16.6% of its limit   (B, frames)
   PASS power-windows: idle and frame power of A and B, with their IR drop and supply currents

The idle power is 1.131 mW (A) and 1.132 mW (B), and the frame power 50.62 and 50.90 mW. In the idle
window the IR drop is 0.034 % and 0.079 % on A's rails and 0.027 % and 0.038 % on B's. The drop does not
scale with the window's power: the worst point of A's VSS in the idle window lies under a clock buffer of
the free-running tree, which runs in every window. Why the static analysis gives nearly the same drop
there at 1.1 mW as over the frames at 50 mW was not traced.

Power before and after
----------------------

The sign-off's power figures at the typical corner, from run P1 (1.0, on R1's layouts) and run R2 (1.1):

.. list-table::
   :header-rows: 1

   * - Window
     - 1.0, A
     - 1.1, A
     - 1.0, B
     - 1.1, B
   * - idle (183 cycles)
     - 19.26 mW
     - 1.131 mW
     - 19.72 mW
     - 1.132 mW
   * - whole workload run (13,766 cycles)
     - 29.47 mW
     - 18.55 mW
     - 30.01 mW
     - 18.69 mW
   * - four frames (4,356 cycles)
     - 49.56 mW
     - 50.62 mW
     - 50.15 mW
     - 50.90 mW

``make power-breakdown`` sums power/instances.tsv by kind. Revision A, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - idle, 1.0
     - idle, 1.1
     - workload, 1.0
     - workload, 1.1
     - frames, 1.0
     - frames, 1.1
   * - registers
     - 12.8
     - 0.355
     - 14.5
     - 7.83
     - 18.6
     - 18.06
   * - clock tree buffers
     - 6.1
     - 0.726
     - 6.1
     - 3.56
     - 6.1
     - 7.85
   * - memories
     - 0.003
     - 0.003
     - 4.8
     - 3.56
     - 16.2
     - 16.20
   * - clock gates
     - 0.31
     - 0.026
     - 0.31
     - 0.172
     - 0.31
     - 0.415
   * - other logic
     - 0.02
     - 0.021
     - 3.8
     - 3.42
     - 8.3
     - 8.10

In the idle window of 1.1 the clock tree down to the gates draws 0.73 mW, the configuration receiver
0.22 mW, the configuration ring 0.09 mW (it shifts a configuration in during the window), and every gated
unit 0.01 mW or less::

   u_config_receiver           152     0.217   19.2%
   u_config_ring               613     0.085    7.5%
   u_feature_input              28     0.030    2.7%
   clock tree                 1612     0.726   64.1%
   total                    144797     1.131

A frame draws about 1 mW more than in 1.0. Every gate is open during a frame, so the gates save nothing
there, and the tree has 1,612 buffers against 1,497, with the gates and trim buffers in its paths. The
gates save power in the idle time and the boot load, where most of the workload run is spent.

The sign-off counts the memories low. Each memory's accesses are unchanged, and by their Liberty energies
the ten memories draw 13.87 mW over the workload run and 33.92 mW over the frames (doc/integration.rst,
section "Memory accesses and energy"), against 3.56 and 16.20 mW in the report. With that correction the
workload run would draw about 28.9 mW in A and a frame about 68.3 mW. The targets of 2.0 mW idle and
20.0 mW workload are met on the sign-off's own figures, which are what its goals judge.

Worst paths
-----------

The worst setup and hold paths of both revisions, from the sign-off's timing reports of run S8 on the same
layouts:

.. list-table::
   :header-rows: 1

   * - Revision, check
     - Path
     - Slack
     - Cause
   * - A, setup, func, slow
     - frame_start to the enable of u_vector_file's root clock gate
     - +0.893 ns
     - A clock-gating check. frame_taken opens every engine gate in the cycle in which it is taken. The
       input arrives 4.6 ns after a register near the mean clock arrival (2.25 ns), and the vector file's
       root gate, which feeds the 176 bank gates, is reached only 0.45 ns into the tree, so the enable has
       1.66 ns after uncertainty and the gate's setup time, and takes 0.77 ns.
   * - B, setup, func, slow
     - u_result_output.words_loaded[2] to result_data[30]
     - +0.762 ns
     - The output word select takes 32 of the 1,024 shadow bits by words_loaded. Its select lines fan out
       through seven sg13g2_buf_1 (2.3 ns), and one sg13g2_nand4_1 drives 117 fF across the vector file
       (1.80 ns at a 2.1 ns transition). Repair left the weak cell because the path met timing. This is the
       structure of R1's worst path in B (words_loaded[1] to result_data[3], +0.563 ns).
   * - A, hold, func, fast
     - u_lane2.weight[3][0] to the scan input of u_lane2.weight[3][3]
     - +0.114 ns
     - A scan stitch with no logic between neighbouring registers below lane 2's datapath gate. The capture
       register sits on a leaf 0.16 ns later than the launch register's, and hold repair stops at its margin
       of 0.1 ns.
   * - B, hold, func, fast
     - u_lane2.memory_data[8] to A_DIN[8] of u_lane2.u_weights_layer1
     - +0.100 ns
     - The macro's input hold time (0.357 ns at the fast corner) against its own input register. At the
       fast corner the memory's clock lead over its registers shrinks to about 0.01 ns on this pin, and hold
       repair added delay cells up to its margin of 0.1 ns.

Clock tree
----------

``make clock-report`` on the routed databases, slow corner, extracted wires with 1.12 times the
capacitance::

   clk       slow          5600   2.103   2.192   2.381   0.278   0.300  ok      (A)
   clk       typical       5600   1.298   1.367   1.455   0.156   0.300  ok
   clk       fast          5600   0.831   0.888   0.926   0.095   0.300  ok
   clock gates   slow       191   0.478   1.539   1.814
   clk       slow          5600   1.878   1.966   2.160   0.283   0.300  ok      (B)
   clk       typical       5600   1.192   1.241   1.333   0.141   0.300  ok
   clk       fast          5600   0.793   0.826   0.872   0.078   0.300  ok
   clock gates   slow       191   0.338   1.261   1.590

The clock gates are listed apart from the registers. B's worst setup path is now inside
u_result_output as in 1.0, and its slack rose from +0.563 to +0.762 ns with the new tree.

Antenna
-------

The stricter antenna deck of the closing notes (the kit's antenna deck with diodes counted only where
they protect a gate) ran on both GDS files outside the sign-off command.

Each GDS took about 21 minutes. The deck checked its 31 rule categories and reported no item on either
revision. Release 1.0's A had two gates at a ratio of exactly 200, the limit, and the new layout of A has
none. The same deck, built the same way, ran on the GDS files of the working tree, which hold the
same shapes as R2's (their DEF files are byte-identical).

Views
-----

``make THREADS=4 handoff handoff-b`` wrote the views of both revisions in 63 s, each corner's timing view
and constraints in a layout session of its own, and ``make read-views`` read them all back in 17 s::

   read-views: illiniza_b fast func: illiniza_b_fast_func.sdc read alone, without warnings
   read-views: illiniza_b fast func: setup +2.582 ns, hold +0.141 ns; ports: input setup +2.582, input hold +0.191, output setup +3.104, output hold +0.201 ns
   PASS read-views: every view and constraints file of A and B was read

``make read-views-cases`` then failed the two bad constraints files, as it must::

   FAIL read-views: illiniza_a slow func: input hold slack -0.687 ns at feature_data[31] to u_vector_file.input_group[22].entries[31]$_DFF_P_/D
   FAIL read-views: illiniza_a slow func: signoff_source.sdc cannot be read alone: Error: signoff_source.sdc, 16 source .../sdc.tcl: the file reads another file
   PASS read-views-cases: the file with the fast corner's arrival misses hold and the one that sources the sign-off's procedures is refused

The mean clock arrivals that the constraints files hold are listed in doc/integration.rst, section
"Views". The views, with the first 16 digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - A, bytes
     - A, SHA-256
     - B, bytes
     - B, SHA-256
   * - GDS
     - 54,245,328
     - 98832874ad25cfca
     - 52,210,394
     - 8dbc0005dad0d3fb
   * - LEF abstract
     - 639,021
     - 85f68a28cf527341
     - 592,189
     - 03d9f5ad7fbd59eb
   * - netlist
     - 8,940,672
     - 35fc54e915b0cffc
     - 8,131,070
     - 53e23d3f82e8f7cf
   * - SPEF
     - 62,251,444
     - 341897e1126ce62b
     - 63,396,237
     - 5c080a7321642523
   * - timing view, slow
     - 434,252
     - 33a1103185b7e3df
     - 431,597
     - d0a28e014556795a
   * - timing view, typical
     - 435,233
     - e98f1e86bd791ff2
     - 434,055
     - 39d0b560ce24b0f9
   * - timing view, fast
     - 434,612
     - 1f92663a1f5e6157
     - 434,786
     - 23bcdf1aa1329f34
   * - constraints, func, slow / typical / fast
     - 4,756 / 4,754 / 4,755
     - e7e21a5b73f13695 / ffa99d1f9638f407 / c8cf33d657906332
     - 4,756 / 4,754 / 4,755
     - 3b24379246c59f7f / 9e373928c9668a08 / 1c1616737c3272c6
   * - constraints, shift, slow / typical / fast
     - 4,763 / 4,760 / 4,761
     - 142f58f2f3c8266f / ddc8d552af9a2366 / 88838281435f6510
     - 4,761 / 4,760 / 4,761
     - eba72b67f568642b / 42224c14f42138e3 / d649db86c68b163f

The GDS carries the date of its writing, so a rebuild gives other GDS checksums with the same shapes.

After the release commit
------------------------

Two failing cases of the project's own checks did not fail for the right reason at 177ed5c, and were
repaired afterwards without touching the design or the layouts:

- ``make xcheck-bad`` (CI's reset_xcheck_bad) ran a copy of the result output with release 1.0's ports,
  which stopped the simulation on the new ports. Commit 2be28b9 copies the gated module, and the check
  now fails on result_valid unknown after reset.
- ``make clock-report-skewed`` swapped a routed leaf for a delay cell, whose pins lie off the routed wires,
  and extraction refused the open nets. Commit d26f38d lays A out with the tree as the builder left it
  (``CTS_TRIM_ROUNDS=0``), and the report fails on it at 0.333 ns. With the default of three rounds, both
  revisions rebuilt at d26f38d with final DEF files byte-identical to R2's.

Not checked
-----------

- Density and fill were not checked, and the timing is signed off without fill.
- Crosstalk, signal electromigration, scan capture and fault coverage were not analysed.
- The cause of the memories' low power figure in the sign-off's report was not traced beyond the
  comparison in doc/integration.rst.
- Which exception reaches each of the 30 new excepted endpoints was not traced.
