==================================================
013 Release 3.0: floorplan and first placement
==================================================

Release 3.0 holds each symbol buffer in one 2048x64 SRAM and gets an outline
of its own (specification, Release 3.0). This record covers the outline's
derivation, the floorplan and the first placement with its worst paths. The
builds ran the flow at four threads on 3.0's sources as frozen in the
``rel3/`` series (``make rel3-base``), with ``flow/floorplan.py --layout
3.0``.

Outline
=======

The first base build sized its outline from an estimate of the final cell
area, 0.576 mm2, which took 2.0's growth from synthesis to the routed
layout (1.26 times) onto 3.0's synthesized netlist. That build routed with
0.5673 mm2 of cells, so the estimate was 1.5% high and the routed
utilization came out at 53.16%, outside 54% +- 0.5. The outline was then
frozen at the first build's routed cell area (``REL3_CELL_AREA`` = 567,300
um2), and the build on it routed at 53.91%:

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Frozen outline
   * - Final cell area that sized the outline
     - 0.5760 mm2
     - 0.5673 mm2
   * - Die (um)
     - 2,172.00 x 1,447.32
     - 2,165.28 x 1,443.54
   * - Notch (um)
     - 868.80 x 649.74
     - 865.92 x 649.74
   * - Channel 1, channel 2 (um)
     - 193.9, 150.9
     - 190.1, 147.1
   * - Area left by macros, halos and notch
     - 1.0672 mm2
     - 1.0511 mm2
   * - Placed cell area, utilization
     - 0.5506 mm2, 51.6%
     - 0.5492 mm2, 52.3%
   * - Routed cell area, utilization
     - 0.5673 mm2, 53.16%
     - 0.5667 mm2, 53.91%
   * - Setup at placement
     - +1.298 ns
     - +1.169 ns
   * - Global-route overflow
     - 6 edges, 8 tracks
     - 6 edges, 7 tracks
   * - Hold cells, at SRAM inputs
     - 255, 0
     - 145, 0
   * - Router violations, antennas
     - 0, 0
     - 0, 0

The frozen die is 3,125,668 um2, which 3.0's sign-off configuration holds as
its ``die_area_um2`` goal.

Floorplan
=========

``u_sram_0`` stands at the top of the west edge (R0) and ``u_sram_1`` at its
bottom (MX), both with their pins toward channel 1 between them, where the
IFFT pins enter on the west edge (170.1 um of window for 37 pins).
``u_sram_2`` is flush with the east edge, 20 um below the notch (R0), with
its pins toward channel 2, the strip under it down to the south edge. AHB-Lite
has 576.3 um of the south edge for 107 pins, and ``afe_data[63:32]`` has
66.4 um of the notch's south edge for 32 pins (15.4 um needed), ending 5 um
short of ``u_sram_2``'s keep-out; the floorplan stops with a message on an
outline that would close that window (below about 0.41 mm2 of cells).

The placer uses the channels: on the routed base build channel 1 holds
0.070 mm2 of cells (49.5% of its area: buffers 0 and 1 and the IFFT
receiver) and channel 2 0.054 mm2 (47.8%, most of it the clip engine), so
the central region runs at about 55%, not the 66% that the review feared
for channels holding only the port logic (``doc/design_review.rst``, Q2).

First placement
===============

The worst setup paths at placement (slow corner, the flow's estimate)::

   ifft_tvalid -> u_ifft_rx.framing_count[15]              +1.17 ns
   ifft_tvalid -> u_ifft_rx.framing_count[14]              +1.30 ns
   u_engine.u_datapath.product_q[2][0] -> group_q[0][29]   +1.35 ns
   u_interp.u_hb1.line[176] -> u_hb1.u_phase.sum_q[16]     +1.35 ns

The first is a 15-stage incrementer behind the IFFT's 3.8 ns input delay,
the others the engine's and the first halfband's adder trees: logic depth,
not distance. Before the tree, hold into ``u_sram_2``'s ``A_DIN`` reads
-0.71 ns with ideal clocks; the SRAM clock pins then hang on the first net
of the tree, as in 1.0 to 2.0, and the clock-tree stage added 145 hold
cells, none at an SRAM input. The tightest spot at placement (102% of what
routes easily) is the notch's inner corner, where both AFE pin groups
leave.

Mouths
======

``make rel3-mouths`` on the base build's route-stage global route, against
the aim of about 90%:

========== ====== ====== ====== ======
Mouth      Metal2 Metal3 Metal4 Metal5
========== ====== ====== ====== ======
channel 1  87%    85%    56%    67%
channel 2  80%    85%    42%    76%
========== ====== ====== ====== ======

Both stay within the aim (2.0's channel 1: Metal3 101%, Metal5 94%). The
congestion map shows Metal3 bands along the pin edges of ``u_sram_1`` and
``u_sram_2``, and channel 2's mouth column is the warmest on Metal3 and
Metal5, with a few points left (the first build read 89% there on Metal3).

Synthesis repeats
=================

Three syntheses of 2.0's sources in separate build folders gave the same
netlist bytes (29,254 cells), and two of 3.0's the same bytes (28,747
cells), so the earlier difference of 29,318 against 29,230 came from other
inputs of the builds before 2.0's final series. Two base builds of 3.0 in
separate folders wrote the same final netlist (``e92ee4e8...``).

Not checked here
================

The figures above are the flow's own timer and global router. Sign-off's
figures of 3.0 stand in ``runs/014-release-3.0.rst``.
