Illiniza-RNN integration notes
==============================

These notes are for you if you place Illiniza-RNN in the chip.
The block is flat, has one core clock and one ring clock, and is delivered in two revisions with the same netlist and the same pins on every edge but the west one.

Views
-----

``make handoff`` and ``make handoff-b`` build the views of each revision into ``build/handoff_a`` and ``build/handoff_b``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``illiniza_a.gds``, with the kit's cells and memories merged
   * - abstract
     - ``illiniza_a.lef``, with pins, obstructions clipped to the L and the L-shaped outline on the OVERLAP layer, so the notch is free
   * - timing
     - ``illiniza_a_slow.lib``, ``illiniza_a_typ.lib``, ``illiniza_a_fast.lib``, each written in a session with its corner alone
   * - netlist
     - ``illiniza_a.v``, the final netlist with scan stitched
   * - parasitics
     - ``illiniza_a.spef``, extracted with the kit's nominal rules, which serve every corner
   * - constraints
     - ``func.sdc`` and ``shift.sdc`` with the files that they source
   * - pin comparison
     - ``pins_a_b.txt``, the output of ``make compare-pins``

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

Fill
----

The block's GDS holds no fill shapes.
The kit's density deck, run on revision A's GDS of run S4, reports only minimum-density rules: the global density of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 (AFil.g, M1.j to M5.j, TM1.c, TM2.c), and 8 to 25 of its 800 um windows a layer under 25 % coverage (AFil.g2, M1Fil.h to M5Fil.h).
No maximum-density rule fails.
The chip's fill must bring these layers up over the block, notch included, and the sign-off command's DRC does not judge density.

Clocks and resets
-----------------

clk is the core clock at 117.6 MHz and ring_clk the ring clock at 20 MHz, unrelated in phase.
Drive both with a cell no stronger than sg13g2_buf_4, as the block's constraints assume.
The block's port budgets count from the mean clock arrival at its registers, so balance the chip's clock tree to that arrival, which the timing views give.

rst_n can be asserted at any time, but clk must run while it is low, also at power-on, and it must be low for at least two clk edges.
The block synchronizes both of its edges and resets every clk register synchronously, so it takes effect two clk edges after it falls and ends two edges after it rises.
The block then clears its cell and hidden state for 256 cycles, and weight_ready and frame_done rise only after that, so allow about 2.2 us after the release before the boot load starts.

The boot DMA must drive weight_first high with each record's header beat and low with its data beats.
The block takes a header only on a beat marked so, and drops unmarked beats where a header is due, so a DMA that carries on after rst_n in mid-record loses the rest of that record and writes nothing else.
A DMA that restarts a record without finishing the previous one can simply send the new header, which abandons the open record.

ring_rst_n must be driven by the ring host on ring_clk with the same timing as ring_shift, because it clears the ring registers directly and is timed for recovery and removal like ring data.

Test
----

In shift mode drive test_mode and scan_en high and run both clocks at 25 MHz.
Chains 0 to 6 are on clk and chain 7 on ring_clk, from scan_in[c] to scan_out[c].
Assert rst_n after a shift sequence and before functional use.
