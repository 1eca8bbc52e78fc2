===============================================
018 Release 3.2: closure and the release runs
===============================================

Release 3.2 is attempt 2 of ``runs/017-release-3.2-plan.rst``: the placement
plan after the review, with the drain's read samples held at channel 1's
open end. No ECO and no setting changed between that development build and
the release. Its whole sign-off had not been run on the development build,
so the first clean run below wrote 3.2's recorded figures, and the second
compared against them.

First clean run, with record
============================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of bf17a88 in
``/work``, with an empty ``build/`` under ``/var/cache``, passed whole in
56 minutes 47 seconds. CI ran beside it for the first 14 minutes. It rebuilt
1.0 to 3.2 to their listed bytes::

   3.1 gds: 3548a300fb430f2d... build/rel31/flow/6_final.gds, as released
   3.2 gds: 5d4a617119e8f92c... build/rel32/flow/6_final.gds, as released
   3.2 netlist: 3f41325d15a15011... build/checks/released/3.2.v, as released
   released builds: PASS, releases 1.0, 1.1, 1.2, 1.3, 2.0, 3.0, 3.1, 3.2 rebuilt to their listed SHA-256
   released builds: the committed views of 1.0 1.1 1.2 1.3 2.0 3.0 3.1 3.2 equal the rebuilt ones

So 3.2's GDS and netlist equal the development build's, whose checksums
``views/released.tsv`` listed. Sign-off gave::

   PASS  frozen       4 of 4 items passed, 152 s
   PASS  slack        63 of 63 items passed, 216 s
   PASS  power        4 of 4 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 267 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=23.427 period_ns=9.435 setup_slack_ns=1.2363 hold_slack_ns=0.04642 ...
   SIGNOFF PASS txdfe_3_2: 32 passed; not applicable: levels, record

The DRC there ran the kit's extra rules. The 15 figures went into
``runs/signoff.csv`` (4246ee9). The own checks of ``make rel32-signoff`` in
that run:

============================================  ===========================================
Check                                         Result
============================================  ===========================================
SRAM access power, workload, typical          6.212 mW (bound 6.70); 17,056 writes and
                                              41,790 reads, the model's count
access power self-test                        fails on ``A_MEN`` tied low, a Liberty
                                              without the read energy, a 1 mW bound and
                                              one write more than the model's count
released testbench on RTL and both netlists   12 misses in 4 of 48 runs, all at ``CONFIG``
read check, RTL and both netlists             pass, 12 runs each
scan shift, shift access                      8 chains, 4,569 flops; no access in 688
                                              shift edges (421 on ``u_sram_1`` ungated)
memory test                                   20,481 patterns, 12,125,344 shift cycles,
                                              485.8 ms at 25 MHz, every read matched;
                                              fails on planted faults, a reset within a
                                              load and a missing SRAM
gate-level ``CONFIG``                         0x0000400D; the copy with revision cell 6's
                                              reader on its tie-low reads 0x0000000D and
                                              fails
stuck-at                                      95.31% of faults, 98.43% test coverage
spare report                                  35 islands, 190.0 um at most (limit 200)
floorplan check                               53.76%, 54.72% with the spares; its
                                              self-test fails on a mirrored ``u_sram_2``
                                              and ``u_sram_0`` moved into channel 1
four-state run                                RTL and synthesized netlist, no unknown
                                              control or data
clock skew, port registers                    within the limits at every corner
crossing hold, ``capture``, fast              +0.158 ns and +0.034 ns, 352 endpoints
mouths, route stage                           channel 1 85%, 84%, 51%, 70%; channel 2
                                              71%, 70%, 26%, 49% (Metal2 to Metal5)
fill margin, capacitance +20%                 setup +1.013 ns, hold +0.040 ns fast and
                                              +0.052 ns slow, worst over the modes
plan goals                                    every mouth under 90%; the fill margin's
                                              setup OPEN under ``fill_margin_3_2``; the
                                              self-test fails at 50% and +5 ns
============================================  ===========================================

The path report on sign-off's extraction (slow setup, fast hold, ``func``):

=============================  =========  ========  ==================================================
Group                          Setup      Hold      Worst setup path
=============================  =========  ========  ==================================================
``dsp_clk``, register to       +1.235     +0.062    ``u_interp.u_hb1.line[257]`` to
register                                            ``u_hb1.u_phase.sum_q[17]``
SRAM read                      +9.680     +2.502    ``u_sram_2`` ``A_DOUT[0]`` to ``rdata[0]``
SRAM write and address         +6.473     +0.145    ``u_sram_1.men_q`` to ``A_MEN``
AHB-Lite in                    +5.199     +0.047    ``ahb_haddr[1]`` to ``u_regs.data_write``
AHB-Lite out                   +4.154     +0.280    ``u_regs.data_word[0]`` to ``ahb_hrdata[0]``
AFE out                        +4.876     +0.085    ``u_interp.afe_data[62]`` to ``afe_data[62]``
IFFT in                        +1.645     +0.097    ``ifft_tuser`` to ``u_ifft_rx.framing_count[15]``
=============================  =========  ========  ==================================================

The power breakdown gives 23.427 mW, with 0.723 mW in the three macros, the
clip engine at 5.385 mW, the notches at 8.038 mW, the interpolator at
5.224 mW and the shared clock tree at 1.293 mW.

The clock latencies grew against 3.1: the registers' mean arrival at the
slow corner is 2.334 ns on ``dsp_clk`` (3.1: 1.986 ns) and 2.263 ns on
``hclk`` (1.942 ns). The base build's clock tree has 745 ``dsp_clk``
buffers in 11 levels (3.1: 721, 11) and 116 ``hclk`` buffers in 7 levels
(123, 5). The AHB-Lite registers stand above the engine's box, further from
the clock pins on the south edge (design review P4); this was not analysed
further.

Release run on the first build
==============================

``signoff run signoff/txdfe_3_2.toml --release -j 8 --out
build/signoff/release`` on that build, from the same checkout with the
figures just written, took 15 minutes 14 seconds::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 156 s
   PASS  drc          3 of 3 items passed, 471 s
   PASS  faults       6 of 6 items passed, 219 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_2: 33 passed; not applicable: levels

Its notes: the DRC left out the kit's extra rules (a release of over 10,000
cells) and density, which the chip judges; the RTL comparison rests 202 of
14,672 compare points on 20,000 random cycles; the SRAM is a black box to
DRC and LVS; and the multicycle paths at ``constraints/txdfe_3_0.sdc`` lines
138 and 140 need the project's assertion, which the SRAM wrapper and the
read check give. The four surviving mutants are 3.1's.

The netlist edit's proof on a bad input
=======================================

The equivalence proof that holds 3.2's edited netlist to its RTL had not
been seen to fail. On the first build, the base build's ``equiv`` rule was
run once by hand with 3.1's unedited synthesized netlist in place of the
edited one::

   make BUILD=build/rel32/base DESIGN=build/rel32/design.json \
        SRAM=RM_IHPSG13_1P_2048x64_c2_bm_bist SDC=constraints/txdfe_3_0.sdc \
        FLOORPLAN_ARGS="--layout 3.0 --cell-area 567300" PLACE_PLAN=flow/place_plan.tcl \
        SYNTH_FROM=build/rel31/synth/txdfe.v equiv EQ_NETLIST=build/rel31/synth/txdfe.v

The proof reported the two not equivalent (exit 1) in 23 seconds, with
``ahb_hrdata[12]``, ``[13]`` and ``[14]`` as the outputs that differ, which
are the ``CONFIG`` bits where ``BASE_REV`` 3 and 4 differ, and the rule
stopped with an error.

Second clean run and the release
================================

With the figures committed, ``make signoff`` from a clean clone of 0aebbeb
(bf17a88 with the recorded figures, the layout picture and records), with
an empty ``build/``, passed whole in 46 minutes 54 seconds; the release run
of the first build shared the machine for its first 15 minutes. It rebuilt
1.0 to 3.2 to their listed bytes, the committed views of all eight releases
equal the rebuilt ones, every own check gave the figures above, and
sign-off compared its figures with the record::

   released builds: PASS, releases 1.0, 1.1, 1.2, 1.3, 2.0, 3.0, 3.1, 3.2 rebuilt to their listed SHA-256
   PASS  drc          3 of 3 items passed, 896 s
   PASS  faults       6 of 6 items passed, 198 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_2: 33 passed; not applicable: levels

The DRC there ran the kit's extra rules. ``signoff run
signoff/txdfe_3_2.toml --release -j 8 --out build/signoff/release`` on that
build, from the same checkout, which sees the lock, took 14 minutes 58
seconds::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 133 s
   PASS  drc          3 of 3 items passed, 431 s
   PASS  faults       6 of 6 items passed, 224 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_2: 33 passed; not applicable: levels

with the same notes as the first release run. Release 3.2 is this build of
0aebbeb.

CI
==

``.ci/run`` with an empty ``HOME`` on a clean clone of bf17a88 passed in
13 minutes 54 seconds, beside the first clean run, and on 2ff3f02, the
release's records and documents, in 14 minutes 31 seconds alone. The commits
from bf17a88 to 0aebbeb and after are records and documents.
