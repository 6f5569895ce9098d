Illiniza-RNN design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it.
Each finding below was fixed in the plan before the RTL was written.
The last column names the test or run that covers the finding in this repository.
Testbench runs are named by their plusargs (``+test=NAME``) in the testbench description.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - In a two-layer frame at VLEN 128 the last hidden save word (units 120 to 127) is complete at cycle 13, while the next layer's reload reads the single-port hidden memory at cycles 1 to 16, so a reload word or the save is lost in every two-layer frame.
     - serious
     - The last save word is held in a register and written after the last reload read, and the loop stays at 17 cycles.
     - RTL assertion that no macro gets two requests in a cycle, active in every run; the ``workload`` run checks four back-to-back two-layer frames against the model.
   * - 2
     - A toggle crossing makes the outcome of a ring reset alone depend on the parity of past updates (after one update the core would apply reset defaults, after two nothing would happen), and the same holds for rst_n alone.
     - serious
     - Both crossings are four-phase request and acknowledge handshakes whose idle levels are the reset levels. A ring reset alone leaves the core's configuration, and a core reset alone asks the ring for its held configuration again.
     - ``resets`` run: rst_n alone and ring_rst_n alone after an odd and an even number of ring updates, each followed by a checked frame.
   * - 3
     - A port without a ready loses the first access after a reset: frame_start in the first two cycles after rst_n is dropped by the synchronizer and frame_done never comes, and ring shifts just after ring_rst_n land two places off.
     - serious
     - frame_done is a level that is high only when the engine is idle and out of reset, and frame_start is taken only then. ring_rst_n is driven on ring_clk and timed like ring data, so the ring shifts in its first cycle after release.
     - ``resets`` run: a weight beat and frame_start in the first cycle after rst_n, and a ring shift in the first ring_clk cycle after ring_rst_n. Recovery and removal of ring_rst_n in the sign-off timing.
   * - 4
     - rst_n falling within about 0.7 ns of a unit-state write edge moves A_MEN and A_WEN inside the macro's setup and hold window with every mask bit set, so all four biases of a unit can be damaged. A zero-delay simulation cannot show it.
     - serious
     - The registers that drive a macro's enables, address, data and mask take a synchronous reset. The cell write-back enables only the 16 cell bits.
     - The macro reset check script, which fails on any asynchronous clear in those registers. The ``resets`` run holds results back, asserts rst_n in mid-frame and checks the next frame against the model with no reload.
   * - 5
     - After rst_n in mid-record the boot DMA carries on, and the loader, fresh from reset, takes the next data beat as a header and writes stray words into a memory.
     - serious
     - Headers carry the code 0xA5 in their top byte. A beat without it where a header is due is dropped and counted in the status. The integration notes tell the chip to reset the DMA with rst_n.
     - ``resets`` run: rst_n in mid-record with the DMA carrying on, the dropped count read over the ring, then a clean reload and a checked frame.
   * - 6
     - At VLEN 96 the address (layer x VLEN + unit) x K + k puts layer 1 at words 288 to 575, so unit 74's row spans both macros of a pair.
     - minor
     - The address is layer x 512 + unit x K + k.
     - The model and the RTL share the formula. The model's self-check runs a VLEN 96 case. The testbench runs at the synthesized size only.
   * - 7
     - A write-back 6 cycles after the unit-state read meets the read of unit u + 2 at K = 3, and 8 cycles meets it at K = 4.
     - minor
     - The write-back follows the read by 7 cycles.
     - RTL assertion that no macro gets two requests in a cycle, in every run.
   * - 8
     - With about 0.54 mm2 of cells or less, the west stack's height rule makes the core larger than 50% utilization needs.
     - minor
     - The lowest west-arm macro may extend below the corner line.
     - The floorplan check script's utilization figure at the first synthesis.
   * - 9
     - A core-wide Metal5 strap pitch cannot reach both supply bands of the 64x64 macro, whose VDD! and VDDARRAY! bands are 39 and 19 um tall.
     - minor
     - Each macro gets its own Metal5 straps, placed from its origin and orientation.
     - Sign-off grid and macros checks.
   * - 10
     - Hold at the macro inputs was quoted at a mid transition. At the macro's largest tabulated transition it reaches 1.38 ns at the slow corner and 0.64 ns at the fast one.
     - minor
     - The hold fix is sized for the transition that the layout gives.
     - Sign-off hold at both corners.
   * - 11
     - Nothing initializes the hidden memory and the cell fields, so the first frame after power-up reads contents that nothing wrote.
     - minor
     - The boot load writes every macro, the hidden memory and the cell fields included.
     - Every testbench run boots with a full load, and gate-level runs start from random memory contents.
   * - 12
     - One PWL evaluator cannot do the five evaluations of a unit (four gates and the tanh of the cell) in K cycles.
     - minor
     - The state unit has at least two evaluators.
     - The ``workload`` run's step count.
