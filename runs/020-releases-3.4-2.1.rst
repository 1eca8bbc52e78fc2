============================================================
020 Releases 3.4 and 2.1: the decision at the ports, and 2.0
============================================================

Release 3.4 is 3.3 with the ports following the commit's decision from its
own edge, and release 2.1 is 2.0 with the mends of 3.3 and 3.4, for the chip
that takes 2.0. Both are new builds on every mask. 3.4 took one build; 2.1
took three, since the first missed hold in the test modes, and the first
clean run of 3.4 missed its fill-margin goal.

The fault and its test
======================

In 3.3 the decision flop rises at the ``hclk`` edge that sees the
acknowledge, and the pending flag, the request and ``status_done`` load from
it at the next edge, while ``PENDING`` and ``DONE`` read those registers. A
``dsp_rst_n`` in that cycle clears shadows that have loaded while
``PENDING`` still reads 1, and the request then falls. The ``commit_reset``
test now sweeps ``dsp_rst_n`` from 40 to 170 ns after the ``COMMIT`` data
phase in 2 ns steps (``rel34/05``, ``rel21/10``). On 3.3 as built it fails
at eight offsets, one ``hclk`` cycle::

   dsp_rst_n 112.50 ns after the COMMIT data phase, released 208.00 ns later: STATUS reads 01 x7 | dsp_rst_n |
   01 x1 10 x12 | release | 10 x28, PENDING after the assertion and DONE before the release, but the symbol
   carries the reset settings (peak 19371), not the committed set

=======================  ======  ======================================================
Sources                  Result  Trials
=======================  ======  ======================================================
3.3 as built             fail    offsets 112.5 to 126 ns at seed 5; seeds 1, 2, 3, 6 too
2.0 as built             pass    36 with ``PENDING`` after the assertion, 30 ``DONE`` alone
3.3 with ``rel34/``      pass    36 and 30
2.0 with ``rel21/``      pass    36 and 30
=======================  ======  ======================================================

``commit_reset`` grows from 282,628 to 620,827 ``dsp_clk`` cycles, about 5 s
in sign-off's bench. ``rel34/04`` makes ``PENDING`` (``STATUS``,
``COMMIT`` and the refusal of writes) the pending flag while the decision
flop is low, and ``STATUS.DONE`` ``status_done`` or the decision flop. The
planted fault ``decision_hidden_at_ports`` puts the ports back on the
registers and fails the sweep at 112.5 ns.

Release 3.4 build
=================

The netlist edit of 3.3's netlist toward a synthesis of 3.4's sources::

   revision edit: revision field 0x60, 2 reader pins moved, every other line as in build/rel33/edit/txdfe.v
   netlist edit: 28396 cells before, 28403 after, 21 nets with other pins

Seven gates and two tie cells come and two gates go. The edited and the
final netlist are equivalent to 3.4's RTL. The tree builder made a tree of
buffers this time (3,784 buffers after the tree stage against 2,953 in
3.3's base build, with 874 fewer logic cells, 3.3's inverters among them),
so the latencies return to near 3.2's. The hold-only fill ECO found
nothing under 0.05 ns and changed no cell.

The first clean ``make signoff`` (of 0bd0238) gave ``SIGNOFF PASS
txdfe_3_4: 32 passed``, but the plan goals failed and stopped the make
before 2.1's run::

   fill margin: func    slow  1.20 setup    0.817  u_drain.drain_valid$_DFF_PP0_/Q -> u_notch.u_notch_0.partial_sum_q[19]$_DFF_PP0_/D
   FAIL  func slow x1.20 setup +0.817 ns (at least +1.200)

Nominal setup on that path was +1.414 ns and fell 0.3 ns for each tenth
more capacitance: the drain's valid flag reaches the notches' sums through
X1 gates on long wires (``nand2_1`` 0.974 ns, ``nor2_1`` 0.816 ns, two
``inv_1`` 0.52 and 0.63 ns at +20%). The flow's extraction reads setup
about 0.1 ns worse than sign-off's there (+0.721 ns at +20%), so the
fill-margin ECO now repairs setup to 1.15 ns by sizing alone, beside hold
to 0.05 ns (``REL34_FILL_ECO``)::

   fill ECO: 38 endpoints under 1.15 ns of setup before the change
   fill ECO: cells new or resized: 15
   fill ECO: 0 endpoints under 1.15 ns of setup after the change, on the scaled parasitics

==========================================  ==========  ==========
Sign-off extraction                         0bd0238     a48e02b
==========================================  ==========  ==========
setup, ``func``, slow                       +1.419      +1.456
setup at +20%, ``func``, slow               +0.817      +1.247
hold at +20%, every mode                    +0.058      +0.058
power, workload, typical                    23.342 mW   23.344 mW
==========================================  ==========  ==========

Release 2.1 builds
==================

2.1 is synthesized from its own sources (29,254 cells, as 2.0) and built by
2.0's flow. The development sign-off of the first build passed every check
but ``slack`` (and ``rebuilt`` and ``record``, which had nothing to compare
yet)::

   fail hold/shift/fast_1p32V_m40C: -0.006972 ns (at least 0), u_commit.acknowledge$_DFFE_PP0P_/Q to
   u_commit.u_sync_acknowledge.meta$_DFF_PN0_/D; 2 of 10096 endpoints miss, by 0.01349 ns in all

In the test modes the tester's one edge meets both trees, and the crossings
from ``dsp_clk`` into ``hclk`` hold by the difference of their latencies.
The crossing report on the flow's parasitics read -0.035 ns there (2.0:
+0.034 ns), and the flow's own timer +0.031 ns with every wire's
capacitance raised by a fifth, so the flow reads these crossings about
0.04 ns better than sign-off. 2.0's flow repairs hold in ``func`` alone. The
release build now runs 3.3's hold-only fill ECO on the base's routed
database before the islands, in every mode:

=====================================  ==========  ===========  ===========
Build                                  ECO cells   sign-off     worst path
                                                   hold, fast
=====================================  ==========  ===========  ===========
1, no ECO                              0           -0.007 ns    ``acknowledge`` to ``meta``
2, ECO to 0.05 ns at +20%              45          +0.012 ns    ``hold_symbol[5]`` to ``copy_symbol[5]``
3, ECO to 0.08 ns at +20% (release)    64          +0.070 ns    ``hold_underrun[0]`` to ``copy_underrun[0]``
=====================================  ==========  ===========  ===========

The sign-off figures of builds 2 and 3 are ``signoff run --only
slack,crossings,frozen`` on the development build; ``crossings`` and
``frozen`` passed on both. Setup stayed at +1.098 ns.

The development sign-off of build 3 (``make rel21-signoff``) passed every
check but ``record``, which had no rows yet. 2.1's utilization is 51.35%
(52.32% with the spares), and channel 1's mouth in the route stage takes
Metal2 90%, Metal3 100%, Metal4 56% and Metal5 92% (2.0: 91%, 101%, 61%,
94%), so ``utilization_2_0`` and ``mouths`` cover 2.1 too.

Release runs
============

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of a48e02b in
``/work``, with an empty ``build/`` under ``/var/cache``, passed whole in
82 minutes 22 seconds, beside a development run of 2.1 for its first 27
minutes. It rebuilt 1.0 to 3.4 and 2.1 to their listed bytes::

   released builds: PASS, releases 1.0, 1.1, 1.2, 1.3, 2.0, 2.1, 3.0, 3.1, 3.2, 3.3, 3.4 rebuilt to their listed SHA-256
   released builds: the committed views of 1.0 1.1 1.2 1.3 2.0 3.0 3.1 3.2 3.3 3.4 2.1 equal the rebuilt ones
   SIGNOFF PASS txdfe_3_4: 32 passed; not applicable: levels, record
   SIGNOFF PASS txdfe_2_1: 32 passed; not applicable: levels, record

So the GDS and netlist of both equal the development builds'. The figures
of both went into ``runs/signoff.csv``. The own checks in that run:

============================================  ===========================  ===========================
Check                                         3.4                          2.1
============================================  ===========================  ===========================
reset-data check, synthesized and final       decision flop alone          decision flop alone; fails
                                                                           on 2.0's three registers
released testbench, RTL and both netlists     misses at ``CONFIG`` alone   misses at ``CONFIG`` alone
scan shift, shift access                      4,571 flops; no access in    5,015 flops; no access in
                                              688 edges                    751 edges
memory test                                   20,481 patterns, 485.8 ms    10,241 patterns, 268.8 ms
gate-level ``CONFIG``                         0x0000600D                   0x0000700D
stuck-at, fault and test coverage             95.31%, 98.44%               94.12%, 97.58%
spare report                                  35 islands, 186.2 um         40 islands, 185.1 um
floorplan check                               53.76% (54.72%)              51.35% (52.32%), open
crossing hold, ``capture``, fast              +0.134 and +0.069 ns         +0.224 and +0.040 ns
fill margin, +20%                             setup +1.247, hold +0.058    setup +0.857, hold +0.079
plan goals                                    PASS                         not a 2.x goal
SRAM access power                             6.212 mW (bound 6.70)        not a 2.x goal
power breakdown                               23.344 mW                    23.853 mW
============================================  ===========================  ===========================

``signoff run signoff/txdfe_3_4.toml --release -j 8`` on that build, from
the same checkout with the figures just written, took 17 minutes 20
seconds::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  drc          3 of 3 items passed, 508 s
   PASS  faults       9 of 9 items passed, 220 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_4: 33 passed; not applicable: levels

``signoff run signoff/txdfe_2_1.toml --release -j 8`` on the same build,
started when 3.4's had ended, took 17 minutes 58 seconds::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 117 s
   PASS  drc          3 of 3 items passed, 500 s
   PASS  faults       5 of 5 items passed, 131 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txdfe_2_1: 33 passed; not applicable: levels

Their notes: the kit's extra DRC rules were not run (a release of over
10,000 cells), density was not checked, the SRAM is a black box to DRC and
LVS, and 203 of 14,681 (3.4) and 158 of 16,862 (2.1) compare points of the
RTL comparison rest on random cycles. CI (``.ci/run``, empty ``HOME``)
passed on 0bd0238 in 14 minutes 9 seconds beside the first clean run.

Not run
=======

* No gate-level run of the sweep; it runs on RTL in the testbench, and the
  one-decision property of the netlists rests on the structural check.
* A reset exactly on a clock edge, resets outside 150 to 250 ns, and the
  sweep with the engine or drain busy.
* The AFE output window at the notch's inner corner was not measured apart.
