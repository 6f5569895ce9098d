Choice of VLEN
==============

VLEN sets most of the area, so both sizes were synthesized from the same RTL and constraints, at the slow corner with registers kept under their RTL names.
The figures come from the synthesis script's own cell count (build/synth/counts.txt) with only the top parameter changed.

.. list-table::
   :header-rows: 1

   * - VLEN
     - Cells
     - Cells without buffers and ties
     - Cell area (um2)
     - Clock gates
   * - 128
     - 26,916
     - 24,994
     - 489,934
     - 176
   * - 96
     - 23,472
     - 22,218
     - 424,170
     - 132

At VLEN 128 the scan swap, the port buffers and placement repair bring the placed count to 33,055 standard cells (run A1, ``a1_first_placement.rst``), which is the planned size of about 33,000.
VLEN 96 would land about 3,400 cells further from the planned size, and the full size already meets the step budget (1,057 of 1,080 cycles in the testbench's workload run), so VLEN stays at 128 as planned.

The VLEN 96 netlist was made with the synthesis script with ``-parameter VLEN=96`` added to its read of the RTL.
It was not placed.
