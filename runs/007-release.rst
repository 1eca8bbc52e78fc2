===========================================
007 Release 1.0: hand-off views and release
===========================================

This record covers the runs that settled the hand-off of release 1.0: the
committed views and their integration trial, the planted faults, the supply
feed variants, the fill margin, the stuck-at coverage, and the release run
itself. Unless a section says otherwise, every figure comes from one clean
checkout of commit e2a2ad4 with an empty ``build/`` (``make signoff``, then
``signoff run signoff/txdfe.toml --release --out build/signoff/release``),
signoff 1.6d, on 2026-12-21.

Release run
===========

``make signoff`` rebuilt the block from RTL to GDS and the hand-off views,
ran the project's own checks and the whole sign-off (eight threads), in
about 34 minutes::

   SIGNOFF PASS txdfe: 32 passed; not applicable: frozen, levels

The release run followed on the same build::

   signoff 1.6d: txdfe (block, ihp-sg13g2); logs in .../build/signoff/release
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  faults       11 of 11 items passed, 549 s
           pass func_scan_enable_case: caught by constrained:input_delay/func: 1 inputs have no set_input_delay: scan_en
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbol_cycles=26496 synth_cells=32667 cell_area_um2=6.3347e+05 power_mw=32.513
            period_ns=9.435 setup_slack_ns=1.4546 hold_slack_ns=0.057397 timed_endpoints=46824
            exceptions=12 excepted_endpoints=706
   SIGNOFF PASS txdfe: 32 passed; not applicable: frozen, levels

The release run took about 28 minutes. Among its notes, which say what the
checks left out: the DRC ran without the kit's extra rules (``this is a
release of over 10,000 cells``) and without density, which the chip judges
(``doc/integration.rst``, Fill and density); the RTL comparison rests 200
of 16,838 compare points on random cycles; the SRAM is a black box to LVS
and the equivalence check; the RC corners are the nominal rules scaled by
1.12 and 0.88.

Built files of the release (SHA-256)::

   2a2cbd6901f824093bb82ea5e5061f5477b3094dde537ca7d035c70c5457bc7f  build/flow/6_final.gds
   9a48f9a30bd5049608e0777ddfe3f3919eda91e59e69ead47a1801b7463da6cf  build/flow/6_final.v
   fb83eba30d6990fedac4ed22dfc839be65776bab57b6a95b205b53b49b1ad036  build/flow/6_final.def

A second clean build of the same flow (commit a54401f with the fault
patches, which touch no built file) on the same machine gave the same three
checksums, and the layout DEF is the one that the sign-off of e07af77 gave
(``runs/006-hand-off.rst``).

Sign-off's figures of the release (``make signoff``)::

   figures: bench_symbol_cycles=26496 synth_cells=32667 cell_area_um2=6.3347e+05 power_mw=32.513
            period_ns=9.435 setup_slack_ns=1.4546 hold_slack_ns=0.057397 timed_endpoints=46824
            exceptions=12 excepted_endpoints=706
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  faults       10 of 10 items passed, 123 s
   PASS  record       16 of 16 items passed, 0 s

Views
=====

``make handoff`` wrote the seven views; each equals its committed copy in
``views/`` byte for byte, and sign-off's ``rebuilt`` check passed on all
seven. The integration trial (``make views``)::

   outline u_block (txdfe): OVERLAP, 2 rectangles
   outline u_afe (afe_placeholder): SIZE, 1 rectangles
   edges: 209 signal pins checked
   pins: 211 in the abstract, 211 in the Liberty
   integration trial: passed

The self-tests, on the clean build of a54401f (same layout)::

   finding: overlap: u_block (SIZE) and u_afe (SIZE) share (1364.640 831.600 2274.720 1515.360)
   integration trial: failed, 1 findings
   integration trial: fails on an abstract without OVERLAP shapes as expected
   scan description: build/checks/scan_description/gap.tsv: chain 3 has no flop at position 100
   scan description: build/checks/scan_description/twice.tsv: u_ifft_rx.beat_q[2]$_DFFE_PP0P_ is listed 2 times
   scan description: fails on both damaged copies as expected
   stuck-at selftest: all passed (7 cases)

Planted faults
==============

``signoff run signoff/txdfe.toml --only faults -v`` on a clean build of
a54401f with the six new patches and their entries (the content of
4cedca0) caught all ten faults in 132 s::

   pass func_scan_enable_case_placed: the command exited with 2 and printed 'inputs without delay or bound: scan_en'
   pass scan_links_swapped: the command exited with 2 and printed 'chain 3: length'
   pass hold_delay_cell: the command exited with 2 and printed 'x sg13g2_dlygate4sd1_1'
   pass sram_turned: the command exited with 2 and printed 'sram4 orientation MX'
   pass notch_switch_late: caught by bench:run/test=commit,seed=4: ... burst 0 word 6 (filter start):
        got ffd7ffcbffdd0000 expected ffd7ffcaffdd0000
   pass wrap_late: caught by bench:run/test=bursts,seed=11: ... burst 0 word 640 (symbol 0, drained sample 626):
        got ec44febd0e66173b expected ec43febc0e65173b
   pass commit_recheck, commit_dsp_reset, commit_low_time, status_recheck (as in runs/006-hand-off.rst)

The release-only fault (``scan_en`` free in ``func``, judged by sign-off's
constraint check) was applied by hand to a copy of that build, and
``signoff run --only constrained`` failed in 204 s::

   fail input_delay/func: 1 inputs have no set_input_delay: scan_en
   fail endpoints/func: 5037 endpoints are unconstrained: u_buffer.drain_read_sample[0]$_DFF_PP0_/SCE, ...

Supply feed variants
====================

``make feed-variants`` on the clean build of a54401f (its DEF has the
release's checksum above), seven cases side by side at two threads each,
about 5.5 minutes each. The drop and where it peaks::

   pitch200    VDD 0.070% at u_buffer.drain_read_sample[2] (807, 550)    VSS 0.049% at clkbuf_leaf_131_dsp_clk (1478, 577)
   pitch400    VDD 0.078% at u_interp.afe_data[28] (1356, 1117)          VSS 0.067% at clkbuf_leaf_121_dsp_clk (1475, 788)
   pitch800    VDD 0.256% at clkbuf_leaf_263_dsp_clk (1356, 1298)        VSS 0.160% at _34054_ (1091, 1385)
   pitch1200   VDD 0.209% at clkbuf_leaf_51_dsp_clk (818, 550)           VSS 0.198% at clkbuf_leaf_121_dsp_clk (1475, 788)
   one_bottom  VDD 0.845% at clkbuf_leaf_263_dsp_clk (1356, 1298)        VSS 0.700% at _34793_ (1098, 1385)
   one_east    VDD 0.565% at _46060_ (1850, 422)                         VSS 0.507% at clkbuf_leaf_159_dsp_clk (2039, 455)
   one_top     VDD 1.170% at _46060_ (1850, 422)                         VSS 1.038% at clkbuf_leaf_159_dsp_clk (2039, 455)

``pitch200`` writes the same feed points as the sign-off configuration and
gives its figure. At 1,200 um the straps fall at y = 50 and 1,250 um (VDD),
which lands nearer the block's load than the 800 um pitch's second strap at
850 um, so its VDD drop is the lower of the two. A single strap at the top
edge is the worst case: the east arm under the notch is then fed only
through the Metal1 rails and the TopMetal1 straps that stop at y = 830 um.
The table script was seen to fail while six of the seven reports were
missing.

Fill margin
===========

``make fill-margin`` in the release's ``make signoff``, on sign-off's
parasitics with every capacitance scaled (worst slack over the three
modes)::

   factor   setup slow   hold slow   setup fast   hold fast
   1.00        1.454       0.262        4.044       0.057
   1.10        1.366       0.262        4.010       0.061
   1.20        1.267       0.239        3.977       0.065

The capture-mode crossing hold at the fast corner comes from ``make
path-report`` on scaled copies of the same parasitics (``scripts/scale_spef.py
FILE --factor F``, then ``make path-report PATHS_SPEF=FOLDER``), on the
clean build of a54401f::

   factor   hclk to dsp_clk   dsp_clk to hclk
   1.00          0.182             0.071       (the release's make path-report)
   1.10          0.158             0.092
   1.20          0.135             0.113

The worst crossing paths stay the same pair: ``u_regs.g_notch[0].a[0]`` to
``u_commit.hold_notch[32]`` and ``u_status.hold_framing[6]`` to
``u_status.copy_framing[6]``. The second grows with capacitance; which of
its launch clock, data path and capture clock moves most was not read from
the reports.

Clock skew and latency
======================

``make clock-skew`` in the release's ``make signoff`` (flow parasitics, unit
derates), registers' mean arrival and port skew::

   slow   dsp_clk  registers  4578  mean 2.027  skew 0.175    port registers 0.115
   slow   dsp_clk  macros        6  mean 0.776
   slow   hclk     registers   429  mean 2.077  skew 0.037    port registers 0.037
   typ    dsp_clk  registers  4578  mean 1.239  skew 0.105    port registers 0.066
   typ    dsp_clk  macros        6  mean 0.469
   typ    hclk     registers   429  mean 1.289  skew 0.027    port registers 0.027
   fast   dsp_clk  registers  4578  mean 0.791  skew 0.061    port registers 0.047
   fast   dsp_clk  macros        6  mean 0.295
   fast   hclk     registers   429  mean 0.861  skew 0.019    port registers 0.019

Stuck-at coverage
=================

``make stuck-at`` in the release's ``make signoff`` on ``6_final.v``::

   faults             264940 (stuck-at 0 and 1 on every pin of every logic cell and port, uncollapsed)
   patterns           65536 random (seed 1), 903 from SAT for 4258 faults
   detected           221423 in capture, 29474 more credited to the chain flush
   fault coverage     83.57% in capture, 94.70% with the flush
   proved untestable  8525
   test coverage      97.85% (with the flush, of the faults not proved untestable)
   run time           29 s (6 s reading, 9 s simulating, 12 s in SAT, on 4 threads)

Open after the release
======================

* Channel 1's mouth is unchanged (``make mouths``: Metal3 103%, Metal5 98%
  of global-route capacity), the project's pending row ``mouths``.
* No pattern set for a scan-driven memory test was built, and the SRAMs
  are written during shift (``doc/integration.rst``, Memory access).
* The fast-corner figures, the corner parasitics, the static drop and the
  fill margin are estimates (``doc/integration.rst``, Estimates).
