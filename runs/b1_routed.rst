B1: revision B from A's stitched netlist to GDS
================================================

Revision B was laid out with ``make final-b`` at 4 threads, beside revision A, from A's stitched netlist
(``build/flow_a/scan.v``) at ca30f0e. Its west edge is at x = 156.00 um, the strip of
``doc/floorplan.rst``, and it runs the same placement, tree, routing and repair stages as A. Its last run (B3,
at ec8d696, with the pin access repair and repairs that keep the synthesized logic, in ``build/flow_b``)
meets setup by +0.806 ns and hold by +0.139 ns between registers on extracted wires, and the sign-off
command's own timing passes at +0.704 and +0.107 ns. As in A, the flow's worst path runs from test_mode to
weight_ready (+0.016 ns setup, +0.067 ns hold), which neither sign-off mode times.

Kept from A
-----------

The ten memories have the same names, places and orientations in both final DEFs. Of the 130 signal pins,
the 124 on the south and notch edges have exactly A's places. The six ring pins sit on B's west edge, 156 um
east of their places in A, in the same order and at the same heights:

.. list-table::
   :header-rows: 1

   * - Pin
     - A (um)
     - B (um)
   * - ring_clk
     - (0.36, 1,070.16)
     - (156.36, 1,070.16)
   * - ring_out
     - (0.36, 1,051.26)
     - (156.36, 1,051.26)

The chains and their order are A's, because B places the stitched netlist and has no scan stages of its own.
B's floorplan stage reports a starting utilization of 57.5 %, because it measures the stitched netlist with
its scan flip-flops. Against the synthesized cells, as the floorplan targets count, it is 55.0 %.

Results
-------

B2 is B1 with antenna diodes at the memories' pins (``a2_routed.rst``), at 4635abb, and is the layout in
``build/flow_b``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A3
     - B2
   * - Setup, slow corner, flow (ns)
     - +0.101
     - +0.197
   * - Hold, fast corner, flow (ns)
     - +0.141
     - +0.120
   * - Setup, sign-off (ns)
     - +0.792
     - +0.645
   * - Hold, sign-off (ns)
     - +0.118
     - +0.107
   * - clk latency and skew (ps)
     - 1,422 to 1,701, 279
     - 1,329 to 1,645, 316
   * - clk registers' largest offset from their mean, slow and fast corner (ns)
     - 0.164, 0.074
     - 0.158, 0.099
   * - Memory lead, slow and fast corner (ns)
     - 0.46 to 0.65, 0.19 to 0.25
     - 0.49 to 0.66, 0.19 to 0.27
   * - Overfull gcell edges after repair
     - 3
     - 11
   * - Router markers
     - 34
     - 34
   * - Antenna violations
     - 0
     - 0
   * - Standard cells
     - 36,901
     - 36,872
   * - Standard-cell area (um²)
     - 661,360
     - 656,684
   * - Utilization of the L core
     - 54.7 %
     - 60.0 %
   * - Signal wire (um)
     - 2,784,256
     - 2,758,498

As in A, the 34 router markers are the feature pins against the notch.

The first run of B chose the hidden memory's tap by its arrival alone, and the wire from that tap added more
than the 0.15 ns allowed for the lead buffer, so the memory led its registers by only 0.34 ns. The tree stage
now times each tap and moves further up the branch until the lead is at least 0.4 ns, which raised the
smallest lead in B to 0.49 ns and setup from +0.149 to +0.200 ns, for a hold of +0.120 in place of +0.133 ns.

``signoff run signoff/illiniza_b.toml --only slack,electrical`` passed on B1 and on B2::

   PASS  electrical   19 of 19 items passed, 202 s
   PASS  slack        42 of 42 items passed, 202 s
   figures: period_ns=8.5 setup_slack_ns=0.64496 hold_slack_ns=0.10651

On B2 the worst setup path is a lane accumulator (u_lane1.product[1][1] to u_lane1.accumulator[23],
+0.645 ns) and the worst hold path a feature input into the vector file (feature_data[12] to
u_vector_file.input_group[20].entries[12], +0.107 ns). On B1 sign-off read +0.651 and +0.093 ns, the hold
being a scan shift between two vector-file registers behind different clock gates, and on the first B1
layout +0.607 and +0.103 ns.

B3 against A4
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A4
     - B3
   * - Setup between registers, flow (ns)
     - +0.615
     - +0.806
   * - Hold between registers, flow (ns)
     - +0.139
     - +0.139
   * - Setup, sign-off (ns)
     - +0.554
     - +0.704
   * - Hold, sign-off (ns)
     - +0.124
     - +0.107
   * - clk latency and skew (ps)
     - 1,764 to 2,044, 280
     - 1,585 to 1,826, 242
   * - clk registers' largest offset from their mean, slow and fast (ns)
     - 0.113, 0.046
     - 0.185, 0.091
   * - Memory lead, slow and fast corner (ns)
     - 0.45 to 0.63, 0.19 to 0.27
     - 0.54 to 0.77, 0.21 to 0.32
   * - Overfull gcell edges after repair
     - 5
     - 17
   * - Router markers, OpenROAD markers
     - 34, 0
     - 34, 0
   * - Standard cells
     - 37,068
     - 37,348
   * - Standard-cell area (um²)
     - 659,915
     - 664,903
   * - Utilization of the L core
     - 54.7 %
     - 60.2 %
   * - Signal wire (um)
     - 2,804,037
     - 2,774,633

Sign-off's worst B3 paths are a weight-load input (weight_data[25] to u_weight_loader.dropped_count[6],
+0.704 ns) and scan_in[0] into the first flip-flop of chain 0 (+0.107 ns).

Pin access
----------

OpenROAD's ``drt::check_drc`` on B2's final DEF reports five single-net markers on Metal2 (three spacing and
two minimum-width), each at a small patch that the router put beside a via. The kit's KLayout deck, run on
12 um windows of the final GDS around each of them, found no fault there but the density rules. The pin
access repair of ``a2_routed.rst`` (B3 in the table) mirrors the five cells. That cleared four, and moved the
fifth onto the sg13g2_a22oi_1's other B input, which lies on the same spot once mirrored::

   violation type: Min Width
           srcs: net:net3967
           bbox = (1099.5800, 1306.2450) - (1099.7800, 1306.4250) on Layer Metal2

Its second round shifts that cell by one site, after which OpenROAD's check of the final DEF is clean. In B3
the first round mirrored three cells and the second shifted one.

Equivalence
-----------

``make equiv-revisions`` proved B3's final netlist equal to A4's (``PASS equiv revisions: B equal to A``).

Not checked
-----------

The full sign-off command and its [frozen] comparison with A's layout (``build/flow_a/final.def``) were not
run here.
