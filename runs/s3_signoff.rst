S3: whole sign-off runs of the final layouts A4 and B3
======================================================

The sign-off command ran every check, with ``--record``, on revision A's layout A4 and revision B's layout
B3 (both of 01:44, built with every repair keeping the synthesized logic, with design.json describing
ring_rst_n as an asynchronous clear). The two runs went side by side at 6 cores each and took about 50
minutes, most of it in the DRC deck with its extra rules. Both pass::

   PASS  frozen       3 of 3 items passed, 506 s          (revision B against A's final layout)
   PASS  rtl          7 of 7 items passed, 878 s
   PASS  drc          3 of 3 items passed, 2798 s
   SIGNOFF PASS illiniza_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS illiniza_b: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the runs' figures to runs/signoff.csv, so later runs are held to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - S2 A
     - S3 A
     - S2 B
     - S3 B
   * - setup slack, func, slow corner (ns)
     - +0.792
     - +0.554
     - +0.645
     - +0.704
   * - hold slack, worst of every mode and corner (ns)
     - +0.118
     - +0.124
     - +0.107
     - +0.107
   * - setup slack, shift, slow corner (ns)
     - +10.10
     - +10.96
     -
     - +11.00
   * - clock latency, mean (ns)
     - 1.663
     - 1.977
     -
     - 1.851
   * - clock skew (ns)
     - 0.279
     - 0.227
     - 0.359
     - 0.337
   * - port skew (ns)
     - 0.194
     - 0.100
     - 0.128
     - 0.144
   * - static IR drop, worst rail (%)
     - 0.077
     - 0.051
     - 0.120
     - 0.078
   * - power on the workload run (mW)
     - 29.7
     - 30.3
     - 29.8
     - 30.3
   * - placed cells
     - 36,901
     - 37,068
     -
     - 37,348

Setup slack in A fell from S2 to S3, the first run in which repair could no longer rebuild logic. Its
worst path was not traced for this record. The notes that stay are the ones that every run prints: the memories
are black boxes to DRC and LVS, density is not checked, 351 of 19,870 compare points of the rtl check rest on
20,000 random cycles, and two equivalent mutants survive (tb/README.rst).

The project's own clock report holds the clk skew among registers to 0.300 ns. Revision A keeps within it,
and revision B reads 0.401 ns at the slow corner on wires estimated from placement, so that miss stands in
signoff/pending as clock_report_b.
