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
     - core reset, active low, synchronized on both edges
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
   * - weight_first
     - in
     - 1
     - clk
     - high with the header beat of a record, low with its data beats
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

frame_done is high while the engine is idle: out of reset with its state cleared, holding a configuration received from the ring since the last rst_n, with no frame running and no weight-load record open.
frame_start is taken in a cycle in which frame_start and frame_done are both high, and frame_done is low from the next cycle on.
In any other cycle frame_start is ignored.

feature_ready rises at the edge that takes frame_start, and the engine then accepts exactly VLEN/4 feature words.
Word n holds input entries 4n to 4n + 3, entry 4n + i in bits 8i + 7 : 8i, each an INT8.
While the features arrive, layer 0's old hidden vector is reloaded from the hidden memory.
After the last feature word, feature_ready is low until the next frame.

The engine then runs layer 0 and, with two layers configured, layer 1.
The last layer's new hidden values leave on the result stream as they are produced: VLEN/4 words in order, word n holding h entries 4n to 4n + 3 in the same byte order as the features.
result_data holds steady while result_valid is high and result_ready is low.
frame_done rises at the edge that accepts the frame's last result word, unless a weight-load record is open then (see "Where requests meet").

With result_ready held high the step, from the edge that accepts the last feature word to the first edge at which frame_done is high, takes at most 1,080 cycles with two layers, at VLEN 96 as at VLEN 128.

Weight load
-----------

The boot DMA writes every memory through the weight port in records.
A record is a header beat followed by two beats for each 64-bit word, the low 32 bits first.
weight_first is high with the header beat and low with every data beat, and is sampled with weight_data.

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

The first word address is taken modulo the target's size, and the address then increments by one for each word and wraps within that size.
weight_ready is high whenever the core is out of reset and no frame is running, so a record can be sent at any time between frames, and it must be complete before the next frame can start.
A frame runs from the cycle after its frame_start is taken until its last result word is accepted, so weight_ready stays low while results are held back by result_ready.
With no frame running, frame_done rises at the third edge after the edge that takes a record's last beat, and the record's last word has been written by then.

.. list-table:: How a beat is taken
   :header-rows: 1

   * - weight_first
     - Record open
     - Top byte
     - Outcome
   * - 1
     - either
     - 0xA5
     - header: opens a new record, and an open record is abandoned
   * - 1
     - either
     - other
     - dropped and counted in the status, and an open record is abandoned
   * - 0
     - yes
     - any
     - data beat of the open record
   * - 0
     - no
     - any
     - dropped and counted in the status

Words of an abandoned record that were complete stay written, and a low half that waits for its high half is discarded.
Weight data never opens a record, whatever it holds, so a boot DMA that carries on after rst_n in mid-record loses the rest of that record and writes nothing else.

Every rst_n clears the cell field of every unit-state word and every hidden word (see "Resets").
Before the first frame the boot load must write every weight word that the configured layers read and every unit-state word, whose cell field it can set to zero or to another starting state.
It can also write hidden words to start from a hidden vector other than zero.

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
     - frames completed since rst_n, counted as each frame's last result word is accepted, modulo 256 (status)
   * - 31 : 24
     - dropped
     - 0
     - beats dropped since rst_n (see "Weight load"), held at 255 (status)

The held configuration crosses to the core by a four-phase handshake that completes within 8 ring_clk cycles of the update when no transfer is under way, or after the transfer under way otherwise, so the latest update always arrives.
The core applies a received configuration in the first cycle in which no frame is running.
A frame runs with the configuration that was applied in the cycle its frame_start was taken.
The status is sampled from the core continuously, and the value loaded by ring_update is at most 16 ring_clk cycles old, except while rst_n is low and in the 64 ring_clk cycles after it rises, when it can be older (see "Resets").
After ring_rst_n, ring_update loads zero until the ring has first copied the status, which it does within 16 ring_clk cycles of the release or of the end of the core's clear, whichever is later.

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
     - both are taken, and the record's data beats wait (weight_ready low) until the frame's last result word is accepted. frame_done rises after the record is complete.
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
   * - weight_first high while a record is open
     - the open record is abandoned and the beat is taken as a header, or dropped if it lacks the code

Resets
------

rst_n passes through a two-stage synchronizer on both edges, and every clk register takes its reset synchronously from the synchronizer's output.
The clk domain therefore enters and leaves reset only at clk edges, and no port, memory input or register changes between edges.
Hold rst_n low for at least two rising edges of clk, with clk running, also at power-on.
ring_clk can stop while the ring is idle, and the ring works again when it restarts.
From the fall of rst_n until frame_done rises, however, ring_clk must run unless ring_rst_n has been asserted since it stopped, because the core fetches its configuration through the ring after every rst_n, and a ring stopped across the reset would copy a status word that changed since its previous edge.

Let edge a be the first rising edge of clk at which rst_n is low, and edge b the first at which it is high again.
The clk registers take their reset values at edge a + 2 and keep them through edge b + 1.
A transfer taken at edge a or a + 1 is lost with the rest of an interrupted record or frame, except that a weight word whose last beat is taken at edge a is still written.
feature_ready, weight_ready and frame_done are low from the value after edge a + 1, the first in which the synchronizer's output is low, so no feature word, weight beat or frame_start is taken at edge a + 2.
A result word taken at edge a + 2 is a whole word of the frame and is delivered.

.. list-table:: Port levels around rst_n
   :header-rows: 1

   * - From the value after edge
     - Up to the value after edge
     - feature_ready
     - result_valid
     - weight_ready
     - frame_done
   * - a + 1
     - a + 1
     - low
     - unchanged by the reset
     - low
     - low
   * - a + 2
     - b + 256
     - low
     - low
     - low
     - low
   * - b + 257
     - the next frame
     - low
     - low
     - high
     - high once a configuration has arrived

From edge b + 2 to edge b + 257 the engine clears its recurrent state.
It writes zero into the cell field of unit-state words 0 to 255 and into hidden words 0 to 63, at one address a cycle, and leaves the biases and the weights unchanged.
The next frame therefore starts from the state at which every c and every saved h is zero, like the first step of a sequence.
weight_ready and frame_done stay low until the clear is done, so the first weight beat or frame_start after rst_n is taken at edge b + 258 at the earliest.
ring_out is low while ring_rst_n is low.

rst_n alone
~~~~~~~~~~~

Every clk register returns to its reset value.
A frame under way is abandoned and sends no more result words.
An open weight record is abandoned, and the loader drops beats until one with weight_first high.
The weights and biases keep their values, and the cell fields and hidden words are cleared as above.
The status counters return to zero.
The core's configuration returns to the reset values of the ring register and the core then asks the ring for its held configuration, and frame_done rises only once that has arrived.
With ring_clk running the configuration arrives during the clear, so frame_done rises at edge b + 257.
The core answers no status request from edge a + 2 until the clear is done, so until then the ring's status copy keeps the counts that the core last sent before rst_n. Where the counts did not change in the 16 ring_clk cycles before rst_n fell, a ring_update in that time loads exactly them, and the cleared counts arrive within 64 ring_clk cycles after rst_n rises.
The ring domain carries on and keeps its held configuration, whatever number of updates it has seen.

ring_rst_n alone
~~~~~~~~~~~~~~~~

Every ring_clk register returns to its reset value, the shift register, the held configuration and the status copy included.
A handshake under way is abandoned.
The core keeps its applied configuration, a configuration already received and not yet applied is still applied, and frames run on, whatever number of updates the ring has seen.
The first rising edge of ring_clk after ring_rst_n rises shifts if ring_shift is high.

The first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight beat offered in the first cycle after rst_n rises waits until edge b + 258 and is then taken.
frame_start offered before then is ignored, because frame_done is still low, so a host waits for frame_done before it starts a frame.
A ring shift in the first ring_clk cycle after ring_rst_n rises is taken.

Scan
----

In shift mode test_mode and scan_en are 1 and both clocks run at 25 MHz.
Chain c runs from scan_in[c] to scan_out[c]; chains 0 to 6 are on clk and chain 7 on ring_clk.
Assert rst_n after shifting, before functional use.
In shift mode test_mode bypasses the reset synchronizer, so rst_n acts as a synchronous reset at the next clk edge.
