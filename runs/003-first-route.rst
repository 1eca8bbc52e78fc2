======================================
003 First route and the frozen outline
======================================

The 13-tap RTL went through the whole flow: synthesis, floorplan, placement
with scan, clock tree, hold repair, global and detailed routing, fill,
extraction and GDS. The first pass used the 0.77 mm2 outline of 002. The
routed design held 0.637 mm2 of cells (fill aside), 44.7% of the free area,
so the floorplan check failed the 54% target. The tree and the repairs had
added only 2.6% of cell area after global placement (0.6205 to 0.6369 mm2),
against the 15 to 20% that the first outline assumed.

Fix: the RTL was frozen at 13 taps and the outline computed from the routed
cell area of 0.637 mm2, and the floorplan check now projects placed area by
3% instead of 17.5%. The flow then ran again on the smaller outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.77 mm2 outline
     - 0.637 mm2 outline (frozen)
   * - Die (um)
     - 2,370.72 x 1,579.62
     - 2,274.72 x 1,515.36
   * - West channels, channel 2 (um)
     - 109.4, 176.5
     - 77.3, 138.7
   * - Routed utilization
     - 44.7% (fail)
     - 54.0%
   * - Setup slack, slow, extracted
     - +1.279 ns
     - +1.209 ns
   * - Hold slack, fast, extracted
     - +0.085 ns
     - +0.054 ns
   * - Router violations, antennas
     - 0, 0
     - 0, 0

The channel mouths in global routing on the frozen outline (R8), as the share
of each layer's capacity used at the busiest edge:

::

   channel 0 mouth  Metal2 78%  Metal3 78%  Metal4 42%  Metal5 53%
   channel 1 mouth  Metal2 93%  Metal3 99%  Metal4 62%  Metal5 87%
   channel 2 mouth  Metal2 83%  Metal3 77%  Metal4 51%  Metal5 66%

Channel 1 carries the IFFT ports as well as its SRAMs' streams and is close
to full on Metal3, but global routing reported no overflow and detailed
routing finished with no violation.

SRAM clock and hold (R13)
=========================

The same placed design was taken through the clock tree twice, once with the
SRAM clock pins on the tree's leaves and once on its first net.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Hold cells
     - At SRAM ``A_DIN`` and ``A_ADDR``
     - Setup slack after the tree, slow
   * - at the leaves
     - 814 (620 ``dlygate4sd3_1``, 121 ``dlygate4sd2_1``, 73 buffers)
     - 784
     - +0.920 ns
   * - on the first net (chosen)
     - 10 (buffers)
     - 0
     - +1.057 ns

With the early clock the SRAMs see their clock 1.26 ns before the registers
at the slow corner (``make clock-skew``: register mean 2.322 ns, SRAM mean
1.059 ns) and 0.49 ns at the fast corner, which covers the 0.84 to 0.89 ns of
hold that their inputs need. Port registers lie within 0.168 ns (slow) and
0.074 ns (fast) of the mean arrival.

Zero instances outside the approved list at every stage (synthesis,
floorplan, placement, global route, clock tree, route, final).
