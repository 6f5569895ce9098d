Floorplan
=========

The block is an L. Its bounding box is W x H, and a notch of 0.4 W x 0.45 H is cut from the north-east
corner for the analysis filterbank. The die is a true rectilinear polygon of six vertices, so the two notch
edges are block edges that carry pins, and no placement or routing blockage stands in for the notch. The
core is the die less one row (3.78 um) at the south and north and eight sites (3.84 um) at the west and east,
so that rails and straps end inside the die. Rows and sites count from the die's origin, which every
revision shares.

Eight weight memories fill the two arms. Lanes 0 and 1 are stacked in the south arm under the notch, flush
with the east core edge, and lanes 2 and 3 in the west arm, their west edges s + 20 um from the west core
edge. In each lane the lower memory (layer 0) is mirrored (MX) and the upper one (layer 1) is not, so both
face a channel of at least 90 um between them that holds the read-capture registers, the write registers and
the hold buffers. Back-to-back memories of different lanes are 20 um apart, and every memory has a halo of
20 um in which the rows are cut. The hidden and unit-state memories sit in the south-west of the corner
square, the hidden memory flush with the south core edge, both mirrored so that their pins face up, in the
same column as the west stack.

The logic gathers at the inside corner, where the lane 0 and 1 channels open to the west and the lane 2 and 3
channels to the east. A soft placement blockage 40 um wide covers the full height of each channel mouth that faces
the core.

Sizing
------

``flow/floorplan.tcl`` sizes revision A from the synthesized netlist it reads, so a new synthesis moves the
outline without an edit. It measures the cells by their LEF sizes, which come to 0.05 % more than the Liberty
area that synthesis reports and the floorplan check uses. It writes the result to ``build/flow_a/outline.tcl``, which revision B, the pin
stage and the floorplan check read. The figures below come from the synthesis of the RTL that revision A
was routed from (``runs/a2_routed.rst``).

The stack height comes first. A channel of 90 um and a gap of 20 um are rounded up to whole rows, so the
memories of a stack sit 283.50 um and 211.68 um apart and a stack of four is 970.02 um tall, or 1,010.02 um
with its halos. The west arm is 0.45 H tall, so the stack alone would need H of at least 2,244.5 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Cell area A\ :sub:`c`
     - synthesized netlist at RTL freeze, which fixed the outline
     - 489,854 um²
   * - Memory area A\ :sub:`m`
     - eight 784.48 x 191.34, one 784.48 x 118.78, one 784.48 x 64.36
     - 1,344,489 um²
   * - L core needed
     - (A\ :sub:`c` + A\ :sub:`m`) / 0.50
     - 3,668,685 um²
   * - Box of a square L
     - L core / (1 - 0.4 x 0.45), side 2,115.2 um
     - 4,474,006 um²
   * - W for H = 2,244.5 um
     - box / H
     - 1,993.3 um
   * - Least W
     - (784.48 + 20 + 2 x 3.84) / 0.4
     - 2,030.4 um

At 0.49 mm² the cells are well under the planned 0.7 mm², and the stack's height would make the box too
narrow to hold a memory under the notch. The box therefore stays square, and the lowest west-arm memory drops
below the corner line: it starts 34 um below the core corner line, and the stack ends a halo below the north
core edge. At 0.7 mm² the same script gives H = 2,252.88 um from the stack and W = 2,229.60 um.

The core side is rounded up to whole rows and sites, and the notch to whole rows and the nearest site:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - W x H (die)
     - 2,123.04 x 2,124.36 um
   * - Notch (die)
     - 849.12 x 956.34 um, inside corner at (1,273.92, 1,168.02)
   * - Core of revision A
     - 2,115.36 x 2,116.80 um less the notch, 3,665,747 um²
   * - Starting utilization of A
     - 1,834,342 / 3,665,747 = 50.04 %

Revision B moves the west edge in by a full-height strip s, chosen so that the same netlist fills 55 % of
the core:

   s = (core\ :sub:`A` - (A\ :sub:`c` + A\ :sub:`m`) / 0.55) / core height
   = (3,665,747 - 3,335,168) / 2,116.80 = 156.2 um,

rounded to the nearest site, 156.00 um. Revision B's core is then 3,335,526 um² and its starting utilization
54.99 %. The west stack and the small memories start at x = 3.84 + 176.16 = 180.00 um, which is s + 20 um
from B's west core edge rounded up to a site, so every memory keeps its place in B and A's strip holds only
standard cells.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - u_lane0.u_weights_layer0.u_macro
     - MX
     - (1,334.40, 173.88)
   * - u_lane0.u_weights_layer1.u_macro
     - R0
     - (1,334.40, 457.38)
   * - u_lane1.u_weights_layer0.u_macro
     - MX
     - (1,334.40, 669.06)
   * - u_lane1.u_weights_layer1.u_macro
     - R0
     - (1,334.40, 952.56)
   * - u_lane2.u_weights_layer0.u_macro
     - MX
     - (180.00, 1,130.22)
   * - u_lane2.u_weights_layer1.u_macro
     - R0
     - (180.00, 1,413.72)
   * - u_lane3.u_weights_layer0.u_macro
     - MX
     - (180.00, 1,625.40)
   * - u_lane3.u_weights_layer1.u_macro
     - R0
     - (180.00, 1,908.90)
   * - u_hidden_memory.u_macro
     - MX
     - (180.00, 3.78)
   * - u_state_unit.u_unit_memory.u_macro
     - MX
     - (180.00, 128.52)

The script finds each memory by its master and a name pattern, so the separator that synthesis puts into
flattened names does not matter. The south stack ends 0.32 um short of the east core edge, the remainder of
a site.

Pins
----

Signal pins are 0.2 um wide and lie just inside the die edge, on Metal2 on horizontal edges and on Metal3 on
vertical ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - Notch, south-facing part
     - feature_valid, feature_ready, feature_data[15:0]
     - from 10.08 um east of the inside corner, pitch 3.84 um
   * - Notch, west-facing part
     - feature_data[31:16]
     - from 10.08 um north of the inside corner, pitch 3.78 um
   * - South
     - test_mode, scan_en, scan_in, scan_out, weight_valid, weight_ready, weight_first, weight_data, clk, rst_n, frame_start, frame_done, result_*
     - in that order, centred between the halos of the small memories and of the south stack
   * - West
     - ring_clk, ring_rst_n, ring_shift, ring_update, ring_in, ring_out
     - in that order downwards, from 40 um below the west stack's halo, pitch 3.78 um

The south window is 329.92 um wide, so its 91 pins take a pitch of 3.36 um (seven tracks) in place of the
3.84 um that a wider box would allow. All south pins lie east of x = 998 um, far east of s + 20 um, so
revision B keeps each of them where it is, and the ring pins keep their order on B's west edge.

Power grid
----------

VDD and VSS run on Metal1 rails along the rows, on horizontal Metal5 straps (2 um wide, a pair every
52.92 um) and on vertical TopMetal1 straps (4.92 um wide, a pair every 98.4 um), which are the block's supply
pins. TopMetal2 is left to the chip. The Metal5 straps sit at row centres, between the rails, so the rails'
via stacks to TopMetal1 pass beside them. Each memory gets its own Metal5 straps over its outline: two or
more VDD straps across each of its Metal4 bands VDD! and VDDARRAY!, placed from the memory's origin and
orientation, and VSS straps between them over the full-height VSS! bands. The 64x64 memory's bands are 39 and
19 um tall, which no core-wide pitch could cross. Global connections join VDD! and VDDARRAY! to VDD and VSS!
to VSS. The stage ends with a connectivity check of both nets.

Scan chains
-----------

Every flip-flop is a scan flip-flop, in eight chains from scan_in[c] to scan_out[c]. Chains 0 to 6 hold the
clk flip-flops and chain 7 the 75 ring_clk flip-flops, so no chain crosses a clock domain. After a first
global placement without timing, the clk flip-flops are ordered along a Hilbert curve over the die and the
order is cut into seven chains of 798 or 799, so that each chain stays in one part of the die. Each
synchronizer's first stage is followed by its own second stage, whose data input is already on the first
stage's output, so no chain ends on a first stage. The chain runs through Q, so no bit is inverted. The RTL's
tie-off of scan_out is removed and scan_in is connected in the database.

The stitched netlist is ``build/flow_a/scan.v`` and the chain list ``build/flow_a/scan_chains.txt``, one
line per flip-flop with its chain, its place from scan_in (0 first) and its instance name. Revision B lays
out the same netlist, so its chains are A's.

Spare cells
-----------

Every cell of the synthesized netlist serves the function, so a late fix to the logic would otherwise need new
cells, and with them new base layers. The layout therefore carries a reserve of spare cells spread over the core,
which a fix can wire up by changing metal and vias only. The spares are not in the RTL and not in the synthesized
cell count. The placement stage creates them (``flow/spares.tcl``) right after global placement and before
repair, in both revisions, and the specification's size figures are quoted without them.

The clusters lie on a grid over revision A's core. The core is cut into 10 by 11 cells of 211.5 by 192.4 um,
which puts every open row within 143 um of a cell centre, and a cluster goes at each centre inside the L, 90 in
all. A centre on a memory, its halo or a channel mouth moves to the nearest free rows that can hold a cluster
(two rows and about 24 um), at least 40 um from every other cluster. Such a moved point is dropped when the
rows that it would serve are all within 150 um of the other clusters, which leaves 72 grid clusters. One
more cluster goes beside the configuration ring on the west edge, at the nearest free rows to the mean place of
the 75 ring_clk registers of u_config_ring after global placement.

Revision B carries exactly A's clusters. The list is computed from A's outline in both revisions, and the 11
clusters of A's west strip move to the nearest free rows inside B's core, along B's west edge south of the
west stack and into the west ends of the west stack's two channels. The stage prints the largest
distance from any row to its nearest cluster, sampled on every third row every 10 um, and stops with an error
above 160 um. Run E1 gives these figures:

.. list-table::
   :header-rows: 1

   * - Revision
     - Clusters
     - Moved into the core
     - Ring cluster (um)
     - Largest distance to a cluster
   * - A
     - 73
     - 0
     - (353.8, 731.4)
     - 142.6 um
   * - B
     - 73
     - 11
     - (499.8, 731.4)
     - 145.7 um

A cluster holds what a fix of a few gates and one flip-flop of control logic needs. The two inverters also
serve as its buffer.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Inputs held at
   * - sg13g2_inv_1
     - 2
     - 0
   * - sg13g2_nand2_1
     - 1
     - 1
   * - sg13g2_nor2_1
     - 1
     - 0
   * - sg13g2_a21oi_1
     - 1
     - 0
   * - sg13g2_o21ai_1
     - 1
     - 1
   * - sg13g2_xor2_1
     - 1
     - 0
   * - sg13g2_mux2_1
     - 1
     - 0
   * - sg13g2_sdfrbpq_1, the design's scan flip-flop
     - 1
     - 0 on CLK, D, SCD and SCE, 1 on RESET_B
   * - sg13g2_tielo
     - 2
     - (drives 16 inputs)
   * - sg13g2_tiehi
     - 1
     - (drives 6 inputs)

Every input is tied through the cluster's own tie cells, at most eight to a tie cell, and every output is left
open. The flip-flop's clock is held low and its reset inactive, so it is on no clock tree, and its scan enable
and scan input are held low, so it is on no scan chain. The 73 clusters hold 876 cells of 11,788 um², which is
2.39 % of the 493,495 um² of synthesized cells by their LEF sizes and 1.95 % of the cell area after global
placement. The cells are named by cluster and kind alone, spare_<cluster>_<kind>_<index> (spare_12_nand2_0,
say), and each tie net spare_<cluster>_<kind>_net_<index>. Clusters count from the south-west along the grid's
rows, and the ring cluster is the last, number 72.

The gates and tie cells carry dont_touch, so that repair leaves them alone. The flip-flops do not, because
the clock tree builder stops on a register with dont_touch. The cells are left PLACED, so detailed placement
legalizes them within a few microns of their points. The chain check (``make check-chains``) counts the spare
flip-flops (spare_*) and leaves them out, and it still fails on any other flip-flop that is on no chain.

The spares raise the starting utilization by 0.32 point in A and 0.35 point in B. ``make check-floorplan``
takes the cell area from the synthesized netlist's counts, so its figure does not count the spares.

Release 1.3 uses three spares of each revision for the state unit's gate fix (``flow/eco_gate.tcl``): the
inverter pair of cluster 12, the one nearest the unit-state memory's enable pins in both revisions, and the
MUX2 of the free cluster with the least new wire, cluster 29 in A and cluster 23 in B. The gate's old enable
drives the multiplexer's A0 input, and the buffered memory enable drives both S and A1, so its output is the
OR of the two. Their tie nets are routed again without the used inputs, so every unused spare input stays
tied. Spares taken by a fix are named in the ECO's net record (eco_nets.txt in the ECO's build folder), and a
later fix must choose among the rest, which the ECO stage does by testing that a spare's inputs are still on
its tie nets.

.. list-table::
   :header-rows: 1

   * - Revision
     - Target
     - Without spares (``make check-floorplan``)
     - With spares
   * - A
     - 50 %
     - 50.13 %
     - 50.45 %
   * - B
     - 55 %
     - 55.10 %
     - 55.45 %

To use a spare, you clear its dont_touch, take its inputs off the tie net, connect it and route the touched
nets again with the cells in place. ``flow/spare_eco.tcl`` does this for one inverter pair, put in front of a
gate input with setup slack to spare, and ``make spare-eco`` runs it on two copies of A's routed layout. The
sign-off's frozen check (``signoff/illiniza_a_spare_eco.toml``, base layers kept) must pass the copy with the
pair connected and fail the copy in which one spare has moved. Run E1 records the rehearsal.

Constraints
-----------

The sign-off modes are func (``constraints/func.sdc``) and shift (``constraints/shift.sdc``). The layout
times ``constraints/flow.sdc``, which leaves test_mode and scan_en free so that shift paths are repaired
too. Every timing exception is listed below with the endpoints that it covers on the routed layout of run
R2 (release 1.1), as the sign-off command's timing audit counts them at the slow corner.

.. list-table::
   :header-rows: 1

   * - Command
     - Modes
     - Endpoints
     - Reason
   * - ``set_case_analysis 0`` on test_mode and scan_en (func.sdc)
     - func
     - not applicable
     - Functional mode holds the test controls off.
   * - ``set_case_analysis 1`` on test_mode and scan_en (shift.sdc)
     - shift
     - not applicable
     - Shift mode holds both test controls on.
   * - ``set_max_delay`` clk period ``-ignore_clock_latency -from rst_n`` (boundary.sdc)
     - func, shift
     - func 2, shift 594
     - rst_n is asynchronous to clk. In func it reaches the first synchronizer stage and the test bypass gate,
       whose output case analysis holds. In shift the bypass passes it to the synchronous reset of every clk
       register that has one (579) and to the enables of the fifteen unit clock gates (15).
   * - ``set_false_path -hold -from rst_n`` (boundary.sdc)
     - func, shift
     - func 2, shift 594
     - Same endpoints. An asynchronous input has no hold relation to clk.
   * - ``set_max_delay`` clk period ``-ignore_clock_latency -from ring_clk`` to the core's receiving
       registers (crossings.sdc)
     - func, shift
     - 11 in each
     - The first stages of the configuration and status request synchronizers, and the nine bits of the
       configuration word, which the ring holds while its request is high.
   * - ``set_false_path -hold -from ring_clk`` to the same registers (crossings.sdc)
     - func, shift
     - 11 in each
     - The clocks are unrelated, so no hold check applies.
   * - ``set_max_delay`` clk period ``-ignore_clock_latency -from clk`` to the ring's receiving registers
       (crossings.sdc)
     - func, shift
     - 19 in each
     - The first stages of three synchronizers in the ring, and the 16 bits of the status copy, which the
       core holds while its acknowledge is high.
   * - ``set_false_path -hold -from clk`` to the same registers (crossings.sdc)
     - func, shift
     - 19 in each
     - The clocks are unrelated, so no hold check applies.
   * - ``set_max_delay`` clk period ``-ignore_clock_latency -from {scan_en test_mode}`` (flow.sdc)
     - layout only
     - 5,866 from scan_en and 593 from test_mode in the layout's timing
     - Both reach registers of both clocks, so each path gets one clk period. No sign-off mode uses it,
       because both modes hold the two ports by case analysis.

No exception bounds or cuts a path inside one clock. The bounded crossings rest on the stability of the words
that they carry, which RTL assertions check in every testbench run: in config_receiver, that the ring's
configuration word held over the two clk cycles before its capture, and in config_ring, that the status word
held since the previous ring_clk edge when it is copied and that the configuration word holds while the ring
requests a transfer. The crossings run drives core and ring resets across these transfers (tb/README.rst).
The sign-off command counts 10 exceptions (the case analyses once per mode) covering 1,312 endpoints over both
modes in run R2, against 1,282 in run S7, before the units' clock gates of release 1.1. All 30 new endpoints
lie in shift mode, 15 under each of the two rst_n exceptions, and they are the enable pins (GATE) of the fifteen
unit clock gates. Each of these enables holds the core reset, so that the registers behind the gate take their
reset. Fourteen gates get it through the sequencer's engine_enable and the weight loader's gate through its own
enable. In shift the test bypass puts rst_n on that reset, so rst_n reaches all fifteen. The vector file's bank
gates take their enables from registers alone. The 579 registers, the crossing endpoints and the func counts are
the same in both runs, and revision B gives the same counts and the same fifteen pins. The split was found by
listing each exception's endpoints with the timer on the final databases of run R2 and of run R1, whose layouts
are those of S7, and comparing them by name. In the layout's timing the same gates add their scan enables (SCE)
to the count from scan_en and their enables to the count from test_mode. In func the gates' enables need no
exception, because each is timed as its gate's clock-gating check at every corner. A's worst setup path in run
R2 is such a check, from frame_start to the vector file's root gate.

Clock tree
----------

clk and ring_clk each get a buffered tree whose leaves drive at most eight sinks, the kit's fanout limit,
from clusters up to 150 um across. The tree is built from sg13g2_buf_2 to sg13g2_buf_16 only. With
sg13g2_buf_1 allowed, dense branches of A got up to six of them in series, and on extracted wires they put the
latest registers 0.37 ns after the earliest (``runs/s7_closure.rst``). A memory whose leaf drives nothing
once the memory has moved to its lead buffer (below) has that leaf removed.

Fifteen clock gates stand at the roots of the units' branches (see "Clock gating" in the specification).
Placement puts a gate beside the logic of its enable, which can lie far from the registers that it clocks.
Before the tree is built, every gate that lies more than 250 um from the centre of its loads is moved to
that centre. In the first layout with spare cells one lane's gate in B sat 1,100 um from its registers, and
the long wire from the gate to its first buffer made that lane 0.24 ns late, which no later trim could
shorten. The tree builder takes each gate's clock pin as a sink of the free-running tree and builds a tree
of its own below its output. The gates are therefore reached early, 0.3 to 1.4 ns after the clock port at the slow corner,
and their registers about 1 ns later. The 176 bank gates of the vector file hang below the file's root gate
in the same way. The free-running tree is small: it reaches the fifteen gates, the memories and the 56
registers that run while the engine idles.

The builder balances a gated branch against the free-running registers only roughly, so the tree is
trimmed after it is built, at the slow corner with wires estimated from placement. First every branch
buffer, nearest the root first, and then every gate whose registers lie more than 0.035 ns late as a whole
moves its input up its branch to the net that brings them nearest the mean. Then every leaf whose registers
lie more than 0.07 ns from the mean is trimmed. A late leaf moves up its branch in the same way, past
buffers only and skipping nets that already drive eight pins, and an early one gets one sg13g2_buf_2 in
front of it. Where a net up the branch brings the registers early, the pin is also tried on that net behind
one sg13g2_buf_2, since the full nets between may leave no closer tap. Each move is timed and kept only if it
brings its registers nearer the mean and leaves every other clk register within the range that held before
it, and a buffer left driving nothing is removed. The range check keeps a move from loading a net above it
so much that other leaves become the latest. A move never crosses a gate, so no register changes its gate.
Because a move loads the net above it and delays the leaves that stay below, the trim runs in up to six
rounds. Extraction of the routed wires adds up to about 0.07 ns to the
skew seen at placement.

Two skew figures are reported, and they count different things. The project's clock report
(``make clock-report``) times each routed database on its extracted wires, with the kit's nominal
extraction scaled by 1.12 at the slow corner and 0.88 at the fast one as the sign-off does, and takes the
spread of clock arrivals over the registers of one clock. Clock gates are not counted as registers, and the
memories, which are clocked early on purpose, are listed apart. Its limit is 0.300 ns for clk. The sign-off
command's clock skew is its own figure over the registers of the level, and it has no limit in the
specification. Run S7 gives these figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - What it counts
     - Revision A
     - Revision B
   * - clk skew, project clock report
     - 5,600 clk registers, memories apart
     - 0.232 ns
     - 0.274 ns
   * - clock skew, sign-off command
     - the registers of the level
     - 0.264 ns
     - 0.267 ns

Each memory is clocked about 0.5 ns at the slow corner ahead of the registers wired to its pins. After the
tree is built, the memory's clock pin is moved to a net further up its own branch, through one buffer placed
beside the pin, and the tap is kept only if the timed lead is at least 0.4 ns. The lead gives the weight read
its slack and eases the hold of the memory inputs. It comes to 0.45 to 0.77 ns at the slow corner and 0.19 to
0.32 ns at the fast corner. The constraints are then read again, so that the port budgets count from the built
tree, and setup and hold are repaired at both corners with a hold margin of 0.1 ns.

Routing
-------

Signals are routed on Metal2 to Metal5. Global routing keeps back 50 % of Metal2, 40 % of Metal3 and 10 % of
Metal4 and Metal5 for the detailed router. The memories' abstracts carry no antenna values, so before global
routing an sg13g2_antennanp diode is placed beside each memory input that a cell drives and beside each gate
that a memory output drives. Other antennas are repaired with the same diodes after global routing. Fill cells (sg13g2_fill_1 to sg13g2_fill_8, no decap cells, whose Metal1 breaks M1.b) are placed
before detailed routing. A repair stage then times the routed layout on extracted wires, repairs it and
routes it again.

The router closes a few pin accesses with a small Metal2 patch beside the via, which its own check passes and
OpenROAD's routing check reports as a width or spacing fault on that one net. The last two stages run
OpenROAD's check and repair each such marker. The first round mirrors the cell whose pin lies under the
marker, which keeps its footprint, so nothing else moves. A mirrored pin can land on the same spot, so the
second round shifts any cell that still has a marker by one site along its row. Both reroute only the moved
cells' nets. ``make final`` checks the final DEF the same way and prints the count of markers.

Metal fill
----------

``flow/fill.tcl`` fills Metal1 to Metal5 and TopMetal1 after the pin access repair, by the kit's fill rules
(the platform's ``fill.json``, which ``FILL_RULES`` in ``flow.mk`` names where the kit keeps it). The
layout tool's density fill runs once for each arm of the L, each arm an area of its own, because one
rectangle over the L would fill the notch:

.. list-table::
   :header-rows: 1

   * - Arm
     - Area filled in revision A (um)
   * - South
     - (3.84, 3.78) to (2,119.20, 1,164.24), the core below the notch
   * - West
     - (3.84, 1,164.24) to (1,270.08, 2,120.58), the core west of the notch

Revision B starts both areas at x = 159.84 um. Both stop at the core's edge, so no block metal reaches the
notch or the margin of one row and eight sites along the die's edge. The fill keeps 10 um from the 34 feature
pins on the notch edges as well, because the filterbank's wires arrive there. The kit's rules fill
TopMetal2 too, which belongs to the chip, so the stage removes every TopMetal2 fill shape at once and stops
if one is left. The fill stays in the database, so ``final.def``, the GDS and any extraction of the
database see it.

A fill shape is 2 x 5 um on Metal1 to Metal5 and 5 x 10 um on TopMetal1. It keeps 1.2 um (3.0 um on
TopMetal1) from other fill and 1.0 um (4.9 um) from other metal, so it fits only where the routing leaves
about 4 x 7 um free. The memories get fill on Metal5 and TopMetal1 only, where they draw nothing, and
Metal1 fill lands only outside the rows, since the rows hold no free 2 um between their rails.

The GDS stream adds Activ fill, which the database cannot hold. The rows are full of fill cells and no device
layer may be drawn over a cell, so the squares (3.4 um at a 5.0 um pitch, the kit's own pattern) go only
where no cell stands, 1.5 um from every cell's outline, which leaves the memories' halos. GatPoly needs no
fill, since the cells and memories give it 18.5 % against its 15 % minimum.

The kit's density deck measures over the die's bounding box, notch included. Run F1 gives these figures on
the layouts of release 1.2 (``scripts/fill_density.py``, which agrees with the deck's own figures):

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - A, over the L
     - A, bounding box
     - B, over the L
     - B, bounding box
   * - Activ
     - 35 %
     - 33.2 %
     - 27.2 %
     - 33.6 %
     - 27.1 %
   * - Metal1
     - 35 %
     - 30.0 %
     - 24.6 %
     - 31.9 %
     - 25.7 %
   * - Metal2
     - 35 %
     - 30.1 %
     - 24.7 %
     - 29.1 %
     - 23.5 %
   * - Metal3
     - 35 %
     - 34.2 %
     - 28.1 %
     - 33.1 %
     - 26.7 %
   * - Metal4
     - 35 %
     - 35.8 %
     - 29.3 %
     - 35.7 %
     - 28.7 %
   * - Metal5
     - 35 %
     - 38.3 %
     - 31.4 %
     - 37.6 %
     - 30.3 %
   * - TopMetal1
     - 25 %
     - 40.6 %
     - 33.3 %
     - 40.5 %
     - 32.7 %

The notch takes 18 % of A's bounding box and 19 % of B's, so a layer needs about 43 % over the L to reach
a 35 % minimum over the box. Activ, Metal1, Metal2 and Metal3 miss their 35 % over the L itself: the rows
hold no Activ fill, and the kit's fill shapes do not fit between the routed wires where the logic gathers,
at the inside corner. The same holds for the 800 um windows there on Metal1 to Metal4 (17 % to 25 %). Every
other failing window overlaps the notch. No maximum-density rule fails. Each of these rules stands in
``signoff/pending`` with its figure, and TopMetal2, which the block leaves to the chip, fails its minimum too.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make check-topmetal2``
     - fails if either revision's ``final.gds`` holds a shape on TopMetal2 (layer 134), any datatype, at any
       level of the hierarchy
   * - ``make check-topmetal2-cases``
     - the check on a small good GDS and on the same GDS with one TopMetal2 fill shape, which must fail
   * - ``make density``
     - the sign-off's DRC with the kit's density rules (``signoff/illiniza_a_density.toml`` and ``_b_``),
       both revisions side by side, which must pass or fail only on their pending rows
   * - ``make fill-timing``
     - the sign-off's timing of both revisions, then setup, hold and clk skew with the fill's capacitance
       added (below)

Timing with fill
~~~~~~~~~~~~~~~~

The sign-off's extraction leaves the fill out. In run F1 every net had the same capacitance with and without
fill, though the sign-off's database held all of it, so the sign-off's own timing does not see the fill.
The layout tool's extraction does count it, as grounded metal beside, above and below each wire, which is
more capacitance than the floating fill that is made. ``make fill-timing`` runs the sign-off's timing of
both revisions, extracts each layout with and without its fill, and raises every capacitance of each net in
the sign-off's parasitics by that net's own ratio. It then times both modes at the three corners. Every
delay grows with capacitance, so each figure is bounded as follows:

* setup is taken with the fill, less the most that any clock pin arrives later with it,
* hold is taken without the fill, less the same,
* the clk skew runs from the earliest register without fill to the latest with it.

A neighbour at the fill's 1.0 um spacing adds 18 % (Metal1) to 39 % (Metal5) to a lone wire by the kit's
extraction rules, and the script prints these next to the ratios that it uses. In run F1 the fill added a
median of 0.7 % and at most 27 % to a net.

.. list-table::
   :header-rows: 1

   * - Figure (ns, run F1)
     - A, no fill
     - A, bound
     - B, no fill
     - B, bound
   * - setup, slow corner
     - 0.444
     - 0.315
     - 0.613
     - 0.450
   * - hold, fast corner
     - 0.137
     - 0.107
     - 0.135
     - 0.097
   * - clk skew, slow corner (limit 0.300)
     - 0.196
     - 0.242
     - 0.264
     - 0.315

B's bounded clk skew is 15 ps over the limit, so ``make fill-timing`` fails on B. With every net at its share
of the fill together, B's registers spread over 0.277 ns, and the project's clock report, whose extraction
counts the fill, gives 0.282 ns with it and 0.269 ns without it.

Metal fill of release 1.4
-------------------------

Release 1.4 draws the fill of Metal1 to Metal5 again on a copy of each revision's 1.3 layout
(``flow/refill.tcl``, run by ``make refill-layout`` and ``refill-layout-b``). Every cell, wire and via stays,
and so does the fill of TopMetal1, which passes every density rule over the L (40.6 %) and lies beyond the
layers next to most clock wires. The stage removes the 1.3 fill of the five layers and fills each arm of
the L again, as above, by the project's own rules in ``flow/fill_rules.json``. Each value there stands
beside the kit rule that it comes from:

.. list-table::
   :header-rows: 1

   * - Rule
     - Rule deck
     - Tables
     - Taken
   * - Space to other metal (MFil.c)
     - 0.42 um
     - 0.42 um
     - 0.42 um
   * - Space to other fill (MFil.b)
     - 0.42 um
     - 0.6 um
     - 0.6 um, 1.8 um on Metal5
   * - Minimum width (MFil.a1)
     - 1.0 um
     - 2.0 um
     - 1.0 um on Metal1 to Metal4, 2.0 um on Metal5
   * - Maximum width (MFil.a2)
     - 5.0 um
     - 5.0 um
     - 5.0 um
   * - Minimum area (Mn.d)
     - 0.09 / 0.144 um2
     - 1.0 (MFil_d)
     - 1.0 um2, the 1 x 1 um square

The sign-off runs the rule deck, so its width is taken, because 1 um shapes are what fit between the routed
wires where the logic gathers. The tables' larger fill-to-fill space costs little. The shapes are squares
of 5, 4, 3 and 2 um, then 1 x 2, 2 x 1 and 1 x 1 um, tried in that order, so that fill lands between the
rails of the rows over fill cells and between routed wires. Metal5 carries the wide supply straps and needs
no small shapes. Its fill keeps 1.8 um from other fill, so that the layer lands near 45 % over the L
rather than at 55 to 63 %, which the first trial gave with 0.6 um, close to the kit's 60 % maximum.

The stage keeps what 1.2's fill kept: no fill in the notch or in the margin along the die's edge, none on
TopMetal2, 10 um of clearance at the 34 feature pins on the notch edges, and no Metal1 to Metal4 fill inside
the memories' obstructions. It checks the last two and the clock distance below on its own result, and
stops on a miss.

Distance from the clock
~~~~~~~~~~~~~~~~~~~~~~~

The fill keeps 2.1 um from every clock wire, on the wire's own layer and on the metal layers just above and
below it, against 0.42 um from other wires. The clock nets are every net of the clk and ring_clk trees, from
the ports through the tree's buffers and the 191 clock gates to the 5,685 clock pins of the registers,
memories and gates (1,771 nets in B). The stage draws a box around each clock shape as temporary special
wiring, 2.1 um less the fill's own spacing wider than the shape, and the fill keeps its spacing to it.

The distance follows from the extraction's coupling tables and B's skew margin. A neighbour beside a wire
adds this much to the wire's capacitance per unit length, against a neighbour 2.52 um away:

.. list-table::
   :header-rows: 1

   * - Spacing
     - Metal2 over Metal1
     - Metal3 over Metal2
     - Metal4 over Metal3
     - Metal5 over Metal4
   * - 0.42 um (the kit's)
     - 49 %
     - 77 %
     - 84 %
     - 85 %
   * - 1.05 um (about 1.2's 1.0 um)
     - 5 %
     - 17 %
     - 22 %
     - 30 %
   * - 2.1 um
     - 0 %
     - 3 %
     - 2 %
     - 4 %

B's clk skew without fill is 0.264 ns at the slow corner, 36 ps under the project's 0.300 ns, and 1.2's fill
raised the bound by 51 ps (run F1). With the Metal1 to Metal4 fill taken off, B's bound was still
0.295 ns (run F2), so 31 of the 51 ps came from Metal5 and TopMetal1 fill over Metal4 and Metal5 clock
wires, which is why Metal5 is drawn again and the keep-away reaches the layers above and below. At 2.1 um a
fill shape adds at most about 4 % where 1.2's added 17 to 30 %, which scales the fill's share of the skew to
a few picoseconds. In run F3 the fill raised B's clock arrivals by at most 45 ps, against 110 ps with 1.2's
fill, and B's bound is 0.289 ns.

Density of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Run F3 gives these figures over each arm of the L and over the bounding box after the refill, from
``scripts/fill_density.py``. Release 1.3 keeps 1.2's fill but for 15 shapes that its ECO trimmed, so run
F1's figures over the L stand for it:

.. list-table::
   :header-rows: 1

   * - Layer
     - A 1.3, L
     - A 1.4, south / west arm
     - A 1.4, box
     - B 1.3, L
     - B 1.4, south / west arm
     - B 1.4, box
   * - Metal1
     - 30.0 %
     - 45.5 / 45.7 %
     - 37.3 %
     - 31.9 %
     - 45.2 / 44.6 %
     - 36.2 %
   * - Metal2
     - 30.1 %
     - 43.0 / 46.2 %
     - 36.1 %
     - 29.1 %
     - 41.4 / 40.1 %
     - 33.1 %
   * - Metal3
     - 34.2 %
     - 44.2 / 48.1 %
     - 37.3 %
     - 33.1 %
     - 42.4 / 42.4 %
     - 34.1 %
   * - Metal4
     - 35.8 %
     - 45.9 / 50.7 %
     - 38.9 %
     - 35.7 %
     - 44.9 / 46.9 %
     - 36.7 %
   * - Metal5
     - 38.3 %
     - 43.5 / 49.2 %
     - 37.2 %
     - 37.6 %
     - 43.8 / 47.2 %
     - 36.2 %
   * - TopMetal1 (kept)
     - 40.6 %
     - 40.7 / 40.4 %
     - 33.3 %
     - 40.5 %
     - 40.6 / 40.3 %
     - 32.7 %

Every metal layer now holds 40 % or more over the L and stays under the kit's 60 % maximum. B's Metal2 and
Metal3 stay under 35 % over the bounding box, because the notch takes 19 % of it, and Activ stays at 33 %
over the L: it is a base layer, and Activ fill in the rows would need decap or other Activ-bearing cells in
place of fill cells. TopMetal2 is the chip's. The window rules, each 800 um window measured over its part
inside the L, are judged by ``make density-l``, and the deck's own figures by ``make refill-density``.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Output in build/
   * - ``make synth``
     - synthesis at the slow corner
     - ``synth/illiniza.v``, ``synth/counts.txt``
   * - ``make floorplan``
     - outline, memories, pins, power grid
     - ``flow_a/1_1_floorplan``, ``1_2_pins``, ``1_3_pdn`` (.odb and .def)
   * - ``make place``
     - scan swap, first global placement, scan stitching, placement with the chains, repair, detailed
       placement, picture
     - ``flow_a/2_1_scan`` to ``2_4_detail``, ``flow_a/scan.v``, ``flow_a/scan_chains.txt``,
       ``flow_a/placed.png``
   * - ``make cts``
     - clock trees, memory lead, repair at both corners
     - ``flow_a/3_1_tree``, ``3_2_skew``, ``3_3_cts``
   * - ``make route``
     - global route with its repair and antenna diodes, fill, detailed route, routed repair
     - ``flow_a/4_1_groute``, ``5_1_route``, ``6_1_eco``
   * - (part of ``make final``)
     - OpenROAD's routing check and the pin access repair
     - ``flow_a/6_2_markers.rpt`` to ``6_5_access``, ``final_markers.rpt``
   * - (part of ``make final``)
     - metal fill, TopMetal2 fill removed
     - ``flow_a/6_6_fill`` (.odb and .def)
   * - ``make final``
     - final database, DEF, netlist and SPEF, GDS, routed picture
     - ``flow_a/final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``, ``routed.png``
   * - ``make floorplan-b``, ``place-b``, ``cts-b``, ``route-b``, ``final-b``
     - the same stages for revision B, from A's stitched netlist
     - the same files in ``flow_b``
   * - ``make pictures``
     - the routed pictures of both revisions at 1,000 pixels
     - ``runs/a_routed.png``, ``runs/b_routed.png``
   * - ``make check-floorplan``
     - floorplan rules on the placed layout
     - report on the terminal
   * - ``make check-floorplan-cases``
     - the check on its good case and its spoiled case
     - ``floorplan_bad_case.log``

Each stage reads the previous stage's database, so make reruns only the stages after a changed script or
setting. ``make final final-b`` builds both revisions from a clean checkout. Every stage writes its .odb and
.def, and the stages from the clock tree on write their timing and limit reports to ``reports/``. The
sign-off configurations read ``final.def`` and ``final.gds`` of each revision. Settings live in ``flow/settings.tcl``, by stage. The scan swap turns every flip-flop into its scan
version, with its scan enable on scan_en and its scan input on its own output until the chains are stitched,
so that placement and its timing see the final cells and loads.

``make check-floorplan`` holds the placed DEF to these rules and fails on any miss: starting utilization over
the L core within one point of 50 % (A) or 55 % (B), from the synthesized cell area; ten memories, each in
its planned orientation, on the row grid, with a halo of 20 um that no row or cell enters; the stacks and
small memories where this page puts them; every pin on its edge and south pins inside their window; signal
wiring on Metal1 to Metal5, supply pins on TopMetal1 and nothing on TopMetal2. The spoiled case in
``tests/cases/floorplan`` breaks each rule once, and ``make check-floorplan-cases`` requires every one of
those failures.
