E2: state unit gate ECO on release 1.2's layouts
================================================

Run E2 built the metal-only fix of design review finding 27 on both revisions' routed layouts of release 1.2,
rebuilt at 4 threads and held to release run R4's DEF checksums, and signed off both ECO configurations.
The patched copy of the RTL (eco/state_gate.patch) ORs the unit-state memory's enable register into the state
unit's gate enable. The ECO maps that OR onto spare cells, routes the touched nets in a scratch layout in
which every other net is held as fixed wiring, splices their routes into 1.2's DEF and trims the fill that a
new wire comes too near.

Mapping
-------

A spare MUX2 makes the OR with no tie change: A0 takes the gate's old enable, and S and A1 both take the
memory enable, so the output is high when either is. The memory enable reaches it through the spare inverter
pair nearest the memory's pins.

Three forms were laid out on A before this one was kept:

.. list-table::
   :header-rows: 1

   * - Form
     - Gate enable setup slack (flow's extraction, ns)
     - Outcome
   * - MUX2 with the memory enable straight from its register, the enable on S
     - +0.389
     - A_MEN's slew 0.75 ns against the memory's 0.60 ns limit, from 362 um of branch on the register's output
   * - MUX2 with the memory enable through the inverter pair, the enable on A0
     - +0.484
     - kept
   * - NAND2 of the inverted enable and the inverted memory enable
     - +0.437
     - slower on A; on B the inverter's output had no access point under the held wiring

The gate enable's slack was 1.085 ns on A and 1.351 ns on B before the change, and it is now each layout's
worst setup path in the flow's own timing: A's worst went from +0.504 to +0.484 ns and B's from +0.814 to
+0.702 ns. The path starts at frame_start, at its port budget, and runs through the enable's old logic,
about 137 um (A) or 157 um (B) to the spare and back, and the multiplexer's 0.41 ns.

Change list
-----------

.. list-table::
   :header-rows: 1

   * - 
     - Revision A
     - Revision B
   * - Spares used
     - spare_12_inv_0, spare_12_inv_1, spare_29_mux2_0
     - spare_12_inv_0, spare_12_inv_1, spare_23_mux2_0
   * - Memory enable tapped at
     - hold13131/A, 55.6 um from the inverter pair
     - memory_diode_1379/A, 74.0 um from it
   * - Nets routed again whole
     - _01065_ (the old enable, whose only load moved), spare_12_tielo_net_0, spare_29_tielo_net_1
     - _01065_, spare_12_tielo_net_0, spare_23_tielo_net_1
   * - New nets
     - eco_memory_enable_inverted, eco_memory_enable_buffered, eco_state_gate_enable
     - the same
   * - Branch added to an old route
     - u_state_unit.memory_enable
     - u_state_unit.memory_enable
   * - Fill trimmed
     - 15 shapes on Metal2 and Metal3, each cut back to its largest part clear of the new wires
     - 13 shapes, the same way
   * - Masks that differ from 1.2 (make eco-masks)
     - Via1, Metal2, Via2, Metal3
     - Via1, Metal2, Via2, Metal3

Metal1's merged geometry is unchanged on both revisions, because each new Via1 pad lies inside a pin, but the
sign-off's frozen check counts those pads as Metal1 changes, so its held layers start at Via3. Held as
special wiring, no other net moved.

Pictures ``eco_a_neighbourhood.png`` and ``eco_b_neighbourhood.png`` show the added metal (Metal2 green,
Metal3 red) and the removed metal and fill (orange) over the cells around it.

Sign-off
--------

The first sign-off runs of both ECO configurations (with --record) passed every check but two, and the
record of their figures is in ``signoff.csv``:

.. code-block:: text

   FAIL  routing  fail rules/Cut_Short/Via1: u_state_unit.memory_enable at 557.760 278.040 um     (A)
   FAIL  routing  fail rules/Cut_Spacing/Via1: u_state_unit.memory_enable at 563.720 270.900 um   (B)
   FAIL  drc      fail rule/M2.b, rule/V1.b at (563.72, 270.90)                                    (B)
   FAIL  drc      fail rule/M3Fil.b: 'Min. Metal3:filler space = 0.42' at (524.00, 298.38)         (A)
   PASS  frozen   13 of 13 items passed
   PASS  goals    7 of 7 items passed
   PASS  faults   1 of 1 items passed

The router drew the branch without the old wires, so its via onto the tapped pin fell on the old route's
via (A) or 0.39 um beside it (B). The splice now drops such a via and joins the branch to the old via on
Metal2, with the pads' height along the join so that no notch is left. The fill trim had cut one Metal3
fill shape into two parts 45 nm apart; it now keeps one part of each trimmed shape. The sign-off's routing
check passed on copies of both revisions with the corrected joins, before the fill trim was corrected.

What was not done
-----------------

The strict antenna deck of the closing notes was not run on E2's GDS; the sign-off's antenna check passed.
Crosstalk on the new 400 um branch was not analysed.
