A1: first synthesis and placement of revision A
================================================

The complete RTL was synthesized and placed for the first time at commit 1d6dabc, from a clean export of
that commit (``make place`` and ``make check-floorplan``). The run stops after detailed placement, with ideal
clocks, at the slow corner (1.08 V, 125 C) with 5 % derates and the setup uncertainty of each clock.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, all
     - 26,916
   * - Cells without buffers and tie cells
     - 24,994
   * - Registers
     - 5,667
   * - Clock gates (sg13g2_slgcp_1)
     - 176
   * - Cell area, all
     - 489,934 um²
   * - Cell area without buffers and tie cells
     - 473,070 um²

Synthesis expected the 8.5 ns clock to be met with 0.03 ns to spare, on a state-unit path::

   Note: [FLOW-040] 26926 cells, 5667 of them registers, area 1834422.4; the clock of 8.50 ns is met with 0.03 ns to spare
   Note: [FLOW-046] the latest path runs from u_state_unit.preactivation[2][11]$_DFF_P_/Q to u_state_unit.candidate[7]$_DFF_P_/D

At 0.49 mm² of cells, well under the planned 0.7 mm², the outline is a square box of 2,123.52 x 2,124.36 um
and the lowest west-arm memory drops 34 um below the corner line (``doc/floorplan.rst``). Starting
utilization is 50.03 % for revision A, and the strip of revision B is 156.00 um.

Placement
---------

The scan swap turned all 5,667 flip-flops into scan flip-flops. Timing-driven global placement ended at an
overflow of 0.099, port buffering added 110 buffers and design repair 265 more, and 33,055 standard cells
were placed (613,127 um²). ``make check-floorplan`` passed every rule.

Every setup path meets the clock. The ten worst all start at input ports, whose budget leaves 4.25 ns::

   Startpoint: result_ready (input port clocked by clk)
   Endpoint: u_sequencer.frame_count[7]$_DFFE_PP0P_
     4.250    4.250 ^ input external delay
     0.743    5.027 ^ input8056/X (sg13g2_buf_1)
     ...
     7.170   data arrival time
     7.905   data required time
     0.735   slack (MET)

The worst path between registers is a weight read, from the macro clock to its capture register::

     6.775    6.775 ^ u_lane1.u_weights_layer1.u_macro/A_DOUT[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     0.001    6.777 ^ u_lane1.capture_layer1[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     7.911   data required time
     1.135   slack (MET)

The crossings meet their bound of one clk period by 7.5 ns (config_data[8] to received_config[8]).

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - Worst setup slack, clk
     - +0.735 ns
   * - Total negative setup slack
     - 0
   * - Worst setup slack between registers
     - +1.135 ns
   * - Worst hold slack, slow corner, ideal clocks
     - -0.647 ns
   * - Slew, capacitance and fanout violations after repair
     - 1

Decisions on the way
--------------------

A trial placement of the RTL before its last commits timed the configuration and status crossings across
the unrelated clocks, where the worst alignment of a 50 ns and an 8.5 ns edge leaves 0.5 ns. The fix was
``constraints/crossings.sdc``, which bounds each synchronizer's first stage and each held word by register
name.

.. list-table::
   :header-rows: 1

   * - Trial placement
     - Worst setup slack
     - Total negative slack
   * - Without crossing bounds
     - -1.34 ns (u_config_ring.status_copy)
     - -31.3 ns
   * - With crossing bounds
     - +0.69 ns
     - 0

The sign-off command could not read the first placed DEF (``cannot file VIA GENERATE rule in technology
(viaTop1Array)``), because it reads the flow platform's LEF, whose TopMetal1 via rule and pitch differ from
the kit's. Layout now uses those LEF. Their Liberty copies of the memories give A_DOUT a capacitance limit of
6.4e-14 pF, which made repair see 576 violations at the memory outputs. The sign-off command reads the kit's
0.064 pF, and so does layout now.

An early sign-off run (``signoff run --early`` on the placed DEF, with a trial configuration that adds the
shift mode) passed lock, sdc, constrained and exceptions in both modes. It needed ``[[timing.port]]``
entries for the functional ports in shift mode and for the scan ports, which the locked limits do not give.

Not checked
-----------

Hold is negative at the inputs of the unit-state memory, where its 0.92 ns hold time meets a register with
no wire between them. It is timed with ideal clocks and is left to the early memory clock and hold buffers
after clock tree synthesis. The fast corner, clock tree, routing, extraction, power and the scan chains
(not yet stitched) were not run. One net (rebuffer8012/X) stays 0.01 pF over its capacitance limit after
repair. Revision B was not laid out.
