Illiniza-RNN specification
==========================

Illiniza-RNN is the LSTM inference engine of a hearing-aid speech chip, built in IHP SG13G2.
Once per audio frame it takes a feature vector, runs one time step of a one- or two-layer LSTM whose gate matrices are pruned to bank-balanced sparsity, and streams the last layer's new hidden vector to the gain stage.
It idles between frames.
The block is flat, with ten SRAM macros and one 117.6 MHz core clock, and ships in two revisions of the same netlist (A, and B with a narrower west edge).

The ports, the weight-load record, the configuration ring and the outcome of every request conflict are given in "Illiniza-RNN interface".
This document gives the data formats, the arithmetic, the schedule, the memories, clocks and resets, and the floorplan.

Sizes
-----

VLEN is the number of entries in each half of the vector, the input half and the hidden half.
It is an RTL parameter of the top module and may be 96 or 128.
Every number below that depends on it is written as a formula.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - At VLEN 128
   * - hidden units per layer
     - VLEN
     - 128
   * - row length
     - 2 x VLEN
     - 256
   * - bank width
     - VLEN / 2
     - 64
   * - nonzeros per bank and row, K
     - VLEN / 32
     - 4
   * - weight words per row
     - K
     - 4
   * - feature and result words per frame
     - VLEN / 4
     - 32
   * - hidden-memory words per layer
     - VLEN / 8
     - 16
   * - layers
     - 1 or 2, set by the configuration ring
     -

Bank-balanced weights
---------------------

The gate matrices are pruned in the bank-balanced form described in "LSTM accelerator summary" (LSTM加速器总结), section "1. Weight sparsification" and section "4. Hardware architecture".
Each gate-matrix row has 2 x VLEN columns: the input half (columns 0 to VLEN - 1) and then the hidden half.
The row is split into four column banks of VLEN/2 columns, and every bank of every row holds exactly K nonzero entries.
An entry is an INT8 weight plus its 6-bit offset within its bank, and the offset addresses the vector directly.
A row with fewer true nonzeros in a bank is padded with entries of weight zero.

.. list-table:: Banks of a row
   :header-rows: 1

   * - Bank j
     - Vector entries it addresses
   * - 0
     - input half, entries 0 to VLEN/2 - 1
   * - 1
     - input half, entries VLEN/2 to VLEN - 1
   * - 2
     - hidden half, entries 0 to VLEN/2 - 1
   * - 3
     - hidden half, entries VLEN/2 to VLEN - 1

.. list-table:: Weight word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 14 j + 13 : 14 j + 6 (j = 0 to 3)
     - weight of entry j, INT8, two's complement
   * - 14 j + 5 : 14 j
     - offset of entry j within bank j
   * - 63 : 56
     - reserved, written as zero and ignored

Word k of a row (k = 0 to K - 1) holds the k-th entry of each of the four banks, so one word feeds four multipliers.
At VLEN 96 an offset of 48 or more selects an operand of zero.

Gate g of hidden unit u in layer L has its row in lane g's weight memory pair at word address ``L x 512 + u x K + k``.
Lane 0 holds gate i (input), lane 1 gate f (forget), lane 2 gate g (cell candidate) and lane 3 gate o (output).
Addresses 0 to 511 are the lower macro of the pair (layer 0) and 512 to 1023 the upper one (layer 1), at both sizes.

Arithmetic
----------

Every value is an integer.
``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``sat_n(x)`` clamps x to the range of an n-bit two's complement number.
No other rounding is done anywhere.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Bits
     - Meaning
   * - feature x, hidden h
     - 8, signed
     - INT8; h is Q0.7 (value h / 128)
   * - weight w
     - 8, signed
     - INT8
   * - accumulator a
     - 24, signed
     - sum of products, raw integer
   * - bias b
     - 12, signed
     - added as b x 16
   * - gate pre-activation z
     - 12, signed
     - Q3.8 (value z / 256)
   * - sigmoid output s
     - 8, unsigned
     - Q0.8 (value s / 256), 0 to 255
   * - tanh output t
     - 8, signed
     - Q0.7 (value t / 128)
   * - cell state c
     - 16, signed
     - Q3.12 (value c / 4096)
   * - shift n_L of layer L
     - 4, unsigned
     - from the configuration ring

For gate G of unit u in layer L, with entries e = (w, offset) over the K words and four banks of the row and v the vector entry that each offset selects:

.. code-block:: text

   a     = sum of w x v over all 4 x K entries          (fits in 24 bits without overflow)
   z_G   = sat_12((a + b_G x 16) >>> n_L)
   i     = sigmoid(z_i)
   f     = sigmoid(z_f)
   o     = sigmoid(z_o)
   g     = tanh(z_g)
   c_new = sat_16(((f x c) >>> 8) + ((i x g) >>> 3))
   h     = (o x tanh(c_new >>> 4)) >>> 8

c is the unit's cell state before the step and c_new replaces it.
h always fits in INT8 (its range is -128 to 126).
The largest accumulator magnitude at VLEN 128 is 16 x 2^14 + 2^11 x 16 < 2^23, so the accumulator never wraps.

Piecewise-linear sigmoid and tanh
---------------------------------

Both functions have 16 segments, each a base value plus a slope times the fraction within the segment.

.. code-block:: text

   sigmoid(z):  n = (z >>> 8) + 8        t = z mod 256           (z in -2048 .. 2047)
   tanh(z):     y = clamp(z, -1024, 1023)
                n = (y >>> 7) + 8        t = (y mod 128) x 2
   result    =  base[n] + ((slope[n] x t) >>> 8)

The tanh segments are half as wide as the sigmoid's because tanh saturates twice as fast.
The tables are ``round(256 x sigmoid(n - 8))`` capped at 255 and ``round(128 x tanh((n - 8) / 2))`` clamped to -128 .. 127, with each slope the next base minus this one.

.. list-table:: Segment tables
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - sigmoid base
     - 0
     - 0
     - 1
     - 2
     - 5
     - 12
     - 31
     - 69
     - 128
     - 187
     - 225
     - 244
     - 251
     - 254
     - 255
     - 255
   * - tanh base
     - -128
     - -128
     - -127
     - -126
     - -123
     - -116
     - -97
     - -59
     - 0
     - 59
     - 97
     - 116
     - 123
     - 126
     - 127
     - 127
   * - slope (both)
     - 0
     - 1
     - 1
     - 3
     - 7
     - 19
     - 38
     - 59
     - 59
     - 38
     - 19
     - 7
     - 3
     - 1
     - 0
     - 0

Both functions stay within their output ranges without a clamp.

Layers and vectors
------------------

Layer 0 reads the frame's features in the input half and its own previous hidden vector h0(t-1) in the hidden half.
Layer 1 reads h0(t) in the input half and h1(t-1) in the hidden half.
The result of a frame is the new hidden vector of the last configured layer.
The previous hidden vectors and cell states are kept in the memories between frames, and the boot load sets their starting values.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - vector file
     - three banks of VLEN entries of 8 bits: input, hidden and shadow, flip-flops behind clock gates
   * - gather crossbar
     - 16 read ports, one per lane and bank, each a VLEN/2-to-1 select of 8 bits, registered
   * - lane (four)
     - weight memory pair, read capture at the macro pins, transport register, four signed 8 x 8 multipliers, 24-bit accumulator
   * - state unit
     - bias and rescale, PWL evaluators, cell update, hidden write to the shadow bank, unit-state memory
   * - sequencer
     - frame and layer control, addresses, hidden-vector save and reload, layer-boundary copy
   * - ports
     - feature input, weight loader, result output, frame start and done
   * - configuration ring
     - shift register and held configuration on ring_clk, status readback, handshake crossings to the core

Pipeline
--------

All four lanes read the same word address in the same cycle, so the four gates of a unit finish together.
The per-cycle stages of one weight word are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - weight address register drives the macro
   * - 1
     - read data captured in registers beside the macro pins, with no logic in between
   * - 2
     - transport register beside the lane's multipliers
   * - 3
     - gather: the four offsets select vector entries into the lane's operand registers
   * - 4
     - multiply
   * - 5
     - sum of four products added into the accumulator
   * - 6 and on
     - state unit: bias and rescale, gate PWL, cell update, tanh of the cell, hidden value into the shadow bank

A unit's gates finish every K cycles, so the state unit accepts one unit every K cycles.
Each unit needs five PWL evaluations (four gates and the tanh of the new cell), so the state unit has at least two evaluators.
It reads the unit's unit-state word once and writes the cell field back exactly 7 cycles after the read.
Seven is a multiple of neither 3 nor 4, so the write-back never meets another read on the single port at either size.
The write-back enables only bits 63:48 of the word, so the biases are never rewritten.

Recurrent loop
~~~~~~~~~~~~~~

A layer pass may not gather until the shadow bank holds every new hidden value of the previous pass and the hidden bank holds the next layer's old hidden vector.
From a pass's last weight read to the next pass's first weight read there are at most 24 cycles, and the RTL asserts this bound in simulation.
The planned schedule reaches 17:

* the last hidden value is written to the shadow bank about 13 cycles after the last weight read, and the shadow bank is copied to the input bank in one cycle (entry i of both banks sit side by side);
* the hidden bank is free after the last gather, and the next layer's old hidden vector is read from the hidden memory as VLEN/8 words from cycle 1, captured, transported and written into the hidden bank by cycle 19;
* the next pass's first gather is at cycle 20, so its first weight read is at cycle 17.

Hidden save
~~~~~~~~~~~

The new hidden vector of every layer is written to the hidden memory in 64-bit words (word w holds entries 8w to 8w + 7, entry 8w + i in bits 8i + 7 : 8i) at word address ``L x 16 + w`` as the state unit completes each group of eight units.
The last word of a pass completes while the reload of the next layer owns the port, so it is held in a register and written after the last reload read.
No macro ever gets two requests in one cycle, and the RTL asserts this in simulation.

Step cycles
~~~~~~~~~~~

The step is counted from the clock edge that accepts the last feature word of a frame to the first edge at which frame_done is high again, with result_ready held high.
The budget is at most 1,080 cycles with two layers, at VLEN 96 as at VLEN 128.
The plan gives about 2 + 512 + 17 + 512 + 16 = 1,059.
The old hidden vector of layer 0 is reloaded while features arrive, so it adds nothing.

Memories
--------

All memories are single-port macros of the kit, each behind a wrapper that ties the BIST inputs off and A_DLY high.
Read data is registered at the pins.
No clk register has an asynchronous clear, so rst_n cannot move a macro's enables, address, data or mask, or any register that feeds them, inside the macro's setup and hold window.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - u_laneG.u_weights_layer0/1 (eight)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane G's weight words for layer 0 (lower) and layer 1 (upper)
   * - u_state_unit.u_unit_memory
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one word per unit at address L x 128 + u
   * - u_hidden_memory
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - saved hidden vectors, VLEN/8 words per layer at L x 16 + w

.. list-table:: Unit-state word
   :header-rows: 1

   * - Bits
     - Field
   * - 11 : 0
     - bias of gate i
   * - 23 : 12
     - bias of gate f
   * - 35 : 24
     - bias of gate g
   * - 47 : 36
     - bias of gate o
   * - 63 : 48
     - cell state c

After every rst_n the sequencer writes zero into the cell field of all 256 unit-state words (with the bit mask, so the biases stay) and into all 64 hidden words, one address a cycle for 256 cycles, before weight_ready or frame_done can rise.
The boot load then writes every weight word and every unit-state word, so no frame reads contents that nothing wrote.
The memories are written only by this clear, through the weight-load port while no frame runs, and by the engine itself (cell fields and hidden words) while a frame runs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty, setup and hold
     - Domain
   * - clk
     - 8.5 ns
     - 40 ns
     - 0.25 ns, 0.05 ns
     - everything but the ring
   * - ring_clk
     - 50 ns
     - 40 ns
     - 1 ns, 1 ns
     - configuration ring

The two clocks are asynchronous.
Clock gates are the kit's integrated gate with a test enable (sg13g2_slgcp_1) behind a wrapper, with the test enable driven by scan_en.

Clock gating
------------

The engine runs one step in a burst once per frame and idles between frames, so almost all of its time is idle time.
Each unit that idles therefore has a clock gate at the root of its branch of the clk tree, and the tree below the gate stops with it.
The gates add no cycle, so a step still takes 1,057 cycles.

Most gates share one enable from the sequencer:

.. code-block:: text

   engine_enable = ~rst_sync_n | (phase != IDLE) | frame_taken

It is high through the synchronized reset, through the state clear (phase CLEAR) and from the cycle in which a frame is taken until the frame's last result word is accepted.
A frame's registers all settle before the sequencer returns to IDLE, because the last result word needs the last hidden value.
The loader and the memory ports add their own terms for the weight load, which runs while the engine idles.
write_window is high in the cycle of each weight write and the cycle after it, which takes the consumer's memory enable low again.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Enable
     - Low when
   * - u_sequencer/u_clock_gate
     - 61, every sequencer register but phase and frame_done
     - engine_enable
     - idle, no frame_start taken
   * - u_laneN/u_datapath_gate (four)
     - 291 each: read capture, transport, weights, products, accumulator
     - engine_enable
     - idle, no frame_start taken
   * - u_laneN/u_port_gate (four)
     - 76 each: memory address, enables, write and data
     - engine_enable, or write_window with write_target = N
     - idle, and no write to the lane's memories in this cycle or the one before
   * - u_gather_crossbar/u_clock_gate
     - 128, the operand registers
     - engine_enable
     - idle, no frame_start taken
   * - u_state_unit/u_clock_gate
     - 396
     - engine_enable, or write_window with write_target = 4, or the unit-state memory's enable register
     - idle, no unit-state write in this cycle or the one before, and the memory's enable low
   * - u_hidden_transfer/u_clock_gate
     - 227
     - engine_enable, or write_window with write_target = 5
     - idle, and no hidden-word write in this cycle or the one before
   * - u_result_output/u_clock_gate
     - 45
     - engine_enable
     - idle, no frame_start taken
   * - u_weight_loader/u_clock_gate
     - 147, every loader register but weight_ready's
     - ~rst_sync_n, a beat offered while weight_ready is high, or a word completed in either of the two cycles before
     - no beat offered and no word closing
   * - u_vector_file/u_clock_gate
     - the 176 bank gates and their 3,072 registers
     - engine_enable
     - idle, no frame_start taken

Each lane has two gates because the boot load writes a lane's memories while its datapath has nothing to do, and the boot load takes most of the time between power-up and the first frame.
No unit has a finer gate for a phase of the step: the lanes and the crossbar work in the 1,024 cycles of the two passes out of 1,057, and the state unit, the hidden transfer and the result output follow them a few cycles later, so a phase gate would stop a unit only for a few dozen cycles of a step.
The bank gates of the vector file keep their own enables (a feature word, a reload word or one shadow entry), now below the file's root gate.
An open weight record with no beat offered changes no loader register, so the loader needs no edge then.

Every gate is open while rst_sync_n is low and through the state clear, so every register behind it takes its reset and the clear reaches the unit-state and hidden memories.
No enable is unknown once rst_sync_n has been low for one cycle.
A register that must follow the frame state in every cycle stays on the free-running clock.
These are the 56 clk registers that run while the engine idles:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why they run
   * - sequencer phase and frame_done
     - 4
     - detect frame_start and hold frame_done low while a header arrives or a record is open
   * - weight_ready
     - 1
     - follows the next cycle's phase, so it falls and rises with frame_done
   * - feature input
     - 6
     - feature_ready rises with the frame taken
   * - reset synchronizer
     - 2
     - rst_n can be asserted at any time
   * - configuration receiver
     - 43
     - the ring's configuration and status handshakes can cross at any time

The ring_clk registers of the configuration ring have no gate.

The ten memories have no clock gate.
Their enables are held low in every cycle in which they neither read nor write, and the macro's Liberty charges no energy for a clock edge while it is disabled, so a gate would save nothing.
A memory runs on the free-running clk, while its port registers sit behind their unit's gate, so the gate must pass the edge after every access, at which the port registers take the enable low again.
The state unit's gate has the unit-state memory's enable register (memory_enable) as a term of its own for this, because its other terms fall at the edge that loads the state clear's last write.
Without it, releases 1.1 and 1.2 repeat that write at address 255 at every edge until the next unit-state load word or frame (design review, finding 27).
Release 1.3 adds the term by a metal-only change through spare cells, and its function is that of the patched sources (eco/state_gate.patch).

An enable has less time than a register's data, because it must settle before the clock edge reaches its gate, which sits early in the tree.
Every enable is timed as the gate's clock-gating check at every corner.
Two enables come from ports within the cycle: frame_start through frame_taken, and weight_valid through the loader's beat.
In shift mode scan_en drives every gate's test enable, so every gate is open and the scan chains keep their count and their clock domains.

Resets
------

rst_n resets the clk domain.
It passes through a two-stage synchronizer on both edges, which test_mode bypasses, and every clk register takes its reset synchronously from the result.
The clk domain therefore enters and leaves reset at clk edges, and no macro input, port or register changes between them.
weight_ready, feature_ready and frame_done are each a register ANDed with the synchronizer's output, and the logic behind each port accepts through the ANDed value.
They fall in the cycle before the registers reset, so no transfer is taken at the edge at which that logic resets.
In shift mode, where test_mode bypasses the synchronizer, the three ports follow rst_n directly.
Release 1.5 adds the three gates by a metal-only change through spare cells, and its function is that of the patched sources (eco/reset_entry.patch).
rst_n must be low for at least two clk edges with clk running.
ring_rst_n resets the ring domain.
It is driven by the ring host on ring_clk and timed like the ring's data, so the ring takes a shift in the first cycle after its release.
Either reset can be asserted while the other domain runs.
What each reset does alone is given in the interface description.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk 8.5 ns, ring_clk 50 ns
   * - shift
     - 1
     - 1
     - both 40 ns

Every flip-flop is a scan flip-flop, stitched after placement into eight chains.
Chains 0 to 6 hold clk registers and chain 7 holds ring_clk registers, so no chain crosses a domain.
You must assert rst_n after a shift sequence before functional use.

Crossings
---------

The only crossings are the configuration (ring to core), the status readback (core to ring) and rst_n.
Each handshake crossing is a four-phase request and acknowledge whose levels pass through two-stage synchronizers, with the data held stable while the request is high.
Every idle level is the reset level on both sides, so neither reset alone can fake a transfer.
The data registers of both crossings have no reset, so neither reset changes data that the other side may be capturing.

The receiving side captures the data at most three of its cycles after it last sees the request, and the sending side must hold the data that long.

* The ring loads the configuration word only in the cycle that raises its request, and that needs the request low and the synchronized acknowledge low, so the word holds for at least one ring_clk cycle (50 ns) after the request falls. The core captures it at most three clk cycles (25.5 ns) after its synchronizer last sees the request.
* The core loads the status word only in the cycle that raises its acknowledge. The ring copies it up to two ring_clk cycles (100 ns) after its first synchronizer stage has seen the acknowledge, and a core reset can drop and raise the acknowledge within that time. After rst_n the core therefore answers no status request until the state clear is done (256 clk cycles, 2.2 us), so the status word cannot change while the ring copies the value from before the reset.

Both rules are asserted in the RTL: the core's capture needs the configuration word unchanged over the two clk cycles before it, and the ring's copy needs the status word unchanged since the previous ring_clk edge.

Floorplan
---------

The outline, the macro stacks, the pins and the power grid are derived in the floorplan description, "Illiniza-RNN floorplan".
The outline of both revisions is final, and the figures below are the ones that the limits take.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - bounding box W x H
     - 2,123.04 x 2,124.36 um
     - 1,967.04 x 2,124.36 um, west edge at x = 156.00 um
   * - bounding box area
     - 4,510,101 um2
     - 4,178,701 um2
   * - notch at the north-east corner
     - 849.12 x 956.34 um, inside corner at (1,273.92, 1,168.02)
     - the same
   * - strip s
     -
     - 156.00 um, full height
   * - L-shaped die area
     - 3,698,054 um2
     - 3,366,654 um2
   * - L-shaped core area
     - 3,665,747 um2
     - 3,335,526 um2
   * - starting utilization (cells and memories over the L core)
     - 50.13 %
     - 55.10 %

The core is the die less one row (3.78 um) at the south and north edges and eight sites (3.84 um) at the west and east edges.
The outline was sized at the first RTL freeze for the synthesized cell area then (489,854 um2), which gave 50.04 % and 54.99 %.
The starting utilization above counts the synthesized cell area of release 1.1 (493,259 um2, 1,279 um2 more than release 1.0), and the memories (1,344,489 um2).

RTL freeze
----------

The RTL is frozen at commit 0b7021a.
It was first frozen at commit 85285ac, after the first full pass of both revisions to GDS and sign-off.
Findings 13 to 16 of "Illiniza-RNN design review" then changed the weight port (weight_first), the reset scheme, the state clear after reset and the status handshake, and the outline stayed as it was.
Release 1.1 changed it once, to add the units' clock gates (section "Clock gating"), for the idle power that release 1.0's power report showed, and the outline stayed as it was.
Releases 1.3 and 1.5 change the function only by the patches in eco/, which make applies to a copy, so rtl/ keeps the RTL of 1.1 and 1.2.
A later change to rtl/ needs a reason from a sign-off report, a review finding or a failing test, named in its commit.
