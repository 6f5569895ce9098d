S1: first whole sign-off run of revision A
==========================================

The sign-off command ran every check on revision A's first GDS (run A2, the layout of 23:47, copied to a
snapshot folder so that the flow could go on), at 6 cores, in 49 minutes, most of it in the DRC deck with
its extra rules.

Twenty-one checks passed, among them setup and hold in both modes at every corner, clocks, electrical
rules, placement, routing, antennas, the supply grid, macros, DRC and LVS::

   PASS  slack        42 of 42 items passed, 209 s
   PASS  routing      6 of 6 items passed, 708 s
   PASS  lvs          12 of 12 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 2920 s
   figures: ... setup_slack_ns=0.74488 hold_slack_ns=0.11917 ...

Eight checks could not run, all for one cause. The clock tree stage drives each memory's clock pin through
one buffer, and named the buffer and the net it drives alike. The netlist reader that gatesim, equiv, rtl,
structure, crossings, power and ir share stops on that::

   ERROR: Cannot add cell `\u_hidden_memory_u_macro_clock_lead' because a signal with the same name was
   already created

The parasitics check failed on four of the same nets, which read as unextracted. The buffer is now named
``..._clock_lead_buffer`` in the clock tree stage. The record check failed because runs/signoff.csv had no
row yet; it is written with ``--record`` on the first run that passes the rest.

.. list-table::
   :header-rows: 1

   * - Check
     - S1
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - could not run (netlist name clash)
   * - parasitics
     - 4 of 36,647 nets without parasitics (same nets)
   * - record
     - no row in runs/signoff.csv
   * - every other check
     - passed

Density was not checked, and the memories are black boxes to DRC and LVS, as the command notes.
