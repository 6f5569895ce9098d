P2: memories counted at their accesses, on the layouts of release 1.1
=====================================================================

The sign-off's power check weights each memory's A_CLK energy by the separate probabilities of A_MEN and
A_REN or A_WEN, as if those pins were independent. A read raises A_MEN and A_REN together, so the check
counted 3.56 of the ten memories' 13.87 mW over the workload run and 16.2 of 33.9 mW over the frames in run
R2, and the 20.0 mW workload target was met on that figure alone. Every power configuration now adds the
rest to each memory with ``power.macro_mw``, and scripts/memory_power.py holds the ten memories' figure of
each run to the access table within 1 %.

Every run used the routed layouts of release 1.1 in build/flow_a and build/flow_b, whose final DEF files
are those of run R2 (SHA-256 eaa41d8a1275baf5 and 21ea2c47474be329, as R2's reports list them). No layout
was rebuilt. The runs were::

   make idle-window IDLE_WINDOW_DIR=build/p2_idle_window
   make memory-accesses IDLE_WINDOW_DIR=build/p2_idle_window
   make power-windows POWER_WINDOW_OUT=build/signoff/p2_illiniza
   signoff run signoff/illiniza_a.toml --only lock,design,bench,size,placement,power,ir,goals -j 2 --out build/signoff/p2_illiniza_a
   make memory-power-cases

with the last sign-off run side by side with the same for B, two runs at a time throughout.

Access table
------------

``make idle-window`` counts, at each clk edge of the testbench's workload run on the RTL, the memories
whose enable is high, split by their write input and by the phase of the run. ``make memory-accesses``
sums the phases into the sign-off's windows and writes signoff/memory_accesses.tsv. The frame phases run
on to the end of the run, and the last access falls at edge 13755, inside the frame window (edges 9401 to
13756), so the frame window holds every access of the frames. The idle phase has none.

.. list-table::
   :header-rows: 1

   * - Memory
     - Workload run, reads / writes
     - Frames, reads / writes
     - Idle window
     - Read / write energy (pJ)
   * - weight memory, each of eight
     - 2,048 / 512
     - 2,048 / 0
     - 0 / 0
     - 68.8967 / 80.0160
   * - unit-state memory
     - 1,024 / 1,540
     - 1,024 / 1,024
     - 0 / 0
     - 49.6340 / 63.4365
   * - hidden memory
     - 128 / 256
     - 128 / 128
     - 0 / 0
     - 39.0507 / 50.4983

The energies are the rise_power of A_CLK under ``A_MEN & !A_WEN & A_REN`` and ``A_MEN & A_WEN & !A_REN`` in
the kit's Liberty at typ_1p20V_25C, the corner that the power check reports (``corner typ_1p20V_25C`` in
its total item) and whose cell Liberty its script reads. The check reads them from the kit's files in every
run, with the unit from capacitive_load_unit and voltage_unit (1 pF x (1 V)^2 = 1 pJ).

The unit-state memory has 1,540 writes over the workload run, where P1 counted 1,536 on release 1.0. The
probe puts 255 of them in the state clear and 261 in the boot load, against 255 and 257 in 1.0. A second
probe that printed every write of that memory before the first frame, run on the RTL of 1.0 (03b9c75) and
of the working tree, shows four more writes in 1.1, all to address 255 at edges 298 to 301, right after
the clear's last write at edge 297. The bench passes, and the four writes add 0.25 nJ to a reset. Their
cause in the gated RTL was not traced.

Values
------

Each value is the access power of one memory less the check's own figure for it, averaged over the
memories of its kind, from the power/instances.tsv of R2's runs on the same layouts. P2's runs gave the
same own figures, and the values that they print equal those set (mW):

.. list-table::
   :header-rows: 1

   * - Memory
     - A, workload
     - B, workload
     - A, frames
     - B, frames
   * - RM_IHPSG13_1P_512x64_c2_bm_bist, each of eight
     - 1.1589
     - 1.1592
     - 1.9944
     - 1.9951
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 0.9396
     - 0.9399
     - 1.6307
     - 1.6315
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 0.0947
     - 0.0947
     - 0.1382
     - 0.1381

The workload values stand in signoff/illiniza_a.toml and illiniza_b.toml, which the new
illiniza_a_workload.toml and illiniza_b_workload.toml include, so the whole sign-off and the workload
window count the same power. The frame values stand in the frame configurations. The idle window has no
access, and the command refuses a value of zero, so its configurations add nothing.

Sum check
---------

The check matches the configuration's window to the table, requires the run's workload_ns to equal the
window's length, and requires the run's macro_power_mw to equal the memories' own figures plus the
configuration's values within 0.001 mW, so that the values it judges are those the run used. It then holds
each kind of memory and all ten to the accesses within 1 %. ``make power-windows`` passed in 1,605 s::

   PASS memory-power: illiniza_a_frame: the 10 memories count 33.923 mW, their accesses 33.923 mW, each kind within 1%
   PASS memory-power: illiniza_b_frame: the 10 memories count 33.923 mW, their accesses 33.923 mW, each kind within 1%
   memory-power: 1 x RM_IHPSG13_1P_64x64_c2_bm_bist: counted 0.153 mW, accesses 0.153 mW (-0.02%)
   PASS memory-power: illiniza_a_workload: the 10 memories count 13.870 mW, their accesses 13.870 mW, each kind within 1%
   PASS memory-power: illiniza_b_workload: the 10 memories count 13.870 mW, their accesses 13.870 mW, each kind within 1%
   PASS supply-currents: the worst segment carries 17.2% of its limit
   PASS supply-currents: the worst segment carries 17.1% of its limit
   PASS power-windows: idle, frame and workload power of A and B, with their memory power, IR drop and supply currents

The largest deviation of any kind of memory in the four runs is 0.02 %, the rounding of the values to
0.1 uW. Every instances.tsv of P2 is identical to that of the same window in R2, since the values are added
after the table is written. The command of ``make memory-power`` ran by hand on the whole configurations'
runs of P2::

   PASS memory-power: illiniza_a: the 10 memories count 13.870 mW, their accesses 13.870 mW, each kind within 1%
   PASS memory-power: illiniza_b: the 10 memories count 13.870 mW, their accesses 13.870 mW, each kind within 1%

``make memory-power-cases`` passed. Its good case is A's frame run cut down to the memories and three other
cells, and its bad case adds each memory's whole access power, as a value taken from the access table
would, so that the accesses count twice::

   FAIL memory-power: illiniza_a_frame: ... all 10 memories counted 50.122 mW against 33.923 mW at the accesses (+47.8%)
   PASS memory-power-cases: the good frame run counts its accesses and the one that counts them twice fails

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A, R2
     - A, P2
     - B, R2
     - B, P2
   * - power, idle window
     - 1.131 mW
     - 1.131 mW
     - 1.132 mW
     - 1.132 mW
   * - power, four frames
     - 50.62 mW
     - 68.35 mW
     - 50.90 mW
     - 68.63 mW
   * - power, whole workload run
     - 18.55 mW
     - 28.85 mW
     - 18.69 mW
     - 29.00 mW
   * - ten memories, frames / workload run
     - 16.20 / 3.56 mW
     - 33.92 / 13.87 mW
     - 16.19 / 3.56 mW
     - 33.92 / 13.87 mW
   * - IR drop VDD / VSS, idle window
     - 0.034 / 0.079 %
     - 0.034 / 0.079 %
     - 0.027 / 0.038 %
     - 0.027 / 0.038 %
   * - IR drop VDD / VSS, four frames
     - 0.064 / 0.081 %
     - 0.064 / 0.081 %
     - 0.063 / 0.061 %
     - 0.063 / 0.061 %
   * - IR drop VDD / VSS, whole workload run
     - 0.034 / 0.080 %
     - 0.034 / 0.080 %
     - 0.042 / 0.040 %
     - 0.042 / 0.040 %
   * - worst supply segment at the frame power
     - 17.2 %
     - 17.2 %
     - 16.6 %
     - 17.1 %
   * - worst supply segment at the workload power
     - 12.8 %
     - 12.8 %
     - 10.3 %
     - 10.3 %

The workload power's supply currents were read with the command of ``make supply-currents`` on the whole
configurations' runs of P2. The idle runs are unchanged, since they add nothing. Every drop stays within 3 %, and the memories' extra
17.7 mW over the frames moved no worst point (below).

Workload target
---------------

The workload runs now miss their goal, which signoff/pending holds open::

   OPEN  goals        3 of 4 items passed, 0 s
           fail power_mw: 28.853 (at most 20) [open: 28.9 mW with every memory at its accesses (run P2), ...]
   SIGNOFF PARTIAL illiniza_a_workload (not signed off): 7 passed; open: goals; not run: ...

By the access table the target is out of reach of clock gating. The memories' accesses take 13.9 mW of the
run. The frames' other power is 68.35 - 33.92 = 34.4 mW in A over 37.0 of the run's 117.0 us, which adds
10.9 mW to the run's average, so 24.8 mW stand before the boot load and the idle time draw anything (11.0
and 24.9 mW in B). The target was set on the check's own memory figure.

signoff/pending holds a row for each revision under ``illiniza_a_workload:goals:power_mw`` and
``illiniza_b_workload:goals:power_mw`` with the corrected figure and this arithmetic, and a 'tool:' row
under ``illiniza_*_workload:goals:power_mw`` that says what the check was seen to do. Its key covers the
same failing item, so that it stands on its own line and is removed when the goal is met or changed, and
it comes first in the file, so that a run prints the revision's row. A 'tool:' row under a key that covers
nothing would only add a note to every run. ``make power-windows`` takes SIGNOFF PARTIAL from a workload
run only if power_mw is the one missed item and is listed open, and requires every other window run to
have nothing open.

The main configurations keep the specification's limits and the workload values, so their power figure
is the workload run's: 28.853 mW in A and 28.998 mW in B. Both runs passed their eight checks, the goals
with the step count and the die area alone::

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_step_cycles=1057 synth_cells=27190 die_area_um2=4.5101e+06 core_area_um2=4.4778e+06 cell_area_um2=6.7435e+05 power_mw=28.853

runs/signoff.csv still records R2's 18.5472 and 18.69 mW, so the record check of a whole sign-off run
will fail on power_mw until the figures are recorded again, which the layouts of release 1.2 need anyway.

IR drop of the idle window
--------------------------

In R2, A's idle window (1.13 mW) read 0.079 % on VSS and the frames (50.6 mW) 0.081 %. The analysis takes
each window's own power: the command's script gives each instance its power of the window, and the
solver's logs show it::

   Total power      : 1.13e-03 W                                     (idle, VSS)
   Average IR drop  : 3.80e-06 V
   Worstcase IR drop: 9.51e-04 V
   Total power      : 5.06e-02 W                                     (frames, VSS)
   Average IR drop  : 1.20e-04 V
   Worstcase IR drop: 9.70e-04 V

Averaged over every instance pin, the drop grows from 0.0036 to 0.098 mV on VSS and from 0.0030 to 0.095
mV on VDD. The worst point is local. The idle window's worst VSS pins are on ROW_296_1 (y = 1,122.66 um),
which runs from x = 3.84 to 159.84 um and stops at the halo of u_lane2.u_weights_layer0. Its VSS rail meets
a strap only at x = 73.04 um, since the next VSS strap (171.44 um) lies over the memory.
clkbuf_leaf_2_clk, an sg13g2_buf_16 of the free-running tree at x = 108.7 um, draws 0.068 mW in every
window, and its 56.4 uA flow 35 um west along the Metal1 rail to that strap::

   Metal1,97.9200,1122.6600,Metal1,100.8000,1122.6600,5.637e-05       (VSS.current.csv, idle)
   FILLER_295_144,VSS,Metal1,74.8800,1122.6600,0.000437                  (VSS.voltage.csv, idle)
   FILLER_295_176,VSS,Metal1,90.2400,1122.6600,0.000731
   clkbuf_leaf_2_clk,VSS,Metal1,108.7200,1123.0490,0.000951

About 0.51 mV falls along the rail and 0.44 mV in the via stack and the strap. East of the buffer the rail
carries no current, and every pin on it reads 0.951 mV. The frame run reads the same voltages there to
0.001 mV. The frames' worst point, 0.970 mV, lies at the east end of ROW_162_1 beside the column of lane
memories in A, where clkbuf_3_1_0_clk and clkbuf_2_2_0_clk draw 42.6 uA through 50 um of rail from the
strap at x = 1,253.84 um. It reads 0.950 mV in the idle window. B's worst VSS point in the idle and
workload runs is clkbuf_2_2_0_clk, at the same place beside B's column of lane memories.

So each window's analysis takes its own power, and the worst drop is set by single tree buffers on rails
fed from one side, whose current does not change between windows. In P2 the frame runs' solver took the
corrected 6.83e-02 W, and the memories' added power doubled
the drop at their own supply pins (from 0.037 to 0.078 mV at a weight memory's VSS pin over the frames) and
left every worst point in place.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make idle-window``, the probe's simulation
     - 2 s
   * - ``make power-windows``, six runs two at a time at -j 2
     - 1,605 s (power 256 to 283 s, IR drop 483 to 546 s a run)
   * - whole configurations of A and B, side by side
     - 525 s (power 266 and 274 s, IR drop 522 and 507 s)

Not checked
-----------

- The access counts come from the RTL under the simulator, not from the netlist run that the sign-off
  counts. They agree with its cycle counts and run length, as in P1.
- Only the clock energy of an access is counted. Each memory's total is set to that energy, so the
  Liberty's energies of its address, data and mask pins, of A_WEN high with A_MEN low and its leakage
  (0.4 uW a weight memory) add nothing on top.
- Power is at the typical corner alone, and the IR drop is static at each window's average power, so the
  current of a frame's bursts of reads was not checked.
- make signoff and its own checks were not run, nor the record check. ``make memory-power`` was not run as
  a target, because it reads build/signoff/illiniza_a and _b, and the same command ran by hand on this
  run's whole configurations.
- The values were derived on the layouts of release 1.1 and must be derived again on those of 1.2.
- The cause of the four extra writes of the unit-state memory was not traced in this run. It was traced later
  with ``make enable-hold`` and stands as finding 27 of the design review.
