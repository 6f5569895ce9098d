S2: whole sign-off runs of revisions A and B after the netlist fix
===================================================================

The sign-off command ran every check on revision A's layout A3 and revision B's layout B2 (both of 00:57,
with memory antenna diodes and the clock lead buffers named apart from their nets), side by side at 6 cores
each, in 57 and 55 minutes. A passed 28 checks and B 28::

   SIGNOFF FAIL illiniza_a (not signed off): 28 passed; failed: rtl, record
   SIGNOFF FAIL illiniza_b (not signed off): 28 passed; failed: rtl, frozen, record

Every check that could not run in S1 now passes: gatesim on both netlists from random and all-ones starts,
equiv, structure, crossings, parasitics, power and IR drop at the chip grid's feed points. DRC with the
extra rules and LVS pass on both GDS files.

Setup slack was +0.792 ns (A) and +0.645 ns (B) at the slow corner, hold slack +0.118 ns and +0.107 ns at the fast one, and power 29.7 and 29.8 mW on the workload run.

Three failures were left, each with its fix:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - rtl (A and B)
     - ``fail sync/ring_rst_n: the design's JSON says "sync": true, but ring_rst_n resets registers only asynchronously``
     - design.json described ring_rst_n as a synchronous reset. It clears the ring registers asynchronously and is timed like ring data, so design.json now says ``"sync": false``.
   * - frozen (B)
     - ``fail logic: 102 changes: u_gather_crossbar.read_port[0].operand[3] (its logic differs from _37483_.Y, _37484_.Y on) ...``
     - Repair rebuilt cones of logic differently in A and B. Every repair stage now keeps the synthesized logic, so the two layouts differ only in sizes, buffers and clones.
   * - record (A and B)
     - ``runs/signoff.csv has no row for illiniza_a``
     - The next whole run writes the rows with ``--record``.

The rtl check also notes that 351 of 19,870 compare points (accumulator bits) rest on 20,000 random cycles
and not on a proof.
