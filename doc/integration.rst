Illiniza-RNN integration notes
==============================

These notes are for you if you place Illiniza-RNN in the chip.
The block is flat, has one core clock and one ring clock, and is delivered in two revisions with the same netlist and the same pins on every edge but the west one.

Views
-----

For release 1.5, ``make entry-handoff`` builds the views of each revision into ``build/handoff_entry_a`` and ``build/handoff_entry_b``, from the layouts that ``make entry-layout`` and ``make entry-layout-b`` write, and ``make entry-read-views`` reads them back once with each SPEF of the pair (release run R9).
Release 1.5 puts a gate in front of weight_ready, feature_ready and frame_done and leaves the clock tree, the ports, the pins and the power grid as they were, so the arrivals, pins and grid figures below hold for it, and its parasitics come as a pair as 1.4's do.
Its timing views give those three outputs later than 1.4's, by 1.0 to 2.5 ns at the slow corner in the layout tool's extraction (run E3), and in the shift mode an arc from rst_n to each of them, because test_mode bypasses the reset synchronizer there; use 1.5's views with 1.5's GDS.
For release 1.4, ``make refill-handoff`` builds the views of each revision into ``build/handoff_refill_a`` and ``build/handoff_refill_b``, from the layouts with the new fill that ``make refill-layout`` and ``make refill-layout-b`` write, and ``make refill-read-views`` reads them back once with each SPEF of the pair (release run R8).
Release 1.4 changes the fill of Metal1 to Metal5 alone, so the arrivals, pins and grid figures below hold for it. Its parasitics come as a pair: ``illiniza_a_with_fill.spef``, the layout tool's extraction with the fill as grounded metal, for your setup timing, and ``illiniza_a_without_fill.spef``, without the fill as the sign-off extracts, for your hold timing. Its slow and typical timing views are timed with the fill and its fast view without it.
For release 1.3, ``make eco-handoff`` builds the views of each revision into ``build/handoff_eco_a`` and ``build/handoff_eco_b``, from the ECO layouts that ``make eco-layout`` and ``make eco-layout-b`` write, and ``make eco-read-views`` reads them back (release run R5).
``make handoff`` and ``make handoff-b`` build release 1.2's views into ``build/handoff_a`` and ``build/handoff_b``, from the routed layouts that ``make final`` and ``make final-b`` write.
doc/release.rst names the commit of each release to build them from.
The ECO of 1.3 leaves the clock tree, the ports, the pins and the power grid as they were, so the arrivals, pins and grid figures below, measured on 1.2, hold for 1.3.
Its timing views differ from 1.2's by less than a picosecond on most arcs, but frame_start's setup requirement grows by up to 0.12 ns at the slow corner (A), because frame_start now reaches the state unit's gate through the ECO's multiplexer; use 1.3's views with 1.3's GDS.
The timing views are written at the kit's three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the memories' -55 C views).
The SPEF holds the kit's nominal extraction, and the sign-off timed the slow corner with 1.12 times its capacitance and the fast corner with 0.88 times it.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``illiniza_a.gds``, with the kit's cells and memories merged
   * - abstract
     - ``illiniza_a.lef``, with pins, obstructions clipped to the L and the L-shaped outline on the OVERLAP layer, so the notch is free
   * - timing
     - ``illiniza_a_slow.lib``, ``illiniza_a_typ.lib``, ``illiniza_a_fast.lib``, each written in a session with its corner alone and without the neighbour's driver
   * - netlist
     - ``illiniza_a.v``, the final netlist with scan stitched
   * - parasitics
     - ``illiniza_a.spef``, extracted with the kit's nominal rules, which serve every corner
   * - constraints
     - ``illiniza_a_slow_func.sdc`` and so on, one file for each corner and mode, each read alone (below)
   * - pin comparison
     - ``pins_a_b.txt``, the output of ``make compare-pins``

The timing views hold the block's own arcs from its ports, with the clock tree's latency inside them. They
carry no on-chip variation derate and no clock uncertainty, so apply your own. Time the block with propagated
clocks, because with ideal clocks a timer moves the block's clock pin back by the view's tree latency and sees
the block about 2 ns early. rst_n has a setup arc only, since it is bounded to one clk period and has no hold
check. test_mode and scan_en have no arcs, because the views are written in functional mode.

Revision B's abstract is 1,967.04 um wide, with its origin at its own west edge. Its GDS draws the same cell
from x = 156 um, and the abstract's FOREIGN statement places that layout 156 um west of the macro's origin,
so check that your stream-out honours the offset. Placed 156 um east of where A would stand, B puts every kept
pin exactly where A's is.

The constraints come as one file for each corner (slow, typ, fast) and mode (func, and shift for scan shift), written beside that corner's timing view as ``illiniza_a_CORNER_MODE.sdc``.
Each file holds the project's constraints of its mode with every value resolved, and it reads no other file.
The port budgets count from the mean clock arrival at the block's registers, so each port delay in a file is its budget with the corner's mean arrival added to an input delay or taken from an output delay, against the clock at the port.
A file ends by propagating the clocks, which the delays assume.
Read the file of the corner that you time, with the revision's netlist and SPEF.
A file of another corner moves every port delay by the difference in arrival, about 0.9 to 1.0 ns between the slow and fast corners, which is far more than the inputs' hold margin.

The hand-off measures each mean arrival in the corner's own session, on the delivered SPEF and with the neighbour's driver at the clock ports, as the sign-off counts it, so memories and clock gates are not among the registers.
Port delays against one register of the tree (``-reference_pin``) would follow the corner by themselves, but they name an inner pin, which a timer that reads the block through its timing view does not have and which changes whenever the tree or the clock gating is rebuilt.
Plain delays at each corner are read by every timer, so the delivered constraints use them.
The arrivals below were measured by ``make handoff`` on the release 1.2 layouts of release run R4 (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - A, clk
     - A, ring_clk
     - B, clk
     - B, ring_clk
   * - slow
     - 2.092
     - 0.509
     - 2.130
     - 0.564
   * - typical
     - 1.353
     - 0.328
     - 1.372
     - 0.361
   * - fast
     - 0.917
     - 0.228
     - 0.923
     - 0.249

In these layouts the arrival is the same in both modes. It moves with the extraction, so if you time the block on your own extraction rather than the delivered SPEF, derive the port delays again from the budgets in the interface description. The sign-off, with 1.12 times the nominal capacitance, counts 2.19 ns for A at the slow corner (run R3).

``make read-views`` reads the views back as a chip flow does (``runs/release_1_1.rst`` lists what it read).
It reads each constraints file in a session of its own with the revision's netlist and SPEF and the corner's Liberty, memories included, where any attempt to read another file is refused.
It fails if a command in a file errors or warns, or if any path has negative slack, and it reports the worst setup and hold slack of each file over all paths and over the port paths.

Outline and neighbours
----------------------

The outline is an L whose notch, at the north-east corner, is left for the analysis filterbank.
The feature pins sit on both notch edges within 150 um of the inside corner, so the filterbank's outputs reach them without crossing the block.
The south edge carries the clock, reset, weight, result, frame and test pins, and the west edge carries the configuration ring, in the order ring_clk, ring_rst_n, ring_shift, ring_update, ring_in, ring_out from north to south.
In revision B the west edge is 156 um further east, and every other pin keeps its exact position.

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, 4.92 um wide with a pair every 98.4 um.
TopMetal2 belongs to the chip and is not used inside the block.
Run horizontal TopMetal2 straps over the block, a VDD and VSS pair every 100 um (VDD at y = 25 um plus a multiple of 100, VSS 50 um above), and connect them to the block's straps with vias where they cross.
The block's static IR-drop figure is computed with those crossings as its only feed points, and it must stay within the 3% per rail that the specification gives the block.
The drop in the chip grid above TopMetal2 adds to it, so the chip's own grid needs its own share of the chip-level budget.

Power
~~~~~

The engine runs one step in a burst once per audio frame and idles between frames, and each unit's clock stops while it idles (specification, section "Clock gating").
The sign-off's power check gives these figures at the typical corner (1.20 V, 25 C) over three windows of the testbench's workload run, in release run R3.
Each memory counts at its accesses (next section).
The workload run is 13,766 cycles: the boot load takes 8,853 of them, and four back-to-back two-layer frames take 4,356.
The idle window is 183 cycles between the boot load and the first frame, with no weight beat or frame_start offered, while the ring writes the next configuration.

.. list-table::
   :header-rows: 1

   * - Window
     - A, power
     - B, power
     - A, IR drop VDD / VSS
     - B, IR drop VDD / VSS
   * - idle
     - 1.32 mW
     - 1.25 mW
     - 0.026 % / 0.028 %
     - 0.037 % / 0.024 %
   * - four frames
     - 68.6 mW
     - 68.1 mW
     - 0.087 % / 0.060 %
     - 0.051 % / 0.060 %
   * - whole workload run
     - 29.0 mW
     - 28.8 mW
     - 0.032 % / 0.033 %
     - 0.041 % / 0.026 %

Counted the same way, release 1.0 drew about 38.6 mW (A) on the whole run, 19.3 mW in the idle window and about 67 mW over the frames (run P1, with the memories at their accesses).
The clock gates cut the idle power to about a fifteenth and the workload's by a quarter, but a frame draws as much current as before, because every unit works during a frame.
The idle power rose from 1.13 mW in release 1.1 to 1.32 mW (A), because the clock tree moved the gates to their registers and so runs longer free-running branches (0.94 mW of clock power in A's idle window against 0.73 mW).
Size the supply for a frame, not for the workload's average.
The whole run misses its 20.0 mW target, and no clock gating can reach it: the memories' accesses alone take 13.9 mW of the run, and the frames' other power (34.4 mW over 37.0 of the run's 117.0 us) adds 10.9 mW before the boot load and the idle time draw anything.

In the idle window nearly all of the power is the free-running clock tree down to the gates (0.94 mW in A) and the 56 registers that stay clocked (specification, section "Clock gating").
The block reaches this figure only while its inputs are quiet between frames:

* Keep frame_start low until the next frame. A frame_start taken starts a frame.
* Keep weight_valid low while no record is sent. Each beat offered while weight_ready is high clocks the weight loader for that cycle.
* Keep clk running. The reset synchronizer, the frame control and the configuration crossings need it.

The figure includes the ring shifting a configuration in on ring_clk.

The IR drop is static and counts only the block's own grid from the crossings with the chip's TopMetal2 straps.
Each window's analysis takes that window's own power, and its average drop grows about thirty times from the idle window to the frames (3.8 uV to 120 uV on A's VSS in run R2).
In release 1.1 the worst drop hardly moved between the windows; the paragraphs below trace it on the layouts of run R2. In release 1.2 the idle window's worst drop is a third of the frames' (release run R4), because the tree moved.
The worst drop hardly moves, because it is local to buffers of the free-running clock tree, which draw the same current in every window.
Where a row of cells ends at a memory's halo, the strap crossings of a rail can lie on one side of the row's last stretch only, and a tree buffer there sends its current along the Metal1 rail alone.
In A, clkbuf_leaf_2_clk (sg13g2_buf_16) sits on a rail whose one VSS strap crossing lies 35 um to its west and which ends 51 um to its east at a lane memory's halo. Its 56 uA give the idle window's worst drop, 0.95 mV, and the same 0.95 mV over the frames.
The frames' worst point, 0.97 mV, lies at two tree buffers at the end of a rail beside the other lane memories, and it reads 0.95 mV in the idle window.
The memories' access power doubles the drop at their own supply pins, to about 0.1 mV, and moves no worst point (run P2).
``make power-windows`` holds each supply segment's current at the frame power to the kit's average limits, and ``make supply-currents`` does the same at the workload's power.
At the frame power the worst segment carries 15.8 % of its limit in A and 17.1 % in B (release run R4).

Memory accesses and energy
~~~~~~~~~~~~~~~~~~~~~~~~~~

By their access energies the memories draw half of the block's power during a frame.
The sign-off's power check weights each memory's clock energy by the separate probabilities of A_MEN and A_REN or A_WEN, as if those pins were independent, and so counts fewer than half of the accesses.
Each power configuration therefore adds the rest to every memory with ``power.macro_mw``, one value for each kind of memory and window, and ``scripts/memory_power.py`` holds the ten memories' figure of every run to the accesses below within 1 %.
``make power-windows`` runs it on each window run with accesses, and ``make signoff`` on both whole runs.

Each count is the number of clk edges at which the memory's enable is high, split by its write input, in the testbench's workload run (two layers at VLEN 128), as ``make idle-window`` counts them from the RTL's memory enables.
``make memory-accesses`` writes them for each window into ``signoff/memory_accesses.tsv``, which the check reads.
They agree with the schedule in the specification.
The energy is the kit's Liberty figure at the power check's typical corner (1.20 V, 25 C) for a rising edge of A_CLK with A_MEN high and A_REN (read) or A_WEN (write) high.

.. list-table::
   :header-rows: 1

   * - Memory
     - Reads per frame
     - Writes per frame
     - Writes per boot load
     - Writes per state clear
     - Read energy (pJ)
     - Write energy (pJ)
   * - weight memory, each of eight
     - 512
     - 0
     - 512
     - 0
     - 68.9
     - 80.0
   * - unit-state memory
     - 256
     - 256
     - 260
     - 256
     - 49.6
     - 63.4
   * - hidden memory
     - 32
     - 32
     - 64
     - 64
     - 39.1
     - 50.5

In release 1.1 the unit-state memory writes its last word again in the four cycles right after the state clear, which release 1.0 did not do (run P2), so its boot load counts 260 writes. The cause was not traced.
A frame takes 314 nJ in the memories, 282 nJ of it in the weight memories, and a boot load takes 347 nJ.

The table below gives, for revision A in run P2, each memory's power at its accesses over the whole workload run (117,014 ns) and over the four frames (37,026 ns), the power check's own figure, and the value that the configuration adds.
Revision B's own figures are within 0.1 % of A's, and its values differ from A's by 0.001 mW at most.

.. list-table::
   :header-rows: 1

   * - Memory
     - Workload, accesses (mW)
     - Workload, own (mW)
     - Workload, added (mW)
     - Frames, accesses (mW)
     - Frames, own (mW)
     - Frames, added (mW)
   * - weight memory, each
     - 1.556
     - 0.397
     - 1.159
     - 3.811
     - 1.816
     - 1.994
   * - unit-state memory
     - 1.269
     - 0.330
     - 0.940
     - 3.127
     - 1.496
     - 1.631
   * - hidden memory
     - 0.153
     - 0.058
     - 0.095
     - 0.310
     - 0.171
     - 0.138
   * - all ten
     - 13.87
     - 3.56
     - 10.31
     - 33.92
     - 16.20
     - 17.72

For a weight memory over the frames, A_MEN and A_REN are each high in 47.0 % of the cycles, and 0.470 x 0.470 x 68.9 pJ at 117.6 MHz gives 1.79 mW, against the check's own 1.82 mW.
The own figure moves whenever the layout changes, so derive the values again on every new layout.
``make power-windows`` prints, for each window run, the lines to set and the file that holds them, and fails until they are set.
The idle window has no memory access, so its configuration adds nothing.

Fill
----

The block is filled on Metal1 to Metal5 and TopMetal1 by the kit's fill rules, over both arms of the L, and its GDS holds Activ fill in the memories' halos (doc/floorplan.rst, section "Metal fill").
The metal fill is part of the layout, in the DEF's FILLS and on datatype 22 of the GDS, and the abstract says in a comment above the macro which layers are filled.
No block metal lies in the notch, in the margin of 3.78 um (south and north) and 3.84 um (west and east) along the block's edge, or within 10 um of the feature pins.
The block holds no TopMetal2 shape at all, fill included (``make check-topmetal2``).

Over and around the block you must:

* fill TopMetal2 over the block, around your supply straps,
* fill the notch as part of the filterbank, and the margin along the block's edge, keeping your fill's spacing to the block's, whose nearest shape lies 3.78 um inside the edge,
* judge density over the chip, because the block alone misses some of the kit's minimums.

The kit's density deck, run on the block alone by ``make density`` (run F1), fails only on minimums.
Over the block's bounding box the notch takes 18 % (A) or 19 % (B) of the area, which your notch fill makes up.
The block also misses 35 % over the L itself on Activ (33 %), Metal1 (30 to 32 %), Metal2 (29 to 30 %) and Metal3 (33 to 34 %), and 25 % in the 800 um windows at its inside corner on Metal1 to Metal4 (17 % to 25 %), because its rows are full of cells and fill cells and the kit's fill shapes do not fit between the routed wires there.
A window that lies wholly inside the block cannot be raised from outside it, so expect those in the chip's own density run.
No maximum-density rule fails, and TopMetal2 is yours.
In release 1.4 every metal layer holds 41 % or more over the L and stays under 60 %, and every 800 um window passes over its part in the L (``make density-l``, release run R8).
What still fails in the block's own density run is what the notch decides: the windows that reach into it, and on B Metal2 and Metal3 over the bounding box (33.1 and 34.1 %), with Activ at 33 % over the L and TopMetal2 left to you.

The sign-off's extraction leaves the fill out, so the sign-off's timing does not count it.
``make fill-timing`` adds each net's share of the fill, taken from the layout tool's extraction with the fill as grounded metal, and bounds setup, hold and clock skew with it (doc/floorplan.rst, section "Timing with fill").
The delivered SPEF is the layout tool's extraction, which does count the block's fill.
Your TopMetal2 fill over the block is in none of these figures, so time the block again on an extraction with your fill.

Clocks and resets
-----------------

clk is the core clock at 117.6 MHz and ring_clk the ring clock at 20 MHz, unrelated in phase.
The block's port budgets count from the mean clock arrival at its registers, so balance the chip's clock tree to that arrival, which the constraints files give for each corner (section Views).

The block was signed off with every input driven by sg13g2_buf_4 and every output loaded with 20 fF.
On the routed wires of release 1.1 (the layouts of run R2) that driver gives these transitions at the input pins of A and B together (``make port-transitions``, nominal extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Every input
     - clk
     - ring_clk
   * - slow
     - 0.027 to 0.147 ns
     - 0.050 to 0.147 ns
     - 0.045 to 0.058 ns
   * - typical
     - 0.017 to 0.096 ns
     - 0.032 to 0.096 ns
     - 0.028 to 0.038 ns
   * - fast
     - 0.011 to 0.065 ns
     - 0.022 to 0.065 ns
     - 0.020 to 0.026 ns

The upper end at each corner is A's clk pin. B's clk pin sees 0.050 to 0.061 ns at the slow corner.

The timing views take the transition from your timing, over tables that reach 2.5 ns, so time every port with the views and your own drivers.
The port budgets of the interface description hold only for edges within the ranges above.
The block's internal paths were signed off with these clock edges, so keep the transition at clk and ring_clk within the table's range at each corner.
A slower clock edge moves the block's registers later against the chip's, which takes setup margin from the outputs and hold margin from the inputs, and a faster one does the reverse. The views count that shift when they are read with your drivers.

rst_n can be asserted at any time, but clk must run while it is low, also at power-on, and it must be low for at least two clk edges.
feature_ready, weight_ready and frame_done are low from the second clk edge at which rst_n is low, so nothing offered after that edge is taken ("Illiniza-RNN interface", section "Resets").
The block synchronizes both of its edges and resets every clk register synchronously, so it takes effect two clk edges after it falls and ends two edges after it rises.
The block then clears its cell and hidden state for 256 cycles, and weight_ready and frame_done rise only after that, so allow about 2.2 us after the release before the boot load starts.
ring_clk can stop while the ring is idle, but it must run from the fall of rst_n until frame_done rises unless ring_rst_n is asserted after it stops ("Illiniza-RNN interface", section "Resets").

The boot DMA must drive weight_first high with each record's header beat and low with its data beats.
The block takes a header only on a beat marked so, and drops unmarked beats where a header is due, so a DMA that carries on after rst_n in mid-record loses the rest of that record and writes nothing else.
A DMA that restarts a record without finishing the previous one can simply send the new header, which abandons the open record.

ring_rst_n must be driven by the ring host on ring_clk with the same timing as ring_shift, because it clears the ring registers directly and is timed for recovery and removal like ring data.

Test
----

In shift mode drive test_mode and scan_en high and run both clocks at 25 MHz.
Chains 0 to 6 are on clk and chain 7 on ring_clk, from scan_in[c] to scan_out[c].
Assert rst_n after a shift sequence and before functional use.

What was not analysed
---------------------

The sign-off covers the timing, power, IR drop, DRC and LVS of the block alone. These effects were not analysed, and the chip team must check them:

.. list-table::
   :header-rows: 1

   * - Effect
     - Why it was not analysed
     - What you must check
   * - Crosstalk delay and noise
     - The sign-off timing is static. It counts coupling capacitance as if it went to ground and makes no analysis of aggressor alignment or glitches.
     - Run signal-integrity timing and noise over the block with its SPEF, which keeps the coupling capacitors, together with the chip's wires over it. Crosstalk can take at most the hold figures below. Release 1.4's own bound (``make crosstalk-bound``), which doubles each data net's coupling for setup and removes it for hold, misses setup on long result-output and crossbar nets and hold by 25 ps at one memory input of B; signoff/pending lists those nets, so check them first.
   * - Electromigration of signal wires
     - No tool in the flow checks signal current density.
     - Check the clock nets and the long nets of the memories, which switch most, against the kit's AC current limits.
   * - Electromigration of supply wires
     - Only in part. The sign-off writes each supply segment's current and does not judge it. ``make supply-currents`` and ``make power-windows`` hold the worst segment of each layer and via level to the kit's average limit, at the workload's average power and at the frame power, with each via level judged as a single cut. In run P2, with the memories at their accesses, the worst at the frame power carries 17.2 % of its limit in A and 17.1 % in B.
     - Check the block's grid at the chip's worst-case power and temperature, against peak and RMS limits too, and the vias where your TopMetal2 straps join the block's TopMetal1 straps.
   * - Timing with metal fill
     - The sign-off's extraction leaves the fill out. The block's own fill is bounded by ``make fill-timing`` (section Fill), and your TopMetal2 fill over the block is not counted at all.
     - Time the block again on an extraction with your fill, against the slack that remains without it (below).
   * - Scan capture and fault coverage
     - Shift is the only test mode that is signed off. Capture at speed was not timed, and no fault coverage was computed.
     - Time capture mode (test_mode high, scan_en low) at your tester's clock, and run automatic test pattern generation over the final netlist.

Slack without the fill in the sign-off's extraction, in release run R4 (ns), and with the block's fill bounded by ``make fill-timing`` (run F1):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - setup, func, slow / typical / fast
     - 0.444 / 1.667 / 2.316
     - 0.612 / 1.706 / 2.333
   * - hold, func, slow / typical / fast
     - 0.319 / 0.220 / 0.137
     - 0.386 / 0.240 / 0.135
   * - setup, shift, slow
     - 10.56
     - 10.79
   * - setup slow and hold fast, with the fill bound
     - 0.315 and 0.107
     - 0.450 and 0.097

Fill adds capacitance to every wire that it neighbours, so it slows the late paths, and it can shorten hold where it slows a clock branch more than the data; the bound above takes both. The hold figures with the bound are the margin that crosstalk may take.

