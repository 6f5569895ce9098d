S4: layouts A5 and B4 and their whole sign-off runs after the second review's fixes
===================================================================================

Findings 13 to 16 of "Illiniza-RNN design review" changed the RTL (commit 0b7021a): a weight_first
input for header beats, rst_n synchronized on both edges with every clk register reset synchronously,
a 256-cycle clear of the cell fields and hidden words after reset, and no status answer during that
clear. Synthesis gave 27,093 cells of 491,980 um2, against 26,916 and 489,854 um2 before, so the
outline was kept (it is sized for the freeze's cell area) and the starting utilization rose from 50.04 %
to 50.10 % in A and from 54.99 % to 55.06 % in B.

Layout
------

Both revisions went to GDS in one pass (``make -j2 THREADS=4 final final-b``, 11 minutes). The flow's
final report::

   flow: final setup 1.002 ns at the slow corner, tns max 0.000, hold 0.143 ns at the fast corner   (A5)
   flow: final setup 1.076 ns at the slow corner, tns max 0.000, hold 0.142 ns at the fast corner   (B4)
   flow: final slow corner, 5600 registers of clk at a mean of 1.863 ns, all within 0.123 ns of it   (B4)

OpenROAD's routing check left one marker in A, a Metal4 spacing fault on u_lane1.memory_address[5]
at (1255.86, 698.25), with no cell pin within 2 um, so the pin access repair, which moves cells, could
not clear it. That stage now also destroys the wire of such a net and routes it again with the moved
cells' nets. The next pass had no marker in either revision, and a third pass from the committed
scripts gave byte-identical DEF files.

The path from test_mode to weight_ready that the flow's own report showed at -0.134 ns in A4 is gone,
because weight_ready now comes straight from a register instead of being gated by the reset.
Revision B's clk skew by the project's clock report fell from 0.401 to 0.225 ns at the slow corner (A reads 0.296 ns),
within the project's limit of 0.300 ns, so the pending row clock_report_b was removed.

Sign-off
--------

Partial runs on the same layouts first found one fault of the configuration: the crossing entry that
named rst_n in shift mode (scheme other) matched nothing, because rst_n now reaches only the
synchronizer's first stage and no clear pin::

   fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken

With that entry removed and rst_n listed as a synchroniser in func mode, crossings passed 7 of 7.
The whole runs, with ``--record``, went side by side at 6 cores each and took about 55 minutes::

   PASS  frozen       3 of 3 items passed, 438 s          (revision B against A's final layout)
   PASS  drc          3 of 3 items passed, 3119 s
   SIGNOFF PASS illiniza_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS illiniza_b: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 A
     - S4 A
     - S3 B
     - S4 B
   * - setup slack, func, slow corner (ns)
     - +0.554
     - +0.632
     - +0.704
     - +1.053
   * - hold slack, worst of every mode and corner (ns)
     - +0.124
     - +0.121
     - +0.107
     - +0.117
   * - setup slack, shift, slow corner (ns)
     - +10.96
     - +11.08
     - +11.00
     - +10.34
   * - clock latency, mean (ns)
     - 1.977
     - 2.002
     - 1.851
     - 1.997
   * - clock skew (ns)
     - 0.227
     - 0.348
     - 0.337
     - 0.267
   * - port skew (ns)
     - 0.100
     - 0.224
     - 0.144
     - 0.127
   * - static IR drop, worst rail (%)
     - 0.051
     - 0.049
     - 0.078
     - 0.080
   * - power on the workload run (mW)
     - 30.3
     - 30.1
     - 30.3
     - 30.0
   * - placed cells
     - 37,068
     - 38,217
     - 37,348
     - 37,905

The worst setup path in A runs from u_result_output.words_loaded[0] to result_data[31], and in B from
weight_data[28] to the dropped-beat counter. The mutation check passed both bars (29 of 30 and 17 of
20 caught) but named two survivors that a test could reach: bit 3 of shift1 stuck at 0, which no
two-layer frame used, and the status hold stuck open. The config_change case gained a two-layer frame
with shift1 = 9 and the bench gained tests for both; the two other survivors are the equivalent ones
listed in tb/README.rst.

Not checked by these runs: density (the command says so), the inside of the memories, and 350 of
19,894 compare points of the rtl check, which rest on random cycles. The stricter antenna deck of the
closing notes ran on both GDS files (about 19 minutes each): B has no finding, and A has two gates at
(32.3, 987.2) and (32.3, 989.1) um, next to the hold buffer input7104, each at a cumulative ratio of
200 from Metal1 to Metal3, which is the limit and below the 220 that may stand.

S5: the same layouts with the better bench
------------------------------------------

The sign-off command ran every check again, with ``--record``, at commit d8d183e, on the same layouts
A5 and B4 and with the bench that catches both mutants. Every figure equals S4's, and only the two
equivalent survivors stay::

   PASS  mutants      2 of 2 items passed, 1224 s
           note: survivor 96 (control): rtl/weight_loader.sv:108: u_weight_loader.word_beat inverted ...
           note: survivor 108 (control): rtl/sram_512x64.sv:15: '~write' stuck at 1 in 'enable & ~write' ...
   SIGNOFF PASS illiniza_a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS illiniza_b: 30 passed; not applicable: rebuilt, levels, faults, record

S6: make signoff from a clean checkout
--------------------------------------

``make -j2 THREADS=4 signoff`` ran in a fresh clone at commit 06742fc, which runs both whole sign-off
runs side by side and then the project's own checks. It rebuilt both layouts byte-identical to A5 and
B4, and took about an hour::

   SIGNOFF PASS illiniza_a: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS illiniza_b: 31 passed; not applicable: rebuilt, levels, faults
   signoff: illiniza_a exit 0, illiniza_b exit 0, own checks exit 0

The record check passed this time, with every figure within 2 % of S5's in runs/signoff.csv.
