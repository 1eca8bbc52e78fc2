====================================
002 First placement on the floorplan
====================================

The 17-tap netlist (35,088 cells) was placed on the designed floorplan: six
SRAMs in three face-to-face pairs at the rim, pins by interface, the grid,
scan flops swapped and eight chains stitched after a first global placement,
then timing-driven global placement and global routing.

First outline
=============

With the first estimate of 0.63 mm2 of final cell area the outline was
2,268.96 x 1,511.58 um. The placed netlist alone held 0.655 mm2 with scan
flops and port buffers, so the floorplan check projected 70.6% utilization
and failed, and the mouth of channel 1 reached 105% of Metal3 capacity in
global routing. The cause was the estimate, not the arrangement: scan flops
(49 to 64 um2 each on this kit) and the ties of flops without reset make the
cells larger than that estimate assumed.

Fix
===

The outline was computed again from a cell area of 0.77 mm2 (placed area
plus the expected growth of the tree and repairs).

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.63 mm2 outline
     - 0.77 mm2 outline
   * - Die (um)
     - 2,268.96 x 1,511.58
     - 2,370.72 x 1,579.62
   * - West channels (um)
     - 75.4
     - 109.4
   * - Projected utilization
     - 70.6% (fail)
     - 53.9%
   * - Worst Metal3 at channel 1 mouth
     - 105%
     - 94%
   * - Global route overflow
     - not run to the end
     - 0
   * - Placed setup slack, slow corner, 5% OCV
     - not timed
     - +1.048 ns

Seven ``dsp_clk`` chains of 697 and 698 flops and one ``hclk`` chain of 451
were stitched. ``scan_en`` got a four-level buffer tree (fanout 8 or less).
The outline was fixed later from the routed cell area (003).
