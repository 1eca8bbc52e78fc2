=================
Integration notes
=================

The TXDFE is delivered as a hard macro, one for each of the chip's four
lines. Every copy is the same GDS and abstract.

Deliverables
============

``make signoff`` (or ``make gds views``) writes these from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/flow/6_final.gds``
   * - Abstract
     - ``build/flow/views/txdfe.lef``
   * - Timing models
     - ``build/flow/views/txdfe_slow_1p08V_125C.lib``,
       ``txdfe_typ_1p20V_25C.lib``, ``txdfe_fast_1p32V_m40C.lib``, each written
       in a session of its own
   * - Constraints
     - ``build/flow/views/txdfe.sdc`` (the block's functional constraints) and
       ``constraints/txdfe.sdc`` (all three modes)
   * - Netlist
     - ``build/flow/6_final.v``, and ``6_final.pg.v`` with supplies and fill
   * - Parasitics
     - ``build/flow/6_final.slow.spef``, ``typ``, ``fast``
   * - Cell-list report
     - ``build/cells/report.txt``, the count of instances outside the
       approved list for every stage

Placement
=========

* The block is 2,274.72 x 1,515.36 um less its northeast notch of 910.08 x
  683.76 um, which is left for the line's AFE interface block. The abstract
  blocks Metal1 to TopMetal1 over the L shape. Its SIZE is the full
  rectangle, so the notch must be filled by the AFE block through the
  abstract's obstructions and not by the outline.
* Signals use Metal1 to Metal5. TopMetal2 is free over the whole block.
* Supply pins are the TopMetal1 straps (5 um wide, 100 um pitch for each
  net, VSS at x = 20.48 um and VDD at x = 70.48 um, then every 100 um). The
  static drop was judged with the chip's TopMetal2 straps crossing them every
  200 um of height (VDD from y = 50 um, VSS from y = 150 um). A chip grid
  with wider spacing needs the drop judged again, since the block's share of
  the drop budget is set by those feed points.
* ``afe_data[31:0]`` and ``afe_valid`` leave on the notch's west edge and
  ``afe_data[63:32]`` on its south edge, near the inner corner. ``ifft_*``,
  ``dsp_clk`` and ``dsp_rst_n`` enter on the west edge, and AHB, ``irq``,
  ``hclk``, ``hresetn``, test and scan ports on the south edge.

Clocks and resets
=================

* ``dsp_clk`` (105.984 MHz) comes from the line-rate PLL. ``hclk`` (62.5 MHz)
  is the fabric clock, asynchronous to it. Every crossing is inside the
  block.
* The block's clock latency, from port to the mean arrival at its registers,
  is 2.072 ns on ``dsp_clk`` and 2.084 ns on ``hclk`` at the slow corner, and
  0.854 and 0.878 ns at the fast one (sign-off, run ``runs/006-hand-off.rst``).
  The timing models carry it. The ``hclk`` tree has 11 buffers at its root
  that bring it to the ``dsp_clk`` latency for the test modes.
* ``dsp_rst_n`` may be asserted and released at any time. ``hresetn`` must be
  released in step with ``hclk``, as AHB-Lite fabrics do. Either reset alone
  leaves the other domain running (``doc/spec.rst``).

Ports and timing budgets
========================

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - IFFT stream in and ``ifft_tready`` out
     - 3.8 ns of the 9.435 ns period
   * - ``afe_data``, ``afe_valid``
     - 3.3 ns, registered at the port
   * - AHB-Lite and ``irq``
     - 8.0 ns of the 16 ns period
   * - Port drive and load
     - ``sg13g2_buf_4`` drivers, 15 fF loads

Test
====

Eight scan chains, seven on ``dsp_clk`` and one on ``hclk``, each from
``scan_in[n]`` to ``scan_out[n]``. The chain order is written by the flow to
``build/flow/scan_chains.tsv``. Shift at up to 25 MHz with ``test_mode`` and
``scan_en`` high. ``scan_out`` is held low while ``test_mode`` is low. In
``test_mode`` the reset ports drive every register's reset directly.

``dsp_clk`` and ``hclk`` must be driven from the same tester edge in shift
and capture, and both pulse in every capture cycle. The clock crossings are
timed for that: at the fast corner the worst crossing holds by 0.182 ns from
``hclk`` to ``dsp_clk`` and by 0.071 ns the other way (``make path-report``
on sign-off's parasitics, run ``runs/006-hand-off.rst``). The chip's test
clock path must keep the two clocks' arrival at the block's ports within
those margins, or capture only one clock per pattern.

Estimates
=========

These figures rest on the kit's views and not on a silicon-correlated model:

* The fast timing view and the fast-corner sign-off pair the standard cells
  at -40 C with the SRAM's fast view at -55 C, the only fast view the kit
  gives for the SRAM.
* The slow and fast SPEF delivered with the block are the nominal extraction
  with capacitance scaled by +12% and -12%, since the kit's extraction rules
  hold a single RC model. Sign-off extracts its own corners, about 11% from
  nominal.
* The static IR drop rests on the assumed TopMetal2 feed points above.
