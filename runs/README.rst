Runs
====

Each row is one run of the flow or of the sign-off command that decided something, failed ones included.
The record of each run, with its report lines, diagnosis and fix, is the file named in the last column.
WNS, TNS and hold are at the slow corner for setup and the fast corner for hold, in ns, in the func mode.
Overflow is the global router's, DRC the detailed router's violation count, and area the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - A1, revision A at 1d6dabc
     - detailed placement, ideal clocks
     - +0.735
     - 0
     - not run
     - not run
     - not run
     - 613,127
     - ``a1_first_placement.rst``
