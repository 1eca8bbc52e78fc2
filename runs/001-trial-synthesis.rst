=====================================
001 Trial synthesis and the tap count
=====================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
approved cell list, the technology LEF for wire loads and the functional
constraints, first at the planned 17 taps and then at 15 and 13, to set
``CFR_TAPS`` from the count. Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - CFR_TAPS
     - Cells
     - Buffers
     - Ties
     - Logic cells
     - Registers
     - Cell area (mm2)
   * - 17
     - 35,088
     - 1,245
     - 2
     - 33,841
     - 5,335
     - 0.544
   * - 15
     - 33,895
     - 1,248
     - 2
     - 32,645
     - 5,146
     - 0.525
   * - 13
     - 34,019
     - 1,421
     - 2
     - 32,596
     - 5,005
     - 0.516

Each pair of taps is one 12 by 17 bit multiplier with its adders, about 600
logic cells. At 13 taps the engine needs one more pipeline stage to keep its
SRAM reads and writes on different phases of the four-cycle slot, which takes
back part of the saving, so 13 and 15 come out almost equal. 13 is nearest
the planned 32,000 and was chosen.

Zero instances outside the approved list at every count
(``scripts/cell_report.py``). The tool's own layout estimate met 9.435 ns with
no margin to spare at each count, the latest path running from an engine
product register into its adder tree.

Note that the locked planned size (``cells`` in the limits) is 64,000, twice
the specification's 32,000. The size check passes against it either way.
