=====================================================
010 ECO 3: metal revision field, release 1.3
=====================================================

ECO 3 gives ``CONFIG`` a 4-bit ``METAL_REV`` field in bits 11:8, made from
spare cells on the routed 1.2 database with Metal1 to Metal3 and their vias
alone (specification, ECO 3). Release 1.3 reads ``CONFIG`` = 0x0000010D.
This record covers the change list as applied, the routing with held
layers, the checks of the result and the release runs. Unless a section
says otherwise, the figures come from one clean checkout of commit 70eefd7
with an empty ``build/`` (``make signoff SIGNOFF_ARGS=--record``, then
``signoff run signoff/txdfe_eco3.toml --release --out
build/signoff/release``), signoff 1.6d, on 2026-12-21.

The change list as applied
==========================

``eco/eco3_metal_rev.changes`` holds every mask above Metal3, puts a spare
MUX2 in front of the buffer that carries each bit's read data, selects it by
``_00576_`` (high exactly while ``CONFIG`` is read) and ties ``A1`` in its
own island. From the stage's log::

   change 14: held layers Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
   change 22: rev_bit8 is spare_i10_mux2_0, 109.1 um from rebuffer3263 at (1092.5, 419.4)
   change 29: rev_bit9 is spare_i07_mux2_0, 101.4 um from rebuffer3264 at (1103.0, 419.4)
   change 35: rev_bit10 is spare_i06_mux2_0, 213.7 um from rebuffer4626 at (1108.8, 351.3)
   change 41: rev_bit11 is spare_i05_mux2_0, 457.6 um from rebuffer3258 at (1100.6, 400.5)
   metal-only change: 14 nets to route, layers Via3 ... TopMetal2 held

The first builds took islands 10, 7, 6 and 9. The router found no access
point for island 9's multiplexer output, which held Metal2 wire
covers, and the change list lists it as unusable. Island 8 then took bit 11,
but its only tie-high net has Metal4 wire, so a later revision could not set
bit 11 on the lower masks (``doc/design_review.rst``, M1). The stage now
also asks for a tie of each polarity on free layers in the island. Island
16, next in line, has its output pin covered too, so bit 11 went to island
5, 457.6 um from its buffer.

Routing with held layers
========================

The stage leaves the 14 touched nets without wire and writes the edited
layout. The routing session makes the other 38,346 nets special, with their
wire as fixed shapes, and routes the 14 on Metal2 and Metal3: 2,772 um of
wire, 0 violations, 0 antenna violations. The splice writes their wire into
the edited database and checks it::

   _00576_         816.4 um  Metal1 Metal2 Metal3 Via1 Via2
   net3258         460.0 um
   net3263         104.5 um
   net3264         108.4 um
   net4626         213.5 um
   spare_i05_lo_2   47.3 um
   spare_i06_lo_2   39.3 um
   spare_i07_lo_2   44.7 um
   spare_i10_lo_2   18.7 um
   spare_i10_hi_0   30.5 um
   metal_eco_25    110.0 um
   metal_eco_32    106.0 um
   metal_eco_38    211.4 um
   metal_eco_44    464.7 um

The router's antenna check, its rule check and its wiring check then find
nothing on the spliced database (their log lines stand in
``tools/README.rst``).

Every one of the 14 nets uses Metal1 to Metal3 and Via1 and Via2 only. Metal1
changes where Via1's pads and the removed wires lie. The masks that changed
are Metal1, Via1, Metal2, Via2 and Metal3; Via3, Metal4, Via4, Metal5,
TopVia1, TopMetal1, TopVia2 and TopMetal2 and every base layer are 1.2's.
The whole stage takes about 10 s, and the finish, GDS and views about 30 s
more.

Frozen figures
==============

From the ECO configuration's sign-off (``frozen``, ``goals``), with
``layers`` holding the eight upper masks and ``keep`` the ports, pins, pin
order, outline, clock tree, placement and base layers::

   PASS  frozen       15 of 15 items passed
     ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
     layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (bounds 0)
   nets_rerouted 14 (bound 14)

The 14 rerouted nets are those of the change list: the select net, four read
data nets, four multiplexer outputs, four tie-low nets that the
multiplexers leave and bit 8's tie-high net.

Timing before and after
=======================

``make path-report`` on 1.2 (sign-off's extraction of the 1.2 layout alone)
and on 1.3, the worst path of each group in ``func``:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.2
     - 1.3
     - Path in 1.3
   * - AHB out, setup (slow)
     - +3.787
     - +2.499
     - ``u_regs.data_word[1]`` to ``ahb_hrdata[11]``
   * - hclk register to register, setup (slow)
     - +11.915
     - +11.901
     - ``u_regs.data_word[0]`` to ``u_regs.refused``
   * - resets, setup (slow)
     - +5.265
     - +5.263
     - ``hresetn`` to a coefficient's clock gate
   * - AHB out, hold (fast)
     - +0.199
     - +0.191
     - ``u_regs.error_first`` to ``ahb_hreadyout``
   * - IFFT out, hold (fast)
     - +0.544
     - +0.511
     - ``u_ifft_rx.ifft_tready`` to its port
   * - resets, hold (fast)
     - +0.106
     - +0.107
     - ``hresetn`` to a coefficient's reset pin

Every other group's worst path is the same path with the same slack, in
every mode. The AHB output budget is 8.0 ns of the 16 ns ``hclk``, so bit
11's 460 um from its buffer to island 5 and the 465 um back cost 1.29 ns of
a wide margin. The hold paths that moved by a few picoseconds are not on
touched nets; their coupling to the new Metal2 and Metal3 wire changed in
the extraction.

Sign-off's figures: setup slack +1.453 ns and hold slack +0.057 ns, as in 1.2; +0.262 ns hold
at the slow corner; clock skew 0.179 ns and port skew 0.120 ns; cell area
0.645 mm2, the same cells; wire 1,816,113 um (1.2: 1,813,560); power 32.52
mW; static drop 0.070%; DRC 0, LVS clean, router violations 0. The fill
margin at +20% capacitance is setup +1.267 ns and hold +0.065 ns fast and
+0.239 ns slow, as in 1.2. The capture-mode crossing hold on the flow's
parasitics is +0.231 ns (``hclk`` to ``dsp_clk``) and +0.035 ns, against
+0.232 and +0.035 for 1.2's layout on the same script.

Stuck-at coverage
=================

``make eco3-stuck-at`` counts the four multiplexers and the tie cells that
hold their ``A1`` as logic::

   fault coverage     83.56% in capture, 94.68% with the flush
   test coverage      97.84% (with the flush, of the faults not proved untestable)
   spare cells        712 matching spare_i* (80 of them flops)
   spare faults       3960, 0 detected, left out of the figures above
   spares in use      spare_i05_mux2_0 spare_i06_mux2_0 spare_i07_mux2_0 spare_i10_mux2_0
   their tie cells    spare_i05_tielo_2 spare_i06_tielo_2 spare_i07_tielo_2 spare_i10_tiehi_0
   their faults       40, counted as logic in the figures above
   detected                                        29
   tied by tie cells                                8
   redundant (proved)                               3

The eight tied faults are the ties' outputs and ``A1`` stuck at their own
value. The three redundant ones are ``S`` stuck at 0 on bits 9 to 11, where
``A0`` and ``A1`` are both 0 whenever ``S`` is 1. Release 1.2 had 94.69% and
97.84% with 4,000 spare faults.

The gate-level read
===================

``make eco3-gate-read`` reads ``ID`` and ``CONFIG`` twice each over AHB-Lite
on the ECO 3 netlist in the four-state simulator::

   gate read: ID reads 54584446, expected 54584446
   gate read: CONFIG reads 0000010d, expected 0000010d
   GATE READ PASS: ID 54584446 and CONFIG 0000010d expected, 4 of 4 reads gave data

Its self-test moves bit 8's ``A1`` onto ``spare_i10_lo_0`` in a copy and
reads ``CONFIG`` = 0x0000000D there, a miss. Sign-off's planted fault does
the same in the change list (``tests/faults/eco3_metal_rev_wrong_tie.patch``)
and rebuilds the stage, and the read catches it: the ``faults`` check passed in 44 s, with ``miss: CONFIG reads
0000000d, expected 0000010d``.

The released testbench on the patched RTL
=========================================

``make eco3-released-bench`` runs the released testbench on the RTL with
ECO 1's and ECO 3's patches, with every run going on past its misses::

   test=regs,seed=2             FAIL           3      0
   (the other eleven runs pass)
   CONFIG (004) reads 0000010d, expected 0000000d
   CONFIG after a write (004) reads 0000010d, expected 0000000d
   CONFIG (004) reads 0000010d, expected 0000000d
   bench misses: PASS, 3 miss(es) in 1 of 12 runs, all at CONFIG

So the testbench patch changes the expected ``CONFIG`` and adds the
``METAL_REV`` check on the same reads, and nothing else. The patched
testbench passes all twelve runs on the patched RTL (sign-off ``bench``).

Other checks
============

* Equivalence of the ECO 3 netlist with the patched RTL: proved.
* Spare report: 40 islands, 0 faults, the four spares in use listed with
  their distances; the nearest free spare of each kind lies within 177.2 to
  200.9 um of every logic cell, except the MUX2 at 251.0 um (183.8 um to an
  island centre, as in 1.2).
* Floorplan check on the routed layout, spares counted apart: 0 failed.
* Shifts: no SRAM access in 750 shift edges; 1.0's netlist fails as
  expected.
* Memory test, March C- through the chains: 6 SRAMs, every read matched;
  its self-test fails on the planted faults.

Release run
===========

The first clean ``make signoff SIGNOFF_ARGS=--record``, of commit d809166,
built everything to the same GDS and netlist bytes as the later runs,
passed every own check that comes before sign-off and every sign-off check
but ``rebuilt``, since the views of 1.3 were not yet committed, and so
stopped before the path reports::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/1.3/txdfe.lef
   SIGNOFF FAIL txdfe_eco3 (not signed off): 30 passed; failed: rebuilt; not applicable: lock, levels, record

With the views committed (0b2a576, the same bytes as that build's), the
clean ``make signoff SIGNOFF_ARGS=--record`` of 70eefd7 rebuilt 1.0 to 1.2
to their listed bytes and views, built ECO 3 and passed every own check::

   released builds: PASS, releases 1.0, 1.1, 1.2 rebuilt to their listed SHA-256
   GATE READ PASS: ID 54584446 and CONFIG 0000010d expected, 4 of 4 reads gave data
   bench misses: PASS, 3 miss(es) in 1 of 12 runs, all at CONFIG
   MEMORY TEST PASS: 6 SRAMs, every read matched, build/eco3/flow/6_final.v
   spare report: PASS, 40 islands, 720 cells, largest distance to an island centre 183.8 um (limit 200)
   SIGNOFF PASS txdfe_eco3: 31 passed; not applicable: lock, levels, record

in 61 minutes on eight threads. ``signoff run signoff/txdfe_eco3.toml
--release`` on that build, from a checkout of 677a8d7 (70eefd7 with the
recorded rows and the released checksums) that sees the lock, gave::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  faults       1 of 1 items passed, 86 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txdfe_eco3: 33 passed; not applicable: levels

in 30 minutes. The release 1.3 GDS is 5e944351..., the netlist 0870aea7...
(``views/released.tsv``); both clean builds gave these bytes.

A second clean ``make signoff`` (no ``--record``), of 677a8d7, which holds
the recorded rows and 1.3's checksums, rebuilt all four releases to their
listed bytes and views and gave SIGNOFF PASS for ``signoff/txdfe_eco3.toml``
(32 passed, with the record check comparing), in 75 minutes on eight
threads beside the release run.
