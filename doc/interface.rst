Illiniza-RNN interface
======================

This is what you see at the ports of the engine and through its configuration ring.
Every stream is a 32-bit valid/ready interface sampled on the rising edge of clk: a transfer happens in a cycle in which both valid and ready are high.
A source never withdraws valid or changes its data before the transfer.
Everything on the ring is sampled on the rising edge of ring_clk.
The numbers are given for VLEN 128, with the formulas in "Illiniza-RNN specification", section "Sizes".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 117.6 MHz
   * - rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - feature_valid, feature_ready, feature_data
     - in, out, in
     - 1, 1, 32
     - clk
     - features from the analysis filterbank
   * - weight_valid, weight_ready, weight_data
     - in, out, in
     - 1, 1, 32
     - clk
     - weight-load records from the boot DMA
   * - result_valid, result_ready, result_data
     - out, in, out
     - 1, 1, 32
     - clk
     - new hidden vector of the last layer, to the gain stage
   * - frame_start
     - in
     - 1
     - clk
     - starts a frame, taken only while frame_done is high
   * - frame_done
     - out
     - 1
     - clk
     - high while the engine is idle and can take frame_start
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - ring reset, active low, timed like ring data
   * - ring_shift, ring_update, ring_in
     - in
     - 1 each
     - ring_clk
     - ring controls and serial data in
   * - ring_out
     - out
     - 1
     - ring_clk
     - serial data out, to the next block of the daisy chain
   * - test_mode, scan_en
     - in
     - 1 each
     - clk
     - both 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8 each
     - clk, ring_clk
     - scan chains; scan_out reads 0 until the chains are stitched in the layout

Frame
-----

frame_done is high while the engine is idle: out of reset, holding a configuration received from the ring since the last rst_n, with no frame running and no weight-load record open.
frame_start is taken in a cycle in which frame_start and frame_done are both high, and frame_done is low from the next cycle on.
In any other cycle frame_start is ignored.

After frame_start is taken, feature_ready rises and the engine accepts exactly VLEN/4 feature words.
Word n holds input entries 4n to 4n + 3, entry 4n + i in bits 8i + 7 : 8i, each an INT8.
While the features arrive, layer 0's old hidden vector is reloaded from the hidden memory.
After the last feature word, feature_ready is low until the next frame.

The engine then runs layer 0 and, with two layers configured, layer 1.
The last layer's new hidden values leave on the result stream as they are produced: VLEN/4 words in order, word n holding h entries 4n to 4n + 3 in the same byte order as the features.
result_data holds steady while result_valid is high and result_ready is low.
frame_done rises after the frame's last result word has been accepted.

With result_ready held high the step, from the edge that accepts the last feature word to the first edge at which frame_done is high, takes at most 1,080 cycles with two layers.

Weight load
-----------

The boot DMA writes every memory through the weight port in records.
A record is a header beat followed by two beats for each 64-bit word, the low 32 bits first.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31 : 24
     - code, 0xA5
   * - 23 : 20
     - target
   * - 19 : 10
     - first word address
   * - 9 : 0
     - number of words minus one (1 to 1,024 words)

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Memory
     - Words
   * - 0 to 3
     - weight memory pair of lane 0 to 3 (gates i, f, g, o); addresses 512 and up are the layer-1 macro
     - 1,024
   * - 4
     - unit-state memory, word L x 128 + u
     - 256
   * - 5
     - hidden memory, word L x 16 + w
     - 64
   * - 6 to 15
     - none: the record's data beats are taken and discarded
     - 

The address increments by one for each word and wraps within the target's size.
weight_ready is high whenever the core is out of reset and no frame is running, so a record can be sent at any time between frames, and it must be complete before the next frame can start.
A frame runs from the cycle after its frame_start is taken until frame_done rises, so weight_ready stays low while results are held back by result_ready.
The last word of a record has been written before frame_done rises.

A beat that arrives where a header is due and lacks the code 0xA5 is dropped and counted in the status.
This lets a boot DMA that carries on after rst_n in mid-record lose only that record, as long as no data beat carries 0xA5 in its top byte.
Reset the boot DMA together with rst_n to avoid even that case.

Before the first frame the boot load must write every weight word that the configured layers read, every unit-state word (biases and starting cell states) and every hidden word (the starting hidden vectors, normally zero).

Configuration ring
------------------

The ring is a 32-bit shift register on ring_clk.
While ring_shift is high, each rising edge shifts ring_in into bit 31 and bit 0 out toward ring_out, so ring_out always shows bit 0.
A pulse of ring_update with ring_shift low copies bits 15:0 into the ring's held configuration and loads bits 31:16 with the latest status.
ring_update is ignored while ring_shift is high.
The shift register resets to all zeros, so ring_out is low after a ring reset until something is shifted in.
To write a configuration you shift in 32 bits, bit 0 first, and pulse ring_update; the bits that you shift out during the next 32 shifts are the written configuration and the status.

.. list-table:: Ring register (reset values are those of the held configuration and the status)
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
     - Meaning
   * - 0
     - two_layers
     - 1
     - 1 runs layers 0 and 1, 0 runs layer 0 only
   * - 4 : 1
     - shift0
     - 6
     - right shift n_0 of layer 0
   * - 8 : 5
     - shift1
     - 6
     - right shift n_1 of layer 1
   * - 15 : 9
     - reserved
     - 0
     - write zero
   * - 23 : 16
     - frames
     - 0
     - frames completed since rst_n, modulo 256 (status)
   * - 31 : 24
     - dropped
     - 0
     - beats dropped for lack of the header code since rst_n, held at 255 (status)

The held configuration crosses to the core by a four-phase handshake that completes within 8 ring_clk cycles of the update when no transfer is under way, or after the transfer under way otherwise, so the latest update always arrives.
The core applies a received configuration in the first cycle in which no frame is running.
A frame runs with the configuration that was applied in the cycle its frame_start was taken.
The status is sampled from the core continuously, and the value loaded by ring_update is at most 16 ring_clk cycles old.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frame_start while a frame runs
     - ignored, since frame_done is low
   * - frame_start while a weight record is open
     - ignored, since frame_done is low
   * - frame_start and a header beat in the same idle cycle
     - both are taken; the record's data beats wait (weight_ready low) until the frame has finished, and frame_done rises only after the record is complete
   * - weight beat while a frame runs
     - waits, since weight_ready is low
   * - feature word before frame_start is taken
     - waits, since feature_ready is low
   * - feature word beyond the frame's VLEN/4 words
     - waits for the next frame
   * - result_ready held low
     - the frame finishes its computation and holds its results; frame_done stays low until the last word is taken
   * - ring update during a frame
     - the configuration reaches the core and is applied after the frame
   * - two ring updates before the core applies either
     - the later one is applied

Resets
------

Every port that accepts a transfer is held not ready while the logic behind it is in reset: feature_ready, weight_ready, result_valid and frame_done are low while rst_n is low and for two more clk edges after it rises.
ring_out is low while ring_rst_n is low.

rst_n alone
~~~~~~~~~~~

Every clk register returns to its reset value.
A frame under way is abandoned and sends no more result words.
An open weight record is abandoned, and the loader expects a header.
The memories keep their contents.
A frame interrupted by rst_n leaves the cell fields of the units it finished, and the hidden words it saved, with their new values, while biases and weights are never changed.
Reload the cell fields and hidden words through the weight port if the next frame needs the old state.
The status counters return to zero.
The core's configuration returns to the reset values of the ring register and the core then asks the ring for its held configuration, and frame_done rises only once that has arrived.
The ring domain carries on and keeps its held configuration, whatever number of updates it has seen.

ring_rst_n alone
~~~~~~~~~~~~~~~~

Every ring_clk register returns to its reset value, the shift register, the held configuration and the status copy included.
A handshake under way is abandoned.
The core keeps its applied configuration, a configuration already received and not yet applied is still applied, and frames run on, whatever number of updates the ring has seen.
The first rising edge of ring_clk after ring_rst_n rises shifts if ring_shift is high.

The first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight beat offered in the first cycle after rst_n rises waits two cycles and is then taken.
frame_start offered in that cycle is ignored, because frame_done is still low, so a host waits for frame_done before it starts a frame.
A ring shift in the first ring_clk cycle after ring_rst_n rises is taken.

Scan
----

In shift mode test_mode and scan_en are 1 and both clocks run at 25 MHz.
Chain c runs from scan_in[c] to scan_out[c]; chains 0 to 6 are on clk and chain 7 on ring_clk.
Assert rst_n after shifting, before functional use.
