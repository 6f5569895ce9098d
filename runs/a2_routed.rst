A2: revision A from scan stitching to GDS
==========================================

Revision A was taken from the scan swap to a streamed GDS with ``make final`` at 4 threads, from the
synthesis of the RTL at ca30f0e (run A2), again at 4635abb with antenna diodes at the memories' pins (A3),
and at ec8d696 with the pin access repair and with repairs that keep the synthesized logic (A4, the layout
in ``build/flow_a``). Between registers A4 meets setup by +0.615 ns at the slow corner and hold by
+0.139 ns at the fast one on extracted wires, and the sign-off command's own timing passes every item at
+0.554 and +0.124 ns. The flow's own worst path, test_mode to weight_ready, misses by 0.134 ns, and exists
in neither sign-off mode. The router leaves 34 markers where the feature pins touch the notch, and
OpenROAD's routing check finds none.

Scan chains
-----------

A first global placement without timing gives each flip-flop a place. The stitch stage orders the clk
flip-flops along a Hilbert curve over the die and cuts the order into chains 0 to 6. Chain 7 holds the
ring_clk flip-flops. Every synchronizer's first stage is followed by its own second stage, so no chain ends
on a first stage and no first stage gets a load outside its synchronizer::

   scan: 5667 flip-flops, 5589 units on clk and 72 on ring_clk, 6 synchronizer pairs
   scan: chain 3 has 798 flip-flops, from u_vector_file.input_group\[5\].entries\[17\]$_DFF_P_ to u_lane3.memory_data\[29\]$_DFF_P_
   scan: chain 7 has 75 flip-flops, from u_config_ring.shift_register\[24\]$_DFFE_PN0P_ to u_config_ring.held_config\[4\]$_DFFE_PN0P_

Chains 0 to 6 hold 798 or 799 flip-flops each. Chain 7 is shorter because the ring has only 75 flip-flops
and no chain may cross a clock domain. Placement then runs again with the chains, and repair gives scan_en a
tree that reaches all 5,843 scan and clock-gate enables with no net above a fanout of 8.

Clock tree
----------

The first tree was built with a buffer spacing of 160 um. By the tree builder's own report it came out 37 to
41 levels deep with 2,694 buffers, a latency of 3.53 to 3.80 ns, 265 ps of skew and 164,192 um of clock
wire (the builder's messages are quoted in tools/README.rst).

With that latency, the path from test_mode to weight_ready, which the layout constraints bound to one
period because they leave test_mode free, missed by 2.05 ns. Three trees were then built from the same
placement:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Buffers
     - Depth
     - Latency (ps)
     - Skew (ps)
   * - spacing 160 um, cluster diameter 60 um
     - 2,694
     - 37 to 41
     - 3,531 to 3,796
     - 265
   * - no spacing, cluster diameter 60 um
     - 1,147
     - 10 to 13
     - 1,917 to 2,198
     - 280
   * - no spacing, cluster diameter 150 um
     - 1,157
     - 7 to 9
     - 1,422 to 1,701
     - 279
   * - spacing 400 um, cluster diameter 60 um
     - 1,203
     - 12 to 15
     - 2,014 to 2,341
     - 327

The flow uses the third. In the final run clk has 1,157 buffers, a latency of 1.42 to 1.70 ns and a skew of
279 ps, and ring_clk has 15 buffers and 8 ps of skew. Every leaf drives at most eight sinks. On the final
extracted layout, every one of the 5,592 clk registers is clocked within 0.164 ns of their mean at the slow
corner and within 0.074 ns at the fast one::

   flow: final slow corner, 5592 registers of clk at a mean of 1.553 ns, all within 0.164 ns of it
   flow: final fast corner, 5592 registers of clk at a mean of 0.676 ns, all within 0.074 ns of it

Each memory is then moved up its own branch and driven through one buffer by its clock pin, from the net
whose arrival lies about 0.5 ns before the mean arrival at the registers wired to the memory. Each tap is
timed and kept only if the lead is at least 0.4 ns, because in revision B the first tap of the hidden memory
gave only 0.34 ns (``b1_routed.rst``). The lead is 0.46 to 0.65 ns at the slow corner and 0.19 to 0.25 ns
at the fast one. Setup and hold are then repaired at
both corners with the port budgets of the built tree.

Global route
------------

Global route was judged with three sets of layer adjustments on the same tree. The overflow is counted
against the capacity that the adjustments leave, and every overfull edge still had free tracks.

.. list-table::
   :header-rows: 1

   * - Adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - Overfull edges after repair
     - Setup after repair (ns)
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 77
     - +0.031
   * - 0.5 / 0.4 / 0.1 / 0.1
     - 2
     - +0.042
   * - 0.3 / 0.3 / 0.3 / 0.3
     - 12
     - +0.037

The overflow of the steep adjustments sat at the inside corner, west of lane 1's upper memory, where the
feature pins and the lane 0 and 1 channels meet. The flow keeps 0.5, 0.4 and 0.1. A trial with a placement
density of 0.5 and routability-driven placement was worse: 1,075 tracks over capacity, most of them in the
closed east end of lane 0's channel, and setup at -0.09 ns after the tree.

Routing and repair
------------------

Detailed routing converged in seven to nine rounds and the antenna check found nothing. The first timing of
the routed layout read setup +0.758 ns and hold -0.352 ns, because the extraction had not been passed to the
timer. With the extracted wires in the timer, A2 gives setup +0.316 ns and hold +0.042 ns. The routed repair
stage then brings hold at the fast corner over its 0.1 ns margin with about 150 hold buffers, and routes
again. For A3::

   flow: eco_before setup 0.320 ns at the slow corner, tns max 0.000, hold 0.011 ns at the fast corner and 0.179 ns at the slow one
   flow: eco setup 0.101 ns at the slow corner, tns max 0.000, hold 0.141 ns at the fast corner and 0.329 ns at the slow one
   flow: final has 36901 standard cells of 661360 um2 and 106743 fill cells, utilization 54.7% of the 3665747 um2 core

The router's own check leaves 34 markers, one for each feature pin, between the pins and the notch edge
(its message is quoted in tools/README.rst).

The pins touch the notch edges, as the floorplan requires. OpenROAD's ``drt::check_drc`` on the final DEF
reports none of them.

Pin access repair
-----------------

OpenROAD's check reports two markers on A3 that the router's own check passes, both on Metal2 and each on a
single net where the router put a small patch beside a via at a cell pin::

   violation type: Min Width
           srcs: net:_07328_
           bbox = (965.2450, 550.2450) - (965.4450, 550.4250) on Layer Metal2
   violation type: Metal Spacing
           srcs: net:_11862_
           bbox = (1143.1700, 1155.0050) - (1143.2600, 1155.2500) on Layer Metal2

The kit's KLayout deck, run on 12 um windows of the GDS around both, found no fault there but the density
rules that any small window breaks. Rerouting the two nets alone, also with another router seed, gave the
same patches. Mirroring the two cells under them (sg13g2_xnor2_1 _28328_ and sg13g2_or2_1 _32862_) in place
and rerouting their nets cleared both. The flow now runs OpenROAD's check after the routed repair, mirrors
the cell under each single-net marker, checks again and shifts by one site any cell that is still marked
(A4 in the table). In A4 five cells were mirrored and none needed the shift, and OpenROAD's check of the
final DEF is clean.

Memory antenna diodes
---------------------

The memories' abstracts carry no antenna values, so neither the router nor its antenna check can see the
gates behind the memory inputs or the wires from the memory outputs to their loads. Global routing now
starts by placing an sg13g2_antennanp beside each memory input that a cell drives and beside each gate that a
memory output drives, 1,380 diodes in all (run A3 in the table, at 4635abb)::

   groute: placed 1380 diodes at the memories' pins

.. list-table::
   :header-rows: 1

   * - Figure
     - A2, without
     - A3, with the diodes
   * - Overfull gcell edges, first route
     - 0
     - 3
   * - Setup, slow corner, after routed repair (ns)
     - +0.096
     - +0.101
   * - Hold, fast corner, after routed repair (ns)
     - +0.140
     - +0.141
   * - Hold buffers of the routed repair
     - 149
     - 157
   * - Standard cells
     - 35,998
     - 36,901
   * - Standard-cell area (um²)
     - 657,395
     - 661,360
   * - Utilization of the L core
     - 54.6 %
     - 54.7 %
   * - Signal wire (um)
     - 2,779,698
     - 2,784,256

Sign-off timing
---------------

``signoff run signoff/illiniza_a.toml --only slack,electrical`` passed on A2 and on A3::

   PASS  electrical   19 of 19 items passed, 216 s
   PASS  slack        42 of 42 items passed, 217 s
   figures: period_ns=8.5 setup_slack_ns=0.79208 hold_slack_ns=0.11794

Its setup slack is about 0.7 ns better than the flow's, because the flow times scan_en and test_mode as free
inputs and the sign-off modes hold them by case analysis. On A3 the worst setup path is a lane accumulator
(u_lane1.restart to u_lane1.accumulator[23], +0.792 ns) and the worst hold path a vector-file register into
lane 2's memory data register (+0.118 ns). A2 read +0.745 and +0.119 ns.

.. list-table::
   :header-rows: 1

   * - Figure (A3)
     - After the tree
     - Global route
     - Routed
     - After repair
   * - Setup, slow corner (ns)
     - +0.082
     - +0.050
     - +0.320
     - +0.101
   * - Hold, fast corner (ns)
     - +0.066
     - +0.020
     - +0.011
     - +0.141
   * - Slew, capacitance, fanout violations
     - 0
     - 0
     - 0
     - 0

Repairs that keep the synthesized logic
---------------------------------------

From 470d6f3 every layout stage keeps the synthesized logic, so that repairs only size, buffer and clone and
revision B's registers can be matched gate by gate with A's. In A4 the routed repair could then no longer
rebuild the reset bypass behind test_mode, and the path from test_mode to weight_ready is the worst in the
flow::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: weight_ready (output port clocked by clk)
      1.700    3.633 ^ input external delay
      ...
      4.384   data arrival time
      4.250   data required time
     -0.134   slack (VIOLATED)

The layout constraints bound the test controls to one clk period with ``-ignore_clock_latency``, while the
input delay of test_mode counts from the tree's mean arrival (1.93 ns), so this path gets the latency on one
side only. Both sign-off modes hold test_mode constant, so the path is not timed there. A trial in a fresh
clone bounded the test controls only to registers, which leaves paths to output ports their clk budgets.
The routed repair then ended at setup +1.126 ns and hold +0.142 ns in A and +0.804 and +0.130 ns in B.
That constraint also changes synthesis, which moves B's strip from 156.00 to 156.48 um, so it was not taken
into the layouts here and was not run through sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - A3
     - A4
   * - Setup between registers, flow (ns)
     - +0.101
     - +0.615
   * - Hold between registers, flow (ns)
     - +0.141
     - +0.139
   * - Setup, sign-off (ns)
     - +0.792
     - +0.554
   * - Hold, sign-off (ns)
     - +0.118
     - +0.124
   * - clk latency and skew (ps)
     - 1,422 to 1,701, 279
     - 1,764 to 2,044, 280
   * - clk registers' largest offset from their mean, slow and fast (ns)
     - 0.164, 0.074
     - 0.113, 0.046
   * - Memory lead, slow and fast corner (ns)
     - 0.46 to 0.65, 0.19 to 0.25
     - 0.45 to 0.63, 0.19 to 0.27
   * - Standard cells
     - 36,901
     - 37,068
   * - Standard-cell area (um²)
     - 661,360
     - 659,915
   * - Cells moved by the pin access repair
     - none
     - 5 mirrored
   * - OpenROAD routing markers, final
     - 2
     - 0

Sign-off's worst A4 paths are the lane accumulator (u_lane1.restart to u_lane1.accumulator[23], +0.554 ns)
and a scan shift between two vector-file registers (+0.124 ns).

Run times
---------

A4 at 4 threads, beside B: synthesis 4 s, floorplan, pins and grid 2 s, scan swap 1 s, first placement 6 s,
stitch under 1 s, placement with the chains 17 s, clock tree 55 s and its repair 19 s, global route 13 s,
detailed route 12 s, routed repair 16 s, each of the three OpenROAD routing checks about 3 min, the two pin
access rounds 7 and 3 s, the GDS 17 s and the picture 19 s. ``make -j2 THREADS=4 final final-b`` took
11 min 28 s from synthesis, of which the routing checks are three quarters. A fresh clone at eebe99c (before
the routing checks) built both revisions in 3 min 28 s, and its final DEFs were byte for byte those of A2.
A fresh clone at 5578cca, with the layout tool's setup read from tools/, gave final DEFs byte for byte those
of A4 and B3.

Not checked
-----------

The diodes at the memories' pins were not checked with the kit's antenna deck on the GDS. The full sign-off
command, with its DRC, LVS, routing, antenna and clock checks, was not run here, so whether its routing check
counts the 34 notch markers of the router is not known.
