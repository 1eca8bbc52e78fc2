=========================================================
019 Release 3.3: the handshake mends and the release runs
=========================================================

Release 3.3 is 3.2's netlist with the logic of the changed registers
redrawn, laid out by 3.2's flow under its plan. Three builds led to the
release: the first was not equivalent, the second missed hold at +20%
capacitance in the test modes, and the third is the release.

Netlist edit
============

A synthesis of 3.3's sources (``build/rel33/fresh``) is the target of the
layout tool's logic edit of 3.2's synthesized netlist, with the revision
readers moved first (``make rel33-edit``)::

   revision edit: revision field 0x50, 1 reader pins moved, every other line as in build/rel32/synth/txdfe.v
   Of 14875 inputs of registers, blocks and output ports 9 get another signal. 12 gates of the new netlist
   come, 0 signals are mended by a few gates, 11 inputs of gates move. The solver proved 2072 nets equal
   Registers, blocks and cells that pair by name: 2 come, 0 go
   netlist edit: 28379 cells before, 28396 after, 44 nets with other pins

The equivalence proof of the edited netlist against 3.3's RTL gave exit 0.
The reset-data check reads the decision flop alone on it and three
registers on 3.2's netlist::

   ok    u_commit.commit_decided$_DFF_PN0_ D on hclk
   PASS: 1 register(s) of hclk take u_dsp_reset_hclk or dsp_rst_n as data in build/rel33/synth/txdfe.v
   FAIL  u_commit.commit_pending$_DFF_PN0_ D on hclk
   FAIL  u_commit.request$_DFF_PN0_ D on hclk
   FAIL  u_regs.status_done$_DFF_PN0_ D on hclk

Build 1: SRAMs on the inverted clock
====================================

The tree builder made most of its tree of inverters (673 of 1,010 cells, 469
of them ``inv_4`` and 180 ``inv_8``, where 3.2's tree had buffers alone), and
the root of ``dsp_clk``, ``clkbuf_0_dsp_clk``, is an ``inv_4``. The clock tree stage puts each SRAM's ``A_CLK`` on the net just
below the port to clock it early, so the three SRAMs took the inverted clock.
The equivalence proof of the final netlist failed::

   Found difference for PO: u_buffer.u_sram_0.u_macro.A_CLK (index 0)
   diagnosis: suspect: sram_clock_buffer4112 (sg13g2_buf_4) net sram_clock4112, may have to be the golden's _1073_
   Verdict: NOT-EQUIVALENT (exit 1)

The stage now takes the net nearest the root that the port drives through an
even number of inverters (``clknet_1_0_0_dsp_clk`` here). On a tree of
buffers that is the same net as before, and 3.1 and 3.2 rebuilt to their
listed GDS with the change.

Build 2: hold at +20% in the test modes
=======================================

Sign-off on the development build passed every check but ``rebuilt`` (views
from build 1), ``faults`` (the lane 0 fault's build, whose patch of
``rel31/`` broke the context of ``rel33/06``) and ``record``. Its figures::

   power_mw=23.321 setup_slack_ns=1.431 hold_slack_ns=0.057906

The fill margin met 3.2's setup goal (+1.268 ns at +20%), but two crossings
from the staging registers to the commit's hold register missed hold at the
slow corner in shift and capture::

   fill margin: func    slow  1.20 setup    1.268  u_engine.u_datapath.product_q[6][2] -> u_engine.u_datapath.group_q[1][29]
   fill margin: shift   slow  1.20 hold    -0.010  u_regs.g_notch[1].b1[11] -> u_commit.hold_notch[76]

The same paths read +0.012 ns on the flow's own extraction scaled by 1.2,
and the fill-margin ECO repaired hold in ``func`` alone. It now takes the
test modes' scenes on the scaled parasitics and repairs hold to
``FLOW_FILL_HOLD``; for 3.3, 0.05 ns with a setup margin of 0, so setup is
left alone. A first try with the goal's setup margin of 1.2 ns resized 501
cells, since the flow's extraction reads setup at +1.163 ns there; it was
dropped. The ECO with the hold margin alone changed 23 cells::

   fill ECO start: worst min slack in shift_slow 0.012
   fill ECO: cells new or resized: 23

On sign-off's extraction (``signoff run --only parasitics``, then ``make
rel33-fill-margin``) hold at +20% became +0.021 ns in the test modes at the
slow corner and +0.057 ns at the fast, with setup at +1.268 ns.

=====================================  =========  =========
+20% capacitance, sign-off extraction  Build 2    Build 3
=====================================  =========  =========
setup, ``func``, slow                  +1.268     +1.268
hold, ``shift`` and ``capture``, slow  -0.010     +0.021
hold, every mode, fast                 +0.057     +0.057
=====================================  =========  =========

Release runs
============

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 1c85852 in
``/work``, with an empty ``build/`` under ``/var/cache``, passed whole in
55 minutes 51 seconds, with CI beside it for its first 15 minutes. A run
started on 33f026a was stopped after two minutes, so that the release commit
lists 3.3's checksums. It rebuilt 1.0 to 3.3 to their listed bytes and
counted the base builds of 2.0 to 3.2::

   3.2 gds: 5d4a617119e8f92c... build/rel32/flow/6_final.gds, as released
   3.3 gds: a017148877335ad5... build/rel33/flow/6_final.gds, as released
   3.3 netlist: 0bcb58e936162f41... build/checks/released/3.3.v, as released
   released builds: PASS, releases 1.0, 1.1, 1.2, 1.3, 2.0, 3.0, 3.1, 3.2, 3.3 rebuilt to their listed SHA-256
   released builds: the committed views of 1.0 1.1 1.2 1.3 2.0 3.0 3.1 3.2 3.3 equal the rebuilt ones
   release 2.0 base build: PASS: no instance outside the approved list
   release 3.2 base build: PASS: no instance outside the approved list

So 3.3's GDS and netlist equal the development build's. The base builds'
counts (``build/checks/released/base_cells_*.txt``), synthesis to the final
layout:

=======  ==========  ==========  =========  ==========  ============
Release  synth       2_place     4_cts      6_final     non-approved
=======  ==========  ==========  =========  ==========  ============
2.0      29,254      33,151      34,269     90,855      0
3.0      28,747      31,526      32,525     82,373      0
3.1      28,376      31,295      32,513     82,149      0
3.2      28,376      31,485      32,459     82,156      0
=======  ==========  ==========  =========  ==========  ============

Sign-off gave::

   PASS  frozen       4 of 4 items passed, 143 s
   PASS  slack        63 of 63 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 277 s
   figures: ... power_mw=23.321 period_ns=9.435 setup_slack_ns=1.431 hold_slack_ns=0.057976 ...
   SIGNOFF PASS txdfe_3_3: 32 passed; not applicable: levels, record

The 15 figures went into ``runs/signoff.csv`` (8236f57). The own checks of
``make rel33-signoff`` in that run:

============================================  ===========================================
Check                                         Result
============================================  ===========================================
reset-data check, synthesized and final       the decision flop alone; the self-test
netlist                                       names 3.2's three registers and fails
SRAM access power, workload, typical          6.212 mW (bound 6.70); 17,056 writes and
                                              41,790 reads, the model's count
released testbench on RTL and both netlists   misses at ``CONFIG`` alone
scan shift, shift access                      8 chains, 4,571 flops; no access in 688
                                              shift edges (428 on ``u_sram_1`` ungated)
memory test                                   20,481 patterns, 485.8 ms at 25 MHz, every
                                              read matched; fails on planted faults, a
                                              reset within a load and a missing SRAM
gate-level ``CONFIG``                         0x0000500D; the copy with revision cell 4's
                                              reader on its tie-low reads 0x0000400D
stuck-at                                      95.32% of faults, 98.39% test coverage
spare report                                  35 islands, 188.6 um at most (limit 200)
floorplan check                               53.73%, 54.69% with the spares
clock skew, port registers                    within the limits at every corner
crossing hold, ``capture``, fast              +0.182 ns and +0.077 ns, 350 endpoints
mouths, route stage                           channel 1 85%, 84%, 49%, 70%; channel 2
                                              70%, 68%, 26%, 50% (Metal2 to Metal5)
fill margin, capacitance +20%                 setup +1.268 ns, hold +0.057 ns fast and
                                              +0.021 ns slow, worst over the modes
plan goals                                    PASS: every mouth under 90%, setup at least
                                              +1.2 ns and hold met at +20%; the self-test
                                              fails at 50% and +5 ns
============================================  ===========================================

The path report on sign-off's extraction (slow setup, fast hold, ``func``):

=============================  =========  ========  ==================================================
Group                          Setup      Hold      Worst setup path
=============================  =========  ========  ==================================================
``dsp_clk``, register to       +1.430     +0.059    ``u_engine.u_datapath.product_q[6][2]`` to
register                                            ``group_q[1][29]``
SRAM read                      +9.450     +2.589    ``u_sram_2`` ``A_DOUT[57]`` to ``rdata[57]``
SRAM write and address         +6.674     +0.157    ``u_sram_0.ren_q`` to ``A_REN``
AHB-Lite in                    +4.863     +0.058    ``ahb_hsel`` to ``u_regs.data_write``
AHB-Lite out                   +4.155     +0.304    ``u_regs.data_word[2]`` to ``ahb_hrdata[10]``
AFE out                        +4.913     +0.100    ``u_interp.afe_data[62]`` to ``afe_data[62]``
IFFT in                        +1.868     +0.156    ``ifft_tuser`` to ``u_ifft_rx.framing_count[15]``
=============================  =========  ========  ==================================================

The power breakdown gives 23.321 mW, with 0.723 mW in the three macros, the
clip engine at 5.286 mW, the notches at 8.046 mW, the interpolator at
5.212 mW and the shared clock tree at 1.332 mW. The commit and the status
handshake take 0.073 mW and 0.112 mW.

``signoff run signoff/txdfe_3_3.toml --release -j 8 --out
build/signoff/release`` on that build, from the same checkout with the
figures just written, took 20 minutes 34 seconds::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 162 s
   PASS  drc          3 of 3 items passed, 601 s
   PASS  faults       8 of 8 items passed, 282 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_3: 33 passed; not applicable: levels

Its notes: the kit's extra DRC rules were not run (a release of over 10,000
cells), density was not checked, and 202 of 14,678 compare points of the RTL
comparison rest on random cycles. CI (``.ci/run``, empty ``HOME``) passed on
7ee6f6a in 13 minutes 2 seconds, on 33f026a in 14 minutes 45 seconds, and
on 49d7d4c (the documents and records of the release) in 14 minutes 38
seconds alone.

Not run
=======

* No gate-level run of the handshake checks with the decision flop's input
  skewed; the one-decision property rests on the structural check.
* The count age is dated in the ``resets`` run's stray stream alone.
* The AFE output window at the notch's inner corner was not measured apart.

