P1: power of release 1.0 over the workload, an idle stretch and the frames
==========================================================================

Release 1.0 (commit 03b9c75) was measured with the sign-off command's own power and IR-drop checks over
three stretches of the testbench's workload run: the whole run, an idle stretch between the boot load and
the first frame, and the four frames. Every run used the routed layouts of run R1 in a clone of 03b9c75,
with the window configurations of this run copied into its signoff folder and run from its root::

   signoff run signoff/illiniza_a_idle.toml --only power,ir -j 2 --out build/signoff/p1_a_idle
   signoff run signoff/illiniza_a_frame.toml --only power,ir -j 2 --out build/signoff/p1_a_frame

and the same for B, two runs at a time. Each window configuration includes the revision's whole
configuration and adds only ``from_ns`` and ``to_ns`` under ``[power]``. The whole-run figures are those of
R1's make signoff, read from its reports.

Windows
-------

The sign-off command runs the workload test with ``+verilator+seed+1 +period_ns=8.5`` and counts activity
between the two times, in ns of simulation time. ``make idle-window`` runs the same bench test on the RTL
in the simulator, with scripts/idle_window_probe.sv bound into the testbench, and prints the clk edge and
time of each event. Its counts match what the bench prints: frame_done rises at edge 296 (the bench's
"frame_done high at cycle 296"), the boot load's last beat is taken at edge 9146 and the core is idle
from the cycle after edge 9149, which is 8,853 cycles after the load started at edge 296, and the run has
13,766 edges and ends at 117,014.4 ns, the sign-off's workload_ns::

   idle-window: reset released at edge 41, state clear over at edge 297, frame_done first high at edge 297
   idle-window: boot load beats at edges 298 to 9146, core idle from edge 9150
   idle-window: ring_update seen at edge 9340, configuration acknowledged at edge 9349
   idle-window: first frame_start taken at edge 9401 (79904.250 ns), last result word taken at edge 13756 (116921.750 ns)
   idle-window: idle stretch at edges 9150 to 9400 (251 edges)
   idle-window: idle window before the ring update from_ns = 77803.900, to_ns = 79359.400 (edges 9154 to 9336)
   idle-window: frame window from_ns = 79903.400, to_ns = 116929.400 (edges 9401 to 13756)
   idle-window: last memory access at edge 13755

Clock edge n is at (n - 0.5) x 8.5 ns, and each window starts and ends at the bench's sample point 0.85 ns
before an edge, where no signal of the design moves.

The idle window runs from edge 9154 to edge 9336 (183 cycles, 77,803.9 to 79,359.4 ns). The probe counts a
cycle as idle when the core is out of reset and its state clear, frame_done is high, no frame runs or is
about to start, no weight record is open, the loader writes nothing, no memory is enabled, and the bench
offers no weight beat, feature word or frame_start and no result word is offered. The stretch from edge
9150 to 9400 meets this. In it the bench writes the next configuration through the ring, so the ring's
shift register moves on ring_clk, and the core acknowledges that configuration at edge 9349. The
window keeps four cycles from the start of the stretch and closes four edges before the core sees
ring_update, so the clk domain's inputs are constant throughout it.

The frame window runs from the edge that takes the first frame_start to the edge that takes the last
result word (edges 9401 to 13756, 4,356 cycles, 79,903.4 to 116,929.4 ns). Every memory access of the
frames falls inside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - power over the workload run, 117,014.4 ns (R1)
     - 29.47 mW
     - 30.01 mW
   * - power over the idle window, 1,555.5 ns
     - 19.26 mW
     - 19.72 mW
   * - power over the frame window, 37,026 ns
     - 49.56 mW
     - 50.15 mW
   * - energy of the four frames
     - 1,835 nJ
     - 1,857 nJ
   * - IR drop at the frame power, VDD
     - 0.076 % (0.909 mV)
     - 0.071 % (0.846 mV)
   * - IR drop at the frame power, VSS
     - 0.064 % (0.763 mV)
     - 0.069 % (0.826 mV)
   * - IR drop at the idle power, VDD / VSS
     - 0.040 % / 0.052 %
     - 0.053 % / 0.042 %
   * - IR drop at the workload power, VDD / VSS (R1)
     - 0.045 % / 0.052 %
     - 0.058 % / 0.045 %

Every IR drop is well within the 3 % limit. The worst points sit at clock buffers or repair buffers, so the
drop follows the local clock load more than the total, and the idle and workload drops on VSS in A are the
same 0.625 mV at clkbuf_7_67__f_clk. From the reports of A's frame run::

   PASS  power        4 of 4 items passed, 262 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 79903.4 to 116929 ns of the run's 117014
   PASS  ir           2 of 2 items passed, 529 s
           note: static, with ideal supplies: VDD at the 381 points of power.sources; VSS at the 361 points of power.sources
   drop/VDD: 0.07575 % (at most 3), 0.909 mV at rebuffer6922 (657.63, 1345.51)
   drop/VSS: 0.063583 % (at most 3), 0.763 mV at _42301_ (525.623, 1840.53)
   SIGNOFF PARTIAL illiniza_a_frame (not signed off): 2 passed; not run: lock, design, ...

and of B's idle run::

   drop/VDD: 0.05275 % (at most 3), 0.633 mV at clkbuf_leaf_121_clk (998.86, 150.708)
   drop/VSS: 0.041833 % (at most 3), 0.502 mV at clkbuf_6_6_0_clk (1839.32, 412.322)
   figures: power_mw=19.717

The idle core draws two thirds of the workload's average power. Nearly all of it is clock power: the
clock tree's 6.1 mW in A and the registers' 12.8 mW, which the clock draws at their clock pins while their
data stands still. Only the vector file's registers sit behind clock gates (all 176 of them). Logic and memories draw
about 0.02 mW in the idle window.

Breakdown
---------

``make power-breakdown`` sums each instances.tsv by unit and by kind with scripts/power_breakdown.py and
checks that the sum equals the report's power_mw within 0.005 mW. It did so for all six runs, for example::

   power-breakdown: build/signoff/p1_a_frame/power/instances.tsv: the instances sum to 49.563 mW, the report's 49.563 mW within 0.005 mW
   PASS power-breakdown: 3 tables add up to their reports

The layout is flat, and the instance names carry the hierarchy in three ways:

- Registers, clock gates and memories keep their RTL path, such as
  ``u_vector_file.hidden_group[0].entries[0]$_DFF_P_`` or ``u_lane0.u_weights_layer0.u_macro``, so the part
  before the first dot is their unit. u_hidden_memory is a unit of its own, a memory at the top.
- The tree builder's buffers are named ``clkbuf_*``, and each memory's lead buffer
  ``<path>_clock_lead_buffer``. Fill cells are ``FILLER_*``, and antenna diodes are ``ANTENNA_*`` from the
  router and ``memory_diode_*`` on the memory pins.
- Synthesis names its logic cells ``_N_`` and the layout tool names its repair buffers ``rebufferN``,
  ``holdN``, ``fanoutN``, ``load_slewN``, ``max_capN``, ``inputN`` and ``outputN``. Such a cell belongs to
  the unit whose named instances its fan-out cone reaches through other such cells, read from the routed
  DEF. A cell whose cone reaches several units or an output port is top-level glue: 1,327 cells in A and
  1,354 in B reach several units.

The kinds follow the cell: registers are the scan flip-flops sg13g2_sdfrbpq_1 and _2 that replace every
register, clock gates are sg13g2_slgcp_1, memories are the RM_IHPSG13 macros, clock tree buffers are the
clock tree's instances above, and every other logic cell of the kit, the tie cells and the repair buffers
included, is other logic. A cell of any other kind, a name of any other form or a line that does not parse
fails the script.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - Unit
     - A, instances
     - A, workload
     - A, idle
     - A, frames
     - B, instances
     - B, workload
     - B, idle
     - B, frames
   * - u_lane0
     - 2,628
     - 3.477
     - 1.851
     - 7.145
     - 2,646
     - 3.484
     - 1.856
     - 7.164
   * - u_lane1
     - 2,753
     - 3.516
     - 1.852
     - 7.235
     - 2,659
     - 3.512
     - 1.856
     - 7.265
   * - u_lane2
     - 2,610
     - 3.528
     - 1.852
     - 7.275
     - 2,709
     - 3.561
     - 1.857
     - 7.330
   * - u_lane3
     - 2,660
     - 3.656
     - 1.852
     - 7.511
     - 2,656
     - 3.664
     - 1.856
     - 7.540
   * - u_state_unit
     - 4,361
     - 2.957
     - 1.997
     - 5.105
     - 4,415
     - 2.979
     - 2.002
     - 5.146
   * - u_hidden_transfer
     - 626
     - 1.097
     - 1.146
     - 1.150
     - 651
     - 1.097
     - 1.148
     - 1.147
   * - u_hidden_memory
     - 378
     - 0.069
     - 0.000
     - 0.202
     - 355
     - 0.069
     - 0.000
     - 0.202
   * - u_weight_loader
     - 645
     - 1.046
     - 0.750
     - 0.764
     - 679
     - 1.059
     - 0.752
     - 0.766
   * - u_sequencer
     - 173
     - 0.321
     - 0.328
     - 0.351
     - 182
     - 0.323
     - 0.329
     - 0.353
   * - u_result_output
     - 1,136
     - 0.217
     - 0.227
     - 0.217
     - 1,160
     - 0.218
     - 0.227
     - 0.220
   * - u_gather_crossbar
     - 8,276
     - 1.431
     - 0.647
     - 3.234
     - 8,238
     - 1.415
     - 0.647
     - 3.181
   * - u_vector_file
     - 6,552
     - 1.226
     - 0.312
     - 2.830
     - 6,699
     - 1.225
     - 0.313
     - 2.827
   * - u_config_receiver
     - 137
     - 0.209
     - 0.216
     - 0.217
     - 144
     - 0.211
     - 0.217
     - 0.220
   * - u_config_ring
     - 605
     - 0.067
     - 0.085
     - 0.068
     - 611
     - 0.067
     - 0.085
     - 0.068
   * - u_feature_input
     - 25
     - 0.031
     - 0.030
     - 0.032
     - 24
     - 0.031
     - 0.030
     - 0.032
   * - u_reset_sync
     - 2
     - 0.010
     - 0.010
     - 0.010
     - 2
     - 0.010
     - 0.010
     - 0.010
   * - clock tree
     - 1,507
     - 6.106
     - 6.100
     - 6.118
     - 1,306
     - 6.536
     - 6.531
     - 6.548
   * - top-level glue
     - 1,401
     - 0.512
     - 0.000
     - 0.099
     - 1,452
     - 0.547
     - 0.000
     - 0.127
   * - antenna
     - 1,384
     - 0.000
     - 0.000
     - 0.000
     - 1,382
     - 0.000
     - 0.000
     - 0.000
   * - fill
     - 107,077
     - 0.000
     - 0.000
     - 0.000
     - 84,045
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 144,936
     - 29.474
     - 19.256
     - 49.563
     - 122,015
     - 30.007
     - 19.717
     - 50.146

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - Kind
     - A, instances
     - A, workload
     - A, idle
     - A, frames
     - B, instances
     - B, workload
     - B, idle
     - B, frames
   * - registers
     - 5,675
     - 14.488
     - 12.823
     - 18.595
     - 5,675
     - 14.582
     - 12.852
     - 18.699
   * - clock tree buffers
     - 1,507
     - 6.106
     - 6.100
     - 6.118
     - 1,306
     - 6.536
     - 6.531
     - 6.548
   * - memories
     - 10
     - 4.781
     - 0.003
     - 16.201
     - 10
     - 4.781
     - 0.003
     - 16.202
   * - clock gates
     - 176
     - 0.311
     - 0.310
     - 0.314
     - 176
     - 0.311
     - 0.310
     - 0.314
   * - other logic
     - 29,107
     - 3.788
     - 0.020
     - 8.335
     - 29,421
     - 3.797
     - 0.021
     - 8.383
   * - antenna diodes
     - 1,384
     - 0.000
     - 0.000
     - 0.000
     - 1,382
     - 0.000
     - 0.000
     - 0.000
   * - fill
     - 107,077
     - 0.000
     - 0.000
     - 0.000
     - 84,045
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 144,936
     - 29.474
     - 19.256
     - 49.563
     - 122,015
     - 30.007
     - 19.717
     - 50.146

The registers' sum equals the report's sequential_power_mw, the memories' its macro_power_mw and other
logic its combinational_power_mw, to the third decimal. The report's clock_power_mw (6.42 mW in A's
workload) is a little more than the clock tree buffers' sum, because it also counts the clock gates.
In the frames each lane draws about 7.2 mW, about 3.6 mW of it in its two weight memories.

Memories
--------

Per frame each weight memory is read 512 times, the unit-state memory is read and written 256 times each
and the hidden memory 32 times each, counted from the RTL's memory enables by the probe. Those accesses at
the kit's typical-corner Liberty energies (68.9 pJ a weight memory read) give 33.9 mW for the ten memories
over the frame window, where the report's instances add up to 16.2 mW in both revisions. The probe
splits the unit-state memory's writes after reset as 255 in the state clear and 257 in the boot load,
because the clear's last write reaches the memory one cycle after the clear phase ends, so each is 256. Over the workload
they give 13.9 mW against the report's 4.8 mW. The report's figure for each memory is lower by 45 % to 66 %,
as "Illiniza-RNN integration notes", section "Memory accesses and energy", sets out per memory. The frame power above
therefore counts the memories about 17.7 mW low.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make idle-window``, the probe's simulation
     - 2 s
   * - A idle and A frame, side by side, -j 2 each
     - 530 s each (power 262 s, IR drop done at 529 s)
   * - B idle and B frame, side by side, -j 2 each
     - 448 s and 449 s (power 226 s and 220 s)
   * - ``make power-breakdown`` on all six runs
     - 18 s

Not checked
-----------

The window times come from the RTL under the simulator, not from the netlist run that the sign-off
counts; they match it in the bench's cycle counts and in the run's end, and the netlist runs cycle for
cycle with the RTL. The simulator printed two warnings of a unique case with no matching item in the
sequencer (rtl/sequencer.sv, line 77), and the bench still passed. These were not followed further.
Glitch power is left out, as the sign-off notes. Power was computed at the typical corner alone, and the IR
drop is static, at each window's average power, so peak current was not checked. The memories' figures in
the report are low, as above, and the sign-off figures were not corrected for it. Neither the unit
breakdown of the flat cells nor the cause of the memories' low figures was checked by another tool.
