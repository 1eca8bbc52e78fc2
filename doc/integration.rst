=================
Integration notes
=================

The TXDFE is delivered as a hard macro, one for each of the chip's four
lines. Every copy is the same GDS and abstract. Release 1.1 is release 1.0
with ECO 1, which holds the SRAMs still during scan shift (specification,
ECO 1). Release 1.2 is release 1.1 with 40 islands of spare cells, so that a
later fix can be made on the metal masks alone (specification, Spare cells).
Release 1.3 is release 1.2 with ECO 3, the first such change: ``CONFIG``
reads the metal revision in bits 11:8 (specification, ECO 3). It changes
Metal1 to Metal3 and their vias, and every other mask is 1.2's. The ports,
pins, outline, clock tree and timing budgets of all four are those of 1.0.

Release 2.0 is a new build on every mask from 1.1's function with clock
gates for power, ``CONFIG`` revision fields and 1.2's spare islands
(specification, Release 2.0). It is a drop-in for 1.3: the same outline,
pins, obstructions and timing budgets, and the function that the released
testbench checks, with ``CONFIG`` reading 0x0000100D. It draws 24.0 mW on the
workload at the typical corner against 1.3's 32.5 mW. The section Release
2.0 below lists what changes for the chip.

Release 3.0 is a derivative for the next chip, built on every mask from
2.0's function with one 2048x64 SRAM for each symbol buffer and a two-cycle
SRAM read (specification, Release 3.0). It is not a drop-in: it has its own
outline, pins, abstract and timing views, and the chip places it anew. The
section Release 3.0 below gives what the chip sees, and its views stand
under ``views/3.0/`` (``make rel3`` writes them, ``make rel3-update-views``
copies them in). Its GDS and netlist are ``build/rel3/flow/6_final.gds`` and
``6_final.v``.

Release 3.1 is a new build of 3.0 on every mask that skips the clip engine's
write-backs of unchanged words (specification, Release 3.1). It is a
drop-in for 3.0: the same outline, pins, pin order, obstructions, macro
places, grid, feed points and timing budgets, and the function that the
released testbench checks, with ``CONFIG`` reading 0x0000300D. The section
Release 3.1 below lists what the chip keeps from 3.0 and what changes. Its
views stand under ``views/3.1/`` and its GDS and netlist are
``build/rel31/flow/6_final.gds`` and ``6_final.v``.

Release 3.2 is 3.1's netlist, with ``BASE_REV`` = 4, placed under a plan
that holds the clip engine and buffer 2's SRAM interface (specification,
Release 3.2). It is a new build on every mask and a drop-in for 3.1: the
same outline, pins, pin order, obstructions, macro places, grid, feed
points and timing budgets, and the function that the released testbench
checks, with ``CONFIG`` reading 0x0000400D. The section Release 3.2 below
lists what the chip keeps from 3.1 and what changes. Its views stand under
``views/3.2/`` and its GDS and netlist are ``build/rel32/flow/6_final.gds``
and ``6_final.v``.

Release 3.3 is 3.2's netlist with the status handshake settling after
``hresetn``, the commit decided in one ``hclk`` flop and the assertions off
in test mode, placed under 3.2's plan (specification, Release 3.3). It is a
new build on every mask and a drop-in for 3.2, with ``CONFIG`` reading
0x0000500D. The section Release 3.3 below lists what the chip keeps from 3.2
and what changes. Its views stand under ``views/3.3/`` and its GDS and
netlist are ``build/rel33/flow/6_final.gds`` and ``6_final.v``.

Release 3.4 is 3.3's netlist with the ports following the commit's decision
from its own edge, placed under 3.2's plan (specification, Release 3.4). It
is a new build on every mask and a drop-in for 3.3, with ``CONFIG`` reading
0x0000600D. Its views stand under ``views/3.4/`` and its GDS and netlist are
``build/rel34/flow/6_final.gds`` and ``6_final.v``.

Release 2.1 is 2.0 with the mends of 3.3 and 3.4, built anew on every mask
through 2.0's flow (specification, Release 2.1). It is a drop-in for 2.0, on
the chip that takes 2.0, with ``CONFIG`` reading 0x0000700D. Its views stand
under ``views/2.1/`` and its GDS and netlist are
``build/rel21/flow/6_final.gds`` and ``6_final.v``. The sections Release 3.4
and Release 2.1 below list what the chip keeps and what changes.

Deliverables
============

The views that the chip's tools read are committed under ``views/X.Y/`` for
each release, from 1.0 to 3.4 and 2.1. ``make rel34``, ``rel33``, ``rel32``,
``rel31``, ``rel3`` and ``rel21`` write 3.4's, 3.3's, 3.2's, 3.1's, 3.0's and
2.1's, and ``make rel34-update-views`` and the like copy them in; the
paragraphs below describe
the files as 2.0 first had them. ``make handoff`` writes 1.0's from its final layout, ``make eco1``
writes 1.1's, ``make eco2`` 1.2's, ``make eco3`` 1.3's and ``make rel2``
2.0's. The rebuilt check of 2.0's sign-off configuration holds its
committed copy equal to the one just built (Liberty figures within 1%), and
``make signoff`` holds the older releases' copies equal to theirs. After a
change that moves them, ``make update-views``, ``make ecoN-update-views``
or ``make rel2-update-views`` copies the new set in. Each file's first line
names the make target that writes it and its source. The abstract and the
constraints of releases 1.0 to 1.3 are the same bytes. 2.0's abstract has
their outline, pins and obstructions, and differs in the antenna figures of
some pins, which its own routing gives. 2.0's constraints give the same
budgets, against other reference registers of its netlist. The timing models differ in the
last digits of a few figures up to 1.3, and 2.0's in its clock insertion
delay (Release 2.0 below). The scan descriptions of 1.2 and later list the
spare flops as unstitched spares.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - Abstract
     - ``views/2.0/txdfe.lef``
     - the final layout
   * - Timing models
     - ``views/2.0/txdfe_slow_1p08V_125C.lib``, ``txdfe_typ_1p20V_25C.lib``,
       ``txdfe_fast_1p32V_m40C.lib``
     - the final layout and that corner's parasitics, each in a session of its
       own
   * - Integration constraints
     - ``views/2.0/txdfe.sdc``
     - ``constraints/txdfe.sdc`` in functional mode, without port drivers
   * - Scan description
     - ``views/2.0/txdfe_scan.txt``
     - the flow's scan order and the final netlist
   * - Cell-list report
     - ``views/2.0/txdfe_cells.txt``
     - the netlist of every stage of the release's own build, synthesis to
       the final layout; from 3.3, and in 2.1, also the stages of the base
       build and of the fill-margin or hold ECO that the release starts from
       (``base/`` and ``fill/``). For 2.0 to 3.2 those stages are counted by
       ``make signoff`` (``released-base-cells``) and not committed

The GDS, the netlist and the parasitics are built and not committed:
``build/rel2/flow/6_final.gds``, ``6_final.v`` (``6_final.pg.v`` with
supplies and fill) and ``6_final.slow.spef``, ``typ`` and ``fast`` for 2.0,
the same names under ``build/eco3/flow/`` for 1.3,
and the same names under ``build/eco2/flow/`` for 1.2, ``build/eco1/flow/``
for 1.1 and ``build/flow/`` for 1.0. ``views/released.tsv`` lists the SHA-256 of each release's GDS and
netlist, and ``make signoff`` fails if a rebuild gives other bytes. The GDS is streamed without dates, so ``make signoff`` on the release
commit rebuilds the same bytes. ``constraints/txdfe.sdc`` holds all three
modes.

Placement
=========

* The block is 2,274.72 x 1,515.36 um less its northeast notch of 910.08 x
  683.76 um, which is left for the line's AFE interface block. The
  abstract's SIZE is the full rectangle. Its L-shaped outline stands as two
  rectangles on the technology's ``OVERLAP`` layer, which placers take as
  the outline of a rectilinear block, and every obstruction and pin is cut
  back to the L. The notch is free on every layer.
* ``make views`` runs an integration trial. It reads the abstract and the slow
  timing model into the layout tool, places the block at the origin with a
  notch-sized placeholder in the notch, and fails on any overlap, any shape of
  the block in the notch, a pin off the edge that the specification gives it,
  and a pin missing from the Liberty. On a copy of the abstract without the
  ``OVERLAP`` shapes it reports the placeholder as an overlap (``make
  integration-trial-selftest``).
* Signals use Metal1 to Metal5. TopMetal2 is free over the whole block.
* ``afe_data[31:0]`` and ``afe_valid`` leave on the notch's west edge and
  ``afe_data[63:32]`` on its south edge, near the inner corner. ``ifft_*``,
  ``dsp_clk`` and ``dsp_rst_n`` enter on the west edge, and AHB, ``irq``,
  ``hclk``, ``hresetn``, test and scan ports on the south edge.

Supply
======

The supply pins are the TopMetal1 straps, 5 um wide at a pitch of 100 um for
each net (VSS at x = 20.48 um and VDD at x = 70.48 um, then every 100 um).
They run over the whole height of the west arm and up to y = 830.21 um under
the notch. The chip feeds them from its TopMetal2 straps, which cross them
east to west.

Sign-off's static drop assumes one TopMetal2 strap of each net every 200 um
of height, VDD from y = 50 um and VSS from y = 150 um (``power.sources`` in
``signoff/txdfe.toml``, written by ``flow/grid_budget.py``). ``make
feed-variants`` runs the same check (``signoff run --only power,ir``) on
copies of the configuration that change only the feed points, and tables
the drop of each net (run ``runs/007-release.rst``). Every figure is at the workload's 32.5 mW at the
typical corner.

.. list-table::
   :header-rows: 1

   * - TopMetal2 straps of each net
     - VDD drop
     - VSS drop
   * - every 200 um (sign-off)
     - 0.070%
     - 0.049%
   * - every 400 um
     - 0.078%
     - 0.067%
   * - every 800 um
     - 0.256%
     - 0.160%
   * - every 1,200 um
     - 0.209%
     - 0.198%
   * - one, at y = 50 um (VDD) and 150 um (VSS)
     - 0.845%
     - 0.700%
   * - one, across the east arm (y = 900 and 850 um)
     - 0.565%
     - 0.507%
   * - one, at the top edge (y = 1,505 and 1,455 um)
     - 1.170%
     - 1.038%

Every case is within the 3% limit. The worst is a single strap of each net at
the top edge, where the east arm under the notch is fed only through the
Metal1 rails. The chip's TopMetal2 pitch may therefore be up to the block's
height of 1,515.36 um, which puts at least one strap of each net across the
block at any offset. The drop scales with power, so the worst case leaves
about 2.5 times the workload's power within the limit. The chip grid's own
drop comes on top, within the chip's budget.

Fill and density
================

The block's GDS holds filler cells in every free site, no metal fill and no
TopMetal2. The kit's density rules are global and windowed over the chip, so
they are judged on the chip. Sign-off's DRC of the block runs without them
(its note says that density was not checked), and its extraction holds no
fill.

* The chip integrator fills every layer over the block with the kit's fill:
  Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and TopMetal2 with the
  chip's grid. The fill must keep the kit's spacing to the block's shapes in
  the merged GDS.
* Fill couples to the block's wires and adds capacitance that the timing
  models do not carry. ``make fill-margin`` scales every capacitance of
  sign-off's parasitics and times the block again in every mode (run
  ``runs/007-release.rst``).

.. list-table::
   :header-rows: 1

   * - Capacitance
     - Setup, slow, ``func``
     - Hold, fast, every mode
     - Hold, slow
     - Capture crossing hold, fast
   * - as extracted
     - +1.454 ns
     - +0.057 ns
     - +0.262 ns
     - +0.182 ns, +0.071 ns
   * - +10%
     - +1.366 ns
     - +0.061 ns
     - +0.262 ns
     - +0.158 ns, +0.092 ns
   * - +20%
     - +1.267 ns
     - +0.065 ns
     - +0.239 ns
     - +0.135 ns, +0.113 ns

The crossing hold is from ``hclk`` to ``dsp_clk`` and the other way. Fill that
adds up to 20% of the wire capacitance leaves every slack positive, so the
block's setup slack of 1.45 ns and its hold margins cover it. The clock
latency grows with it, by 0.09 ns on ``dsp_clk`` at the slow corner at +10%,
which the chip's own extraction with fill will show.

Clocks and resets
=================

* ``dsp_clk`` (105.984 MHz) comes from the line-rate PLL. ``hclk`` (62.5 MHz)
  is the fabric clock, asynchronous to it. Every crossing is inside the
  block.
* The latency is the mean arrival at the block's registers from the clock
  port, from sign-off (run ``runs/006-hand-off.rst``). The port skew is the
  spread of the arrival at the registers that face the ports, around that
  mean (``make clock-skew`` on the final layout, with the flow's corner
  parasitics, at every corner). The ``hclk`` tree has 11 buffers at its root
  that bring it to the ``dsp_clk`` latency for the test modes. The SRAMs hang
  on the first net of the ``dsp_clk`` tree and are clocked early.

  .. list-table::
     :header-rows: 1

     * - Corner
       - ``dsp_clk`` latency
       - ``hclk`` latency
       - ``dsp_clk`` port skew
       - ``hclk`` port skew
       - SRAM clock pins
     * - slow, 1.08 V, 125 C
       - 2.072 ns
       - 2.084 ns
       - 0.115 ns
       - 0.037 ns
       - 0.776 ns
     * - typical, 1.2 V, 25 C
       - 1.299 ns
       - 1.303 ns
       - 0.066 ns
       - 0.027 ns
       - 0.469 ns
     * - fast, 1.32 V, -40 C (estimate)
       - 0.854 ns
       - 0.878 ns
       - 0.047 ns
       - 0.019 ns
       - 0.295 ns

* The timing models measure every setup, hold and clock-to-output arc from
  the clock port, so the latency is inside the arcs. Each clock pin also
  carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. At the
  smallest input slew they give 0.530 and 1.967 ns on ``dsp_clk`` (the SRAM
  pins and the registers) and 2.030 and 2.067 ns on ``hclk`` at the slow
  corner, and 0.179 and 0.772 ns, 0.840 and 0.859 ns at the fast corner. The
  chip's tree balances the block's clock pins as sinks with that insertion
  delay, and the chip's own registers that talk to the block's ports need no
  other allowance.
* ``dsp_rst_n`` may be asserted and released at any time. ``hresetn`` must be
  released in step with ``hclk``, as AHB-Lite fabrics do. Either reset alone
  leaves the other domain running (specification, Resets).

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

Every flop of the block is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``). The
flow stitches them after placement into eight chains, seven on ``dsp_clk`` and
one on ``hclk``, each from ``scan_in[n]`` to ``scan_out[n]``. The other test
circuits are the ``test_mode`` bypass of the two reset synchronizers, the
``scan_en`` input of every clock gate, one AND gate with ``test_mode`` at each
``scan_out``, from release 1.1 one gate at each SRAM that holds its memory
enable low while ``scan_en`` is high (Memory access) and, from release 2.0,
the ``test_mode`` input of each read capture gate, which holds it open.

Protocol
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Function
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``dsp_rst_n``, ``hresetn``
     - 1
     - 1 (a low pulse tests the reset paths)
     - as in the specification
   * - ``dsp_clk``, ``hclk``
     - 25 MHz, both from one tester edge
     - one pulse of each in every capture cycle
     - 105.984 MHz and 62.5 MHz
   * - ``scan_out``
     - chain data
     - chain data
     - held low

While ``test_mode`` is high, ``dsp_rst_n`` clears every ``dsp_clk`` register
directly, because ``reset_sync`` then passes the port to its output instead
of its synchronized release. The same holds for ``u_dsp_reset_hclk``, the
``hclk`` flop that tells the AHB side that the dsp side is in reset.
``hresetn`` clears the ``hclk`` registers directly in every mode. Every
register has an asynchronous clear, so both resets must stay high through
every shift.

The function is defined with ``test_mode`` low only. With the clocks
running, ``test_mode`` high and ``scan_en`` low, the read capture flops of
release 3.0 and later load at every edge, so the clip engine's reads overlap
and the clip output can differ from the arithmetic by a few LSB.

The tester drives ``dsp_clk`` and ``hclk`` from the same edge in shift and
capture, and both pulse in every capture cycle. The clock crossings are timed
for that: at the fast corner the worst crossing holds by 0.182 ns from
``hclk`` to ``dsp_clk`` and by 0.071 ns the other way (``make path-report``
on sign-off's parasitics, run ``runs/006-hand-off.rst``). The chip's test
clock path must keep the two clocks' arrival at the block's ports within
those margins, or capture only one clock per pattern.

Chains
------

The chain lengths below are from the flow's scan order of the final layout
(``build/flow/scan_chains.tsv`` of a clean build of this revision). ``make
views`` writes the scan description (``views/1.2/txdfe_scan.txt``) from that
order and the final netlist. It lists each chain's ports, the cells
between the ports and the chain, and every flop in shift order with its cell.
In release 1.2 it also lists the 80 spare flops as unstitched spares, with
their clock and scan enable tied low.
It checks every link against the netlist and fails on a gap, a flop listed
twice, a flop missing from the netlist or a chain without ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 6
     - ``dsp_clk``
     - 654
   * - 7
     - ``hclk``
     - 429

A load takes 654 shift cycles, set by the ``dsp_clk`` chains, which is
26.16 us at 25 MHz. The unload of one pattern overlaps the load of the next.

Each ``scan_in`` reaches its first flop through one or two buffers (a delay
cell on chain 0). Each last flop reaches ``scan_out`` through an AND gate with
``test_mode`` and an output buffer, and on chain 6 also through a pair of
inverters. No link inverts the data.

The read capture flops (``rdata`` of each SRAM, 384 in releases 1.0 to 2.0
and 192 from 3.0) load ``A_DOUT`` in every capture cycle. A pattern tool that treats the SRAM as a black box must mask
them in the unload.

Stuck-at coverage
~~~~~~~~~~~~~~~~~

``make stuck-at`` gives a stuck-at figure for the final netlist with the
project's own fault simulator (``scripts/stuck_at``), since none of the team's
tools has an ATPG. It takes stuck-at 0 and 1 on every pin of every logic cell
and port (264,940 faults, not collapsed), and simulates one capture cycle of
full scan: ``test_mode`` high, ``scan_en`` low, both resets inactive, both
clocks pulsed, every flop's state loaded and its next state observed, the
ports observed before the edge. SRAM outputs are unknown and SRAM inputs are
not observed. Random patterns (65,536, seed 1) come first, and a SAT search
for each fault that they leave either finds a pattern, which is simulated
again, or proves that none exists. Faults on the clocks, the scan path and the
scan enable are credited to the chain flush where a stuck value stops or
forces the shifted data. The figures below are from a run on the final
netlist of this revision (29 s on four threads in the release run,
``runs/007-release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Fault coverage, capture patterns alone
     - 83.57%
   * - Fault coverage, with the chain flush
     - 94.70%
   * - Test coverage, of the faults not proved untestable
     - 97.85%
   * - Patterns
     - 65,536 random and 903 from SAT (4,096 random and 2,536 from SAT give
       the same figure)

.. list-table::
   :header-rows: 1

   * - Faults left out of capture
     - Count
     - Counted as
   * - Clock network (ports, tree buffers, flop and gate clock pins)
     - 13,602
     - detected by the flush
   * - Scan path (``scan_in``, scan data pins, chain links, ``scan_out``
       gating)
     - 10,234
     - detected by the flush
   * - Scan enable pins, where the flush shows them
     - 4,195
     - detected by the flush
   * - Scan enable tree and port stuck at 0
     - 1,443
     - detected by the flush, by argument and not simulated
   * - Reset pins and tree stuck inactive, with the resets held in capture
     - 6,975
     - untestable in this model
   * - Tie cells at their own value
     - 1,286
     - untestable
   * - Proved redundant by SAT
     - 211
     - untestable
   * - No observation point, or fixed by ``test_mode``
     - 53
     - untestable
   * - Need SRAM read data
     - 3,144
     - not detected
   * - Reach only SRAM inputs
     - 1,532
     - not detected
   * - Scan enable pins that the flush does not show (mostly the SRAM read
       capture flops and registers whose scan input equals their data in
       shift)
     - 842
     - not detected

On release 1.1's final netlist (``make stuck-at`` with
``STUCK_NETLIST=build/eco1/flow/6_final.v``, ``runs/008-eco1.rst``) the same
run gives 94.69% fault coverage and 97.84% test coverage of 265,000 faults.
The six gates and tap buffers add 60 faults, of which the 30 on the gates'
inputs and outputs reach only SRAM inputs and 6 on their ``scan_en`` inputs
are held by ``scan_en`` low in capture. The memory test below reaches the
first kind.

On release 1.2's final netlist (``make stuck-at`` with ``--spare
'spare_i*'``, ``runs/009-eco2.rst``) the figures of the logic are 1.1's,
94.69% and 97.84%, and the uncollapsed faults that are not detected are the
same ones. The spares' 4,000 faults form a class of their own, apart from
those figures: 1,920 on tied inputs at their tied value, 1,520 on open
outputs and on spare flop pins that nothing observes, and 560 on the spare
flops' other pins, which never capture. None of them can be detected until
a metal-only change puts the cell to use.

A pattern that pulses a reset between load and unload would test the reset
class, and a model of the SRAM would reach the two SRAM classes. Neither was
run. Transition faults were not measured. The self-test (``make
stuck-at-selftest``) holds known results on small netlists, and was seen to
fail against a build of the simulator with a wrong gate function.

Memory access
-------------

The six SRAMs of a block (24 on the chip) have no test port. Their BIST
inputs are tied inactive, ``A_DLY`` high and ``A_BM`` to all ones. Each
SRAM's inputs come straight from its own pin registers in
``u_buffer.u_sram_k`` (k = 0 to 5), and its output goes straight to its read
capture flops. All 141 of these registers per SRAM are scan flops. The final
netlist has only buffers or inverter pairs between each register bit and its
pin, and from release 1.1 one ``sg13g2_nor2b_1`` between ``men_q`` and
``A_MEN`` with ``scan_en`` on its other input.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Register
     - Loaded in function from
   * - ``A_MEN``
     - ``men_q``, held low while ``scan_en`` is high (1.1)
     - read or write request of ``u_port_k``
   * - ``A_WEN``
     - ``wen_q``
     - write request (fill or clip engine)
   * - ``A_REN``
     - ``ren_q``
     - read request (clip engine or drain)
   * - ``A_ADDR[9:0]``
     - ``addr_q[9:0]``
     - word address of the owner, held between requests
   * - ``A_DIN[63:0]``
     - ``din_q[63:0]``
     - two 32-bit sample pairs from the fill or the clip engine
   * - ``A_DOUT[63:0]``
     - ``rdata[63:0]``, which captures it
     - (feeds the lane select of ``u_port_k``)
   * - ``A_CLK``
     - none
     - first net of the ``dsp_clk`` tree

``u_port_k`` forms the requests from the buffer roles
(``u_buffer.u_roles.role_q``), the fill bus of ``u_ifft_rx``, the request
registers of ``u_engine`` and the read requests of ``u_drain``. The positions
of the control registers in the chains are:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``men_q``
     - ``wen_q``
     - ``ren_q``
     - ``addr_q``, ``din_q``, ``rdata`` in chains
   * - ``u_sram_0``
     - 5:634
     - 6:200
     - 5:635
     - 2, 3, 4, 5, 6
   * - ``u_sram_1``
     - 5:510
     - 5:511
     - 5:513
     - 2, 3, 4, 5, 6
   * - ``u_sram_2``
     - 2:270
     - 2:269
     - 2:268
     - 1, 2
   * - ``u_sram_3``
     - 1:477
     - 1:475
     - 1:472
     - 1
   * - ``u_sram_4``
     - 2:520
     - 2:519
     - 2:521
     - 2
   * - ``u_sram_5``
     - 1:376
     - 1:264
     - 1:269
     - 1, 2

Scan-driven access
~~~~~~~~~~~~~~~~~~

The SRAM clock is the ``dsp_clk`` tree, so every shift and capture pulse of
``dsp_clk`` clocks the SRAMs too. In release 1.1 the memory enable is
``men_q`` and not ``scan_en``, so a shift makes no access, whatever passes
through the pin registers, and a capture pulse makes exactly the access
that they hold (specification, SRAM accesses in test).

* A write loads ``men_q`` = 1, ``wen_q`` = 1, ``ren_q`` = 0, the address into
  ``addr_q`` and the word into ``din_q``. The capture pulse writes it.
* A read loads ``men_q`` = 1, ``ren_q`` = 1, ``wen_q`` = 0 and the address.
  The capture pulse reads the word, which is on ``A_DOUT`` about 7.3 to
  7.6 ns later at the slow corner. The next pattern's capture pulse loads it
  into ``rdata``, and the load after that shifts it out.
* Every other flop is don't-care, and its unloaded bits are masked.

``make shift-access`` shifts random data through every chain of the final
netlist with the kit's SRAM model and counts the clock edges at which an
SRAM's ``A_MEN`` is not low while ``scan_en`` is high. On the netlists of
releases 1.2 and 1.1 it counts no access in 750 shift edges. On release 1.0's it counts
514 to 709 accesses a SRAM on the same patterns, most of them with ``A_MEN``
unknown while the chains still hold unknown bits (``runs/008-eco1.rst``).

In release 1.0 the pin registers reach the SRAM pins directly, so every
shift edge at which the bits passing through ``men_q`` and ``wen_q`` are
both 1 writes a word, and 1.0 can't run a scan-driven memory test.

Memory test
~~~~~~~~~~~

``make memory-test`` writes the March C- set of the specification (Memory
test through scan) and applies it to the final netlist of release 1.2 in the
simulator, with the kit's cell and SRAM models, through the chains. Each
pattern is one load of 654 shift cycles and one capture pulse, and tests the
six SRAMs in parallel, so a block takes the same time as one SRAM. It
passes on releases 1.2 and 1.1, with 5,120 reads compared on each SRAM and
no mismatch, and fails on release 1.0 in all six SRAMs, in the reads of the
second element on (``runs/008-eco1.rst``, ``runs/009-eco2.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Patterns (10,240 operations and one idle pattern)
     - 10,241
   * - Loads and unloads, 654 shift cycles each
     - 10,242 (6,698,268 shift cycles)
   * - Capture cycles
     - 10,241
   * - Tester time at 25 MHz, tester overhead aside
     - 268.3 ms
   * - Reads compared per SRAM
     - 5,120 (every word five times)

For the chip's 24 SRAMs the four blocks take 268.3 ms in parallel, which
needs every block's eight chains on tester channels of their own, and
1.073 s one block after another. Every further data background adds the same
again. The script writes the set to ``march_c.patterns`` in its output
folder as one line a load (operation, address, data and the expected word of
the read that the load unloads) after a table of the chain position of every
pin register bit, from which a tester flow can expand the shift data. The
self-test (``make memory-test-selftest``) plants a stuck cell in
``u_sram_1`` and an address bit held low at writes in ``u_sram_4``, in the
simulation alone, and the set fails on both, and a ``dsp_rst_n`` pulse within
the load of a write to the last word makes it fail too.

The protocol is that of the specification:

* ``test_mode`` = 1, both resets high through every load, ``scan_en`` = 1 for
  654 shift cycles of both clocks, then ``scan_en`` = 0 with both clocks
  low, one capture pulse of both clocks, and ``scan_en`` = 1 again. The two
  clocks come from one tester edge, as for every scan pattern.
* A read at pattern ``k`` is compared in the unload during the load of
  pattern ``k+2``. One idle pattern and a last unload close the set.
* A ``dsp_rst_n`` pulse during a load restarts the memory test, because the
  capture then makes a partly loaded access. A pulse after a capture edge
  loses the previous read, which must be repeated.

March C- with the all-zeros and all-ones words detects stuck-at and
transition faults of every cell, address decoder faults, and inversion,
idempotent and state coupling faults between cells of different words. It
does not detect coupling between bits of one word (further data backgrounds
would, each at the same cost again), data retention faults (no pattern
pauses), or faults that show only at the mission clock, since an SRAM is
accessed once per load of 26.2 us at most.

Functional check
~~~~~~~~~~~~~~~~

The mission path reaches every word through the logic that uses it:
symbols from the IFFT port fill a buffer, the clip engine reads and rewrites
every word three times, and the drain reads every word and sends it to the
AFE port. After ``dsp_rst_n`` with no register written, the clip leaves every
sample unchanged and the notches pass samples through. The even output of
each halfband is its input delayed (specification, Interpolator), so
``afe_data[15:0]`` of each valid word is the drained sample 14 samples
earlier, bit for bit. The reference model gives the same for full-scale
random symbols. A wrong sample names its symbol, and with it the buffer, the
SRAM, the word and the bit.

A check sends nine symbols in one burst. Buffers are taken in turn, so
symbols 1, 4 and 7 pass through buffer 0, and so on. Symbols 1 to 3 hold a
value that differs from word to word, symbols 4 to 6 their complements and
symbols 7 to 9 the first three again. From the specification's drain
schedule this takes about 4,096 + 25,600 + 9 x 26,496 = 268,160
``dsp_clk`` cycles, 2.5 ms at 105.984 MHz. The chip must give the tester
the ``ifft_*`` inputs and ``afe_data[15:0]`` with ``afe_valid``, or a
signature register on them.

It detects cells and bit lines stuck at either value, both transitions of
every cell, faults of the data and control paths, address faults that lead
a word elsewhere or nowhere, and, at 105.984 MHz, the read timing of the
mission clock. It does not reach coupling faults in general, since the
function fixes the access order, nor the retention of a word beyond about one
symbol period.

Not tested
----------

* the BIST logic and the BIST input multiplexer inside each macro, whose
  ``A_BIST_*`` pins are tied low,
* the byte mask (``A_BM`` tied to all ones, every write is a whole word) and
  the other delay setting (``A_DLY`` tied high),
* data retention, since no pattern pauses,
* transition and other at-speed faults of the logic, since capture runs at
  40 ns,
* at-speed and dynamic faults of the SRAMs in the scan-driven March, which
  leaves 654 shift cycles between two accesses, and coupling faults between
  bits of one word, which solid data backgrounds do not reach.

The functional check above has not been simulated on the netlist. If the
product needs a memory BIST, that is a change to the block for the product
team to ask for.

Spare cells and metal-only changes
==================================

Release 1.2 carries 40 islands of 18 spare cells on a grid over the
standard-cell area, the SRAM channels included (specification, Spare cells).
Each island holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a
MUX2, an XOR2, a buffer, two scan flops with reset, four tie-low cells and a
tie-high cell. Every logic cell of the block lies within 200 um of an
island's centre. ``make spare-report`` lists each island with its position,
the rows it spans and its cells (``build/eco2/checks/spare_report.txt``),
and gives the largest distance from a logic cell to a spare of each kind.

Spares are named ``spare_iNN_KIND_K`` and their tie nets
``spare_iNN_lo_K`` and ``spare_iNN_hi_0``. Their inputs are tied, their
outputs open, and the flops' clock and scan enable tied low, so no spare
switches in any mode and the chains are those of 1.1. Their stuck-at
faults can't be detected and are reported as a class of their own, apart
from the coverage figures.

A fix that the spares can carry is made on the metal masks of the block, in
all four copies, and leaves the base layers as they are. It is made in four
steps:

#. The RTL change is a patch in ``eco/``, applied to a copy of the released
   sources and synthesized as the reference of the equivalence check, as
   for ECO 1.
#. A change list for ``flow/metal_eco.tcl`` names the spares by kind and
   place and the connections to make and break (specification, Metal-only
   changes). The stage runs as the routed stage of a new ECO build whose
   start is the released database, adds and moves no cell, reroutes only
   the changed nets and fails if any cell differs.
#. A spare flop is clocked through its island's spare buffer as a tap on
   the nearest leaf, which takes over one of the leaf's loads, because the
   leaves drive eight loads. Its reset joins a reset net of its neighbours
   with room for a load.
#. The change gets its own sign-off configuration, like
   ``signoff/txdfe_metal_trial.toml``: the same limits, a ``[frozen]`` check
   against the released database whose keep includes ``base_layers``, and
   the clock-tree cells it changes excepted with their reason.

The trial of ``make signoff-1.2`` makes two changes that keep the
function, a NAND2 input moved to its tie-high and a spare flop clocked
through a tap, and its result is in the run record of release 1.2.

Release 2.0
===========

Release 2.0 replaces 1.3 on the chip with no change to the chip's floorplan,
routing, ports or budgets. What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3
     - 2.0
   * - ``CONFIG``
     - 0x0000010D
     - 0x0000100D (``BASE_REV`` = 1, ``METAL_REV`` = 0)
   * - Power of one copy, workload, typical corner
     - 32.52 mW
     - 24.00 mW
   * - Power of the chip's four copies
     - 130.1 mW
     - 96.0 mW
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.070%, 0.049%
     - 0.062% (0.74 mV), 0.051% (0.61 mV)
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 2.072 (1.299, 0.854) ns
     - 2.510 (1.548, 1.006) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 2.084 (1.303, 0.878) ns
     - 2.505 (1.566, 1.057) ns
   * - ``dsp_clk`` chains
     - 7 x 654 flops
     - 6 x 655 and 1 x 654 flops
   * - Memory test, shift cycles and tester time at 25 MHz
     - 6,698,268, 268.3 ms
     - 6,708,510, 268.8 ms
   * - Stuck-at, fault and test coverage
     - 94.68%, 97.84%
     - 94.09%, 97.52%

* Power: the workload's figure falls by 8.5 mW a copy, 34.1 mW for the
  chip, from 44 clock gates on register groups that load in few cycles. The
  static drop scales with it, so the widest TopMetal2 pitch of the Supply
  section stands with more margin.
* Timing views: the registers are clocked about 0.44 ns later at the slow
  corner and 0.15 ns later at the fast one, since the gates sit in the tree.
  The models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs carry
  the new insertion delay, so a chip tree that balances the block's clock
  pins with those arcs needs no other change. The port budgets are 1.3's,
  and the integration constraints give them against other reference
  registers of 2.0's netlist.
* Test: the protocol, the chains' ports and the memory test are 1.3's, with
  one more flop in six ``dsp_clk`` chains (a ``read_done`` register beside
  each SRAM). The gates are open while ``scan_en`` is high, and the read
  capture gates stay open in ``test_mode``, so the read capture flops load
  ``A_DOUT`` in every capture cycle as before and must be masked in the
  unload by a pattern tool that treats the SRAM as a black box. The views
  under ``views/2.0/`` give the new chain order.
* Hold at the fast corner is +0.036 ns at the IFFT bus registers and the
  capture crossing from ``dsp_clk`` to ``hclk`` holds by +0.034 ns (1.3:
  +0.057 and +0.071 ns), both estimates on the kit's views; the tester rule
  on the two clocks' arrival (Clocks and resets) is unchanged.

Release 3.0
===========

Release 3.0 is placed as a block of its own. Its outline, pins and budgets
for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 2.0
     - 3.0
   * - Outline (rectangle, notch)
     - 2,274.72 x 1,515.36 um, 910.08 x 683.76 um
     - 2,165.28 x 1,443.54 um, 865.92 x 649.74 um
   * - Area less the notch
     - 2.825 mm2
     - 2.563 mm2
   * - ``ifft_*``, ``dsp_clk``, ``dsp_rst_n``
     - west edge, y = 346 to 404 um
     - west edge, y = 636.7 to 806.8 um
   * - AHB, ``irq``, ``hclk``, ``hresetn``, test and scan
     - south edge, x = 794 to 1,480 um
     - south edge, x = 794.5 to 1,370.8 um
   * - ``afe_data[31:0]``, ``afe_valid``
     - notch west edge, within 200 um of the inner corner
     - the same
   * - ``afe_data[63:32]``
     - notch south edge, within 120 um of the inner corner
     - notch south edge, 5 to 71.4 um east of the inner corner
   * - ``CONFIG``
     - 0x0000100D
     - 0x0000200D (``BASE_REV`` = 2, ``METAL_REV`` = 0)
   * - Power of one copy, workload, typical corner (sign-off)
     - 24.00 mW
     - 24.26 mW
   * - Power of the chip's four copies (sign-off)
     - 96.0 mW
     - 97.0 mW
   * - SRAM access power on the kit's energies, one copy
     - 6.70 mW
     - 9.18 mW
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.062%, 0.051%
     - 0.054% (0.65 mV), 0.099% (1.18 mV)
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 2.510 (1.548, 1.006) ns
     - 2.253 (1.376, 0.882) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 2.505 (1.566, 1.057) ns
     - 2.270 (1.408, 0.932) ns
   * - Chains
     - 6 x 655 and 1 x 654 on ``dsp_clk``, 429 on ``hclk``
     - 4 x 591 and 3 x 590 on ``dsp_clk``, 429 on ``hclk``
   * - Memory test, patterns, shift cycles and tester time at 25 MHz
     - 10,241, 6,708,510, 268.8 ms
     - 20,481, 12,104,862, 485.0 ms
   * - Metal revisions
     - revision cells, Metal1, Via1 and Metal2
     - the same

* Placement: the abstract is the L-shaped outline on the ``OVERLAP``
  layer, as before, with the notch free on every layer. The three SRAMs
  stand at the west edge (two) and under the notch (one), so Metal1 to
  Metal4 are blocked there; TopMetal2 is free over the whole block. The
  feed points that sign-off assumed follow the new outline: one TopMetal2
  strap of each net every 200 um of height, crossing the block's TopMetal1
  straps.
* Power: sign-off's figure rises by 0.26 mW a copy. Sign-off weighs the
  SRAMs' conditional energies with their pins taken as independent, which
  gives the macros 1.49 mW; on the kit's energy for each access the three
  macros draw 9.18 mW (2.0's six: 6.70 mW), so the chip's budget should
  carry about 2.5 mW a copy more than sign-off's difference shows, 10 mW for
  the four copies.
* Timing views: each corner's model is written in a session of its own.
  The port budgets are 2.0's; the models' clock tree arcs carry the new
  insertion delay, about 0.26 ns less than 2.0's at the slow corner.
* Test: the protocol and the chains' ports are 2.0's. The memory test runs
  the same March C- set on 2,048 words of each of three SRAMs, and its
  tester time nearly doubles. The capture gates stay open in ``test_mode``,
  as in 2.0.
* Stuck-at: 95.43% fault and 98.51% test coverage, the spare islands
  counted apart (2.0: 94.09% and 97.52%).

Release 3.1
===========

The chip takes 3.1 in place of 3.0 without placing it anew. It keeps:

* the outline, the notch, every pin shape and layer and the pin order
  (sign-off's ``frozen`` check on 3.0's routed layout), the ``OVERLAP``
  abstract and the obstructions; the LEF differs from 3.0's only in its
  first line and the antenna figures of 61 pins;
* the macro places and orientations, the power grid and the feed points
  that sign-off assumed;
* the clocks, modes, port budgets, the protocol of the test ports and the
  eight chains' ports.

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - 3.0
     - 3.1
   * - ``CONFIG``
     - 0x0000200D
     - 0x0000300D (``BASE_REV`` = 3, ``METAL_REV`` = 0)
   * - Power of one copy, workload, typical corner (sign-off)
     - 24.26 mW
     - 23.25 mW
   * - Power of the chip's four copies (sign-off)
     - 97.0 mW
     - 93.0 mW
   * - SRAM access power on the kit's energies, one copy (four)
     - 9.18 mW (36.7 mW)
     - 6.21 mW (24.8 mW)
   * - Block on the kit's energies, one copy (four)
     - 31.95 mW (127.8 mW)
     - 28.73 mW (114.9 mW)
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.054%, 0.099%
     - 0.065% (0.79 mV), 0.052%
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 2.253 (1.376, 0.882) ns
     - 1.986 (1.245, 0.824) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 2.270 (1.408, 0.932) ns
     - 1.942 (1.204, 0.798) ns
   * - Chains
     - 4 x 591 and 3 x 590 on ``dsp_clk``, 429 on ``hclk``
     - 3 x 592 and 4 x 591 on ``dsp_clk``, 429 on ``hclk``
   * - Memory test, patterns, shift cycles and tester time at 25 MHz
     - 20,481, 12,104,862, 485.0 ms
     - 20,481, 12,125,344, 485.8 ms
   * - Stuck-at, fault and test coverage
     - 95.43%, 98.51%
     - 95.33%, 98.42%

* Power: the block's figure in the chip's budget should come from the
  access count, since sign-off weighs the SRAMs at about a tenth of the
  kit's energies. The access power of 6.21 mW is the workload's, with its
  clipping threshold of 12,000; a line that clips more writes more words
  back, up to 3.0's 9.18 mW when every word changes.
* Timing views: 3.1's own, written one corner to a session; the clock
  insertion delay is about 0.27 ns shorter than 3.0's at the slow corner.
* Test: the chip's test program must be built from 3.1's scan description
  (``views/3.1/txdfe_scan.txt``), since six new flops join the ``dsp_clk``
  chains and move the order of the chains' flops. The memory test is the
  same March C- set.

Release 3.2
===========

The chip takes 3.2 in place of 3.1 without placing it anew. It keeps:

* the outline, the notch, every pin shape and layer and the pin order
  (sign-off's ``frozen`` check on 3.1's routed layout), the ``OVERLAP``
  abstract and the obstructions; the LEF differs from 3.1's only in its
  first line and the antenna figures of 91 pins;
* the macro places and orientations, the power grid and the feed points
  that sign-off assumed;
* the clocks, modes, port budgets, the protocol of the test ports, the
  eight chains' ports and lengths, and the memory test's patterns and
  tester time;
* the function, and the SRAM access power on the kit's energies (6.21 mW a
  copy on the workload), since the netlist is 3.1's apart from the revision
  ties.

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - 3.1
     - 3.2
   * - ``CONFIG``
     - 0x0000300D
     - 0x0000400D (``BASE_REV`` = 4, ``METAL_REV`` = 0)
   * - Power of one copy, workload, typical corner (sign-off)
     - 23.25 mW
     - 23.43 mW
   * - Power of the chip's four copies (sign-off)
     - 93.0 mW
     - 93.7 mW
   * - Block on the kit's energies, one copy (four)
     - 28.73 mW (114.9 mW)
     - 28.92 mW (115.7 mW)
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.065% (0.79 mV), 0.052%
     - 0.060% (0.72 mV), 0.071% (0.85 mV)
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 1.986 (1.245, 0.824) ns
     - 2.334 (1.416, 0.888) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 1.942 (1.204, 0.798) ns
     - 2.263 (1.406, 0.943) ns
   * - Chains
     - 3 x 592 and 4 x 591 on ``dsp_clk``, 429 on ``hclk``
     - the same lengths, in the order of 3.2's placement
   * - Memory test, patterns, shift cycles and tester time at 25 MHz
     - 20,481, 12,125,344, 485.8 ms
     - the same
   * - Stuck-at, fault and test coverage
     - 95.33%, 98.42%
     - 95.31%, 98.43%

* Timing views: 3.2's own, written one corner to a session. The clock
  insertion delay is about 0.35 ns longer than 3.1's at the slow corner and
  0.06 to 0.15 ns at the fast, so a chip tree balanced to 3.1's views must
  be balanced again to 3.2's. The port budgets and the block's own slack are
  met as listed in the README.
* Test: the chip's test program must be built from 3.2's scan description
  (``views/3.2/txdfe_scan.txt``): the chains keep their lengths, but the
  flops stand in another order, which follows the new placement.
* Power: as for 3.1, the block's figure in the chip's budget should come
  from the access count, since sign-off weighs the SRAMs at about a tenth
  of the kit's energies.
* Fill: at +20% wire capacitance every slack of 3.2 stays positive, setup
  +1.013 ns at the slow corner (3.1: +0.647 ns) and hold +0.040 ns at the
  fast (the fill-margin step of ``make rel32-signoff``, on sign-off's
  extraction), so fill that adds up to 20% is covered as for the earlier
  releases. 3.2's own goal of +1.2 ns there is not met (``signoff/pending``,
  ``fill_margin_3_2``).

Release 3.3
===========

The chip takes 3.3 in place of 3.2 without placing it anew. It keeps:

* the outline, the notch, every pin shape and layer and the pin order
  (sign-off's ``frozen`` check on 3.2's routed layout), the ``OVERLAP``
  abstract and the obstructions;
* the macro places and orientations, the power grid and the feed points
  that sign-off assumed;
* the clocks, modes, port budgets, the protocol of the test ports, the
  eight chains' ports, the seven ``dsp_clk`` chains' lengths, and the memory
  test's patterns;
* the function that the released testbench checks, and the SRAM access
  power on the kit's energies (6.21 mW a copy on the workload).

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - 3.2
     - 3.3
   * - ``CONFIG``
     - 0x0000400D
     - 0x0000500D (``BASE_REV`` = 5, ``METAL_REV`` = 0)
   * - Counts after ``hresetn``
     - the first copies can date from before the reset
     - 0 until a copy taken after the release, within 20 ``hclk`` cycles
   * - ``PENDING`` after the acknowledge
     - clears at the edge that sees it
     - clears one ``hclk`` cycle later, and a ``dsp_rst_n`` in that cycle
       loses the commit (release notes, Release 3.3, Open)
   * - Power of one copy, workload, typical corner (sign-off)
     - 23.43 mW
     - 23.32 mW
   * - Power of the chip's four copies (sign-off)
     - 93.7 mW
     - 93.3 mW
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.060% (0.72 mV), 0.071% (0.85 mV)
     - 0.066% (0.79 mV), 0.053% (0.64 mV)
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 2.334 (1.416, 0.888) ns
     - 2.059 (1.212, 0.741) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 2.263 (1.406, 0.943) ns
     - 1.965 (1.225, 0.822) ns
   * - Chains
     - 3 x 592 and 4 x 591 on ``dsp_clk``, 429 on ``hclk``
     - 3 x 592 and 4 x 591 on ``dsp_clk``, 431 on ``hclk``, in the order of 3.3's placement
   * - Stuck-at, fault and test coverage
     - 95.31%, 98.43%
     - 95.32%, 98.39%

* Firmware: a count read is a whole copy at most 20 ``hclk`` cycles old once
  both resets have been released that long, and after ``hresetn`` the counts
  read 0 until the first new copy (specification, Status handshake). A
  driver that polls ``PENDING`` needs no change, but on 3.3 it must keep
  ``dsp_rst_n`` from asserting while ``PENDING`` reads 1, or commit again
  after a ``dsp_rst_n``.
* Timing views: 3.3's own. The clock insertion delay is about 0.3 ns shorter
  than 3.2's at the slow corner, because the tree builder made a tree of
  inverters, so a chip tree balanced to 3.2's views must be balanced again.
* Test: the chip's test program must be built from 3.3's scan description
  (``views/3.3/txdfe_scan.txt``). The ``hclk`` chain has two flops more (the
  commit's decision and the status handshake's settled flag), and the order
  follows the new placement. The memory test's patterns and tester time stay
  as they were, since the longest chains, on ``dsp_clk``, set the shift.
* Fill: at +20% wire capacitance every slack stays positive, setup +1.268
  ns at the slow corner and hold +0.021 ns (slow corner, test modes) and
  +0.057 ns (fast), on sign-off's extraction in the fill-margin step of
  ``make rel33-signoff``. Fill that adds up to 20% is covered, and 3.2's
  goal of +1.2 ns there is met.

Release 3.4
===========

The chip takes 3.4 in place of 3.3 without placing it anew. It keeps 3.3's
outline, notch, pin shapes, layers and pin order (sign-off's ``frozen``
check on 3.3's routed layout), the abstract's obstructions, the macro places
and orientations, the grid and feed points, the clocks, modes, port budgets,
test protocol, chain ports and lengths and memory test patterns, the
function that the released testbench checks, and the SRAM access power.
What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - 3.3
     - 3.4
   * - ``CONFIG``
     - 0x0000500D
     - 0x0000600D (``BASE_REV`` = 6, ``METAL_REV`` = 0)
   * - ``PENDING`` and ``DONE`` after the acknowledge
     - one ``hclk`` cycle after the decision
     - at the decision's edge, as in 3.2; the request falls a cycle later
   * - Power of one copy, workload, typical corner (sign-off)
     - 23.32 mW
     - 23.34 mW
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.066%, 0.053%
     - 0.069% (0.83 mV), 0.066% (0.79 mV)
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 2.059 (1.212, 0.741) ns
     - 2.251 (1.379, 0.884) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 1.965 (1.225, 0.822) ns
     - 2.138 (1.337, 0.898) ns
   * - Stuck-at, fault and test coverage
     - 95.32%, 98.39%
     - 95.31%, 98.44%

* Firmware: a driver that polls ``PENDING`` needs no change, and a
  ``dsp_rst_n`` at any time during a commit whose ``PENDING`` still reads
  1 leaves the commit to load after the release (specification, Resets).
* Timing views: 3.4's own. The clock tree is of buffers, as 3.2's was, so
  the insertion delay is about 0.2 ns longer than 3.3's at the slow corner,
  and a chip tree balanced to 3.3's views must be balanced again.
* Test: the test program must be built from ``views/3.4/txdfe_scan.txt``;
  the chains keep 3.3's lengths, in the order of the new placement.
* Fill: at +20% wire capacitance setup is +1.247 ns at the slow corner and
  hold +0.058 ns fast and slow, on sign-off's extraction in the fill-margin step of ``make
  rel34-signoff``.

Release 2.1
===========

The chip that takes 2.0 takes 2.1 in its place without placing it anew. It
keeps 2.0's outline, notch, pin shapes, layers and pin order (sign-off's
``frozen`` check on 2.0's routed layout), the abstract's obstructions, the
macro places and orientations, the grid and feed points, the clocks, modes,
port budgets, test protocol, chain ports, the ``dsp_clk`` chains' lengths
and the memory test's patterns and tester time, and the function that the
released testbench checks. What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - 2.0
     - 2.1
   * - ``CONFIG``
     - 0x0000100D
     - 0x0000700D (``BASE_REV`` = 7, ``METAL_REV`` = 0)
   * - Counts after ``hresetn``
     - the first copies can date from before the reset
     - 0 until a copy taken after the release, within 20 ``hclk`` cycles
   * - ``PENDING`` and ``DONE`` after the acknowledge
     - at the edge that sees it
     - at the same edge; the request falls a cycle later
   * - Power of one copy, workload, typical corner (sign-off)
     - 24.00 mW
     - 23.85 mW
   * - Static drop, VDD and VSS, sign-off's feed points
     - 0.062%, 0.051%
     - 0.069% (0.83 mV), 0.080% (0.96 mV)
   * - ``dsp_clk`` latency, slow (typical, fast)
     - 2.510 (1.548, 1.006) ns
     - 2.646 (1.607, 1.019) ns
   * - ``hclk`` latency, slow (typical, fast)
     - 2.505 (1.566, 1.057) ns
     - 2.659 (1.660, 1.122) ns
   * - Chains
     - 6 x 655 and 1 x 654 on ``dsp_clk``, 429 on ``hclk``
     - 6 x 655 and 1 x 654 on ``dsp_clk``, 431 on ``hclk``, in the order of
       2.1's placement
   * - Stuck-at, fault and test coverage
     - 94.09%, 97.52%
     - 94.12%, 97.58%

* Firmware: the 1 us wait after ``hresetn`` and the rule on ``dsp_rst_n``
  while ``PENDING`` reads 1 that 2.0 needs (release notes, Release 2.0,
  Open) can stay, and are no longer needed.
* Timing views: 2.1's own, since its tree is built anew.
* Test: the test program must be built from ``views/2.1/txdfe_scan.txt``.
  The ``hclk`` chain has two flops more (the commit's decision and the
  status handshake's settled flag), and the order follows the new
  placement. The longest chains, on ``dsp_clk``, keep 655 flops, so the
  memory test's shift cycles and tester time are 2.0's.
* Hold in the test modes at the fast corner is +0.070 ns on sign-off's
  extraction, after the hold ECO; 2.0 held by +0.036 ns.

Metal revisions
===============

``CONFIG`` gives the revision of a die in two fields, ``BASE_REV`` in bits
15:12 and ``METAL_REV`` in bits 11:8:

.. list-table::
   :header-rows: 1

   * - Release
     - ``BASE_REV``
     - ``METAL_REV``
     - ``CONFIG``
   * - 1.0, 1.1, 1.2
     - 0
     - 0
     - 0x0000000D
   * - 1.3
     - 0
     - 1
     - 0x0000010D
   * - 2.0
     - 1
     - 0
     - 0x0000100D
   * - 3.0
     - 2
     - 0
     - 0x0000200D
   * - 3.1
     - 3
     - 0
     - 0x0000300D
   * - 3.2
     - 4
     - 0
     - 0x0000400D
   * - 3.3
     - 5
     - 0
     - 0x0000500D
   * - 3.4
     - 6
     - 0
     - 0x0000600D
   * - 2.1
     - 7
     - 0
     - 0x0000700D

Release 1.3
-----------

Each ``METAL_REV`` bit of 1.3 is a spare MUX2 that passes a tie of its
island while ``CONFIG`` is read. ``BASE_REV`` reads 0 from the read logic.

.. list-table::
   :header-rows: 1

   * - Bit
     - Multiplexer
     - ``A1`` in 1.3
   * - 8
     - ``spare_i10_mux2_0``
     - ``spare_i10_hi_0`` (tie-high)
   * - 9
     - ``spare_i07_mux2_0``
     - ``spare_i07_lo_2`` (tie-low)
   * - 10
     - ``spare_i06_mux2_0``
     - ``spare_i06_lo_2`` (tie-low)
   * - 11
     - ``spare_i05_mux2_0``
     - ``spare_i05_lo_2`` (tie-low)

Every island named here has a tie-high and a tie-low net on Metal1 to
Metal3. The next revision of 1.3 is made as ECO 3 was, on the routed
database of the release before it, with a change list that holds every mask
above Metal3 and moves only the ``A1`` pins whose bit changes (``connect
spare_i10_mux2_0/A1 tie_low``, ``connect spare_i07_mux2_0/A1 tie_high`` for
``METAL_REV`` = 2), beside the change it carries. The tie nets that those
pins leave and join are rerouted inside their islands, on Metal1 to Metal3
and Via1 and Via2, so a revision of ``METAL_REV`` alone changes those five
masks and holds the rest. The RTL patch of such a revision sets the new
constant, and the testbench's patch its expected ``CONFIG``.

The four multiplexers' select net (``_00576_``) is driven by a NOR2 of size
1 over 816 um of wire. Its slew at the slow corner is 1.916 ns against the
2.507 ns limit, which sign-off's electrical check passes at every corner. A
later revision of 1.3 that adds load to that net must buffer it from a
spare buffer.

Release 2.0
-----------

Each of 2.0's eight bits is a revision cell in ``u_regs``: a kept tie-high
(``u_regs.g_revision[i].u_bit.u_high``) and tie-low (``u_low``), bit 8 + i
of ``CONFIG``. The tie that gives the bit's value drives one input of the
read logic, with its output pin over that input in the row above the
reader, and the other tie of the pair stands in the row below at the same
place. The eight nets run on Metal1, Via1 and Metal2 alone (2.3 to 6.7 um
each), since 2.0's routed stage routes them again on those layers with
every other net held.

A metal revision of 2.0 moves the reader's input of each bit that changes
from its net to the net of the other tie of the pair. Made as ECO 3 was,
with a change list whose ``hold`` line holds Via2 and every layer above,
and a ``connect READER/PIN u_regs.g_revision[i].u_bit.low`` (or ``high``)
line for each bit, it changes a Metal2 wire of a few micrometres and its
Via1 cuts for each bit, on the Metal1, Via1 and Metal2 masks alone, and
takes no spare. For example ``METAL_REV`` = 1 moves bit 8's reader
(``_24942_/A2`` in the 2.0 netlist of ``runs/012-release-2.0.rst``) from
``u_regs.g_revision[0].u_bit.low`` to ``.high``, and ``CONFIG`` then reads
0x0000110D (the gate-level read of a copy of the netlist rewired so gives that value).
The RTL patch of such a revision sets ``METAL_REV`` in ``ahb_regs.sv``, and
the testbench's patch its expected ``CONFIG``.

Release 3.0
-----------

Release 3.0's revision cells are 2.0's, placed and routed by the same stages,
so a metal revision of 3.0 is made as one of 2.0 is. ``METAL_REV`` = 1
moves bit 8's reader (``_24714_/A2`` in the 3.0 netlist of
``runs/014-release-3.0.rst``) from ``u_regs.g_revision[0].u_bit.low`` to
``.high``, and ``CONFIG`` then reads 0x0000210D (the gate-level read of a
copy of the netlist rewired so gives that value).

Release 3.1
-----------

Release 3.1's revision cells are placed and routed by the same stages as
3.0's, so a metal revision of 3.1 is made as one of 3.0 is, and
``METAL_REV`` = 1 reads 0x0000310D. Two of its readers stood closer than a
tie's width, so a tie of bit 3 is moved along its row to free sites, away
from the point over its reader's pin, and its wire takes a Metal1 jog
(``runs/015-release-3.1-count.rst``).

Release 3.2
-----------

Release 3.2's revision cells are 3.1's, placed and routed by the same stages,
so a metal revision of 3.2 is made as one of 3.1 is, and ``METAL_REV`` = 1
would read 0x0000410D (no gate-level read of such a copy was run for 3.2). ``BASE_REV`` = 4 sets bit 14, so the gate-level read's
self-test moves the reader of revision cell 6 (``CONFIG[14]``) to its
tie-low and reads 0x0000000D.

Release 3.3
-----------

Release 3.3's revision cells are 3.2's, placed and routed by the same
stages, so ``METAL_REV`` = 1 would read 0x0000510D (no gate-level read of
such a copy was run). ``BASE_REV`` = 5 sets bits 12 and 14, and the
gate-level read's self-test moves the reader of revision cell 4
(``CONFIG[12]``) to its tie-low and reads 0x0000400D.

Release 3.4
-----------

Release 3.4's revision cells are 3.3's, placed and routed by the same
stages, so ``METAL_REV`` = 1 would read 0x0000610D (no gate-level read of
such a copy was run). ``BASE_REV`` = 6 sets bits 13 and 14, and the
gate-level read's self-test moves the reader of revision cell 5
(``CONFIG[13]``) to its tie-low and reads 0x0000400D.

Release 2.1
-----------

Release 2.1's revision cells are 2.0's, placed and routed by the same
stages, so a metal revision of 2.1 is made as one of 2.0 is, and
``METAL_REV`` = 1 would read 0x0000710D (no gate-level read of such a copy
was run). ``BASE_REV`` = 7 sets bits 12 to 14, and the gate-level read's
self-test moves the reader of revision cell 4 (``CONFIG[12]``) to its
tie-low and reads 0x0000600D.

Estimates
=========

The kit's views limit what the corners can claim, so the figures that rest on
them are estimates:

* The kit gives the SRAM's fast view at -55 C only, against -40 C for the
  standard cells. The fast timing model, the fast-corner hold slack, the
  fast-corner latency and port skew, and the capture crossing hold margins
  pair the two.
* The kit's extraction rules hold a single, nominal RC model. Sign-off's slow
  and fast parasitics, and the SPEF that the flow writes, are that extraction
  with every capacitance scaled by +12% and -12%. Every slack, latency and
  timing model at the slow and fast corners rests on that scaling.
* The static IR drop rests on assumed TopMetal2 feed points (Supply) and on
  the workload's power at the typical corner.
* The fill margin stands in a uniform scaling of every capacitance, not an
  extraction with the fill in place.
