===============================================
016 Release 3.1: closure and the release runs
===============================================

Release 3.1 closed on its first full build. No ECO, no second attempt and
no setting changed between the first sign-off and the release: the two
faults of the first build (``runs/015-release-3.1-count.rst``) were in the
revision ties, fixed in the route stage before any sign-off, and the review
changed assertions alone, which left the synthesized netlist as it was.

Development build
=================

``make rel31-signoff SIGNOFF_ARGS=--record`` on the development build ran
every own check of 3.1 and its sign-off in 45 minutes, and gave::

   PASS  frozen       4 of 4 items passed
   PASS  faults       5 of 5 items passed
   PASS  goals        4 of 4 items passed
   figures: ... power_mw=23.248 period_ns=9.435 setup_slack_ns=1.4363 hold_slack_ns=0.048187 ...
   SIGNOFF PASS txdfe_3_1: 32 passed; not applicable: levels, record

Its 15 figures went into ``runs/signoff.csv`` (d9bd3a6), so that the clean
run compares against them. The own checks on that build:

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
                                              shift edges (524 on ``u_sram_1`` ungated)
memory test                                   20,481 patterns, 12,125,344 shift cycles,
                                              485.8 ms at 25 MHz, every read matched
gate-level ``CONFIG``                         0x0000300D; the rewired copy fails
stuck-at                                      95.33% of faults, 98.42% test coverage
spare report                                  35 islands, 186.1 um at most (limit 200)
floorplan check                               53.94%, 54.90% with the spares
crossing hold, ``capture``, fast              +0.176 ns and +0.060 ns, 352 endpoints
fill margin, capacitance +20%                 setup +0.647 ns, hold +0.027 ns fast,
                                              +0.258 ns slow
============================================  ===========================================

The path report on sign-off's extraction gives the SRAM read +9.530 ns of
setup over two cycles in ``func`` and +2.522 ns of hold, the SRAM write and
address paths +5.512 ns and +0.165 ns, and the AHB output +4.052 ns. The
power breakdown puts 0.724 mW in the three macros (3.0: 1.49 mW) and
2.294 mW in the symbol buffers with their SRAMs.

The fill margin's setup at the slow corner fell to +0.647 ns (3.0:
+1.574 ns). Its path runs from ``u_sram_2``'s port sequencer
(``u_buffer.u_port_2.issue_q[3]``) to the engine's sample register, across
the die, and is not one of the new paths.

Clean build and release
=======================

``make signoff`` from a clean clone of 8145207 in ``/work``, with an empty
``build/`` and the development build's recorded rows, ran alone and passed
whole in 45 minutes 23 seconds. It rebuilt 1.0 to 3.1 to their listed bytes,
3.1's from the development build included::

   3.0 gds: f73dd0b96f3e3d37... build/rel3/flow/6_final.gds, as released
   3.1 gds: 3548a300fb430f2d... build/rel31/flow/6_final.gds, as released
   3.1 netlist: bffeeea1ca77f930... build/checks/released/3.1.v, as released
   released builds: the committed views of 1.0 1.1 1.2 1.3 2.0 3.0 3.1 equal the rebuilt ones

Every own check passed as on the development build, and the sign-off gave::

   PASS  drc          3 of 3 items passed, 951 s
   PASS  faults       5 of 5 items passed, 224 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_1: 33 passed; not applicable: levels

The DRC there ran the kit's extra rules. ``signoff run
signoff/txdfe_3_1.toml --release -j 8`` on that build, from the same
checkout, which sees the lock, took 15 minutes 37 seconds::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 157 s
   PASS  faults       5 of 5 items passed, 211 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_1: 33 passed; not applicable: levels

Its notes: the DRC left out the kit's extra rules (a release of over 10,000
cells) and density, the RTL comparison rests 201 of 14,672 compare points on
20,000 random cycles, and the SRAM is a black box to DRC and LVS. The
multicycle paths through ``A_DOUT`` are noted as needing the project's
assertion, which the SRAM wrapper and the read check give.

CI
==

``.ci/run`` with an empty ``HOME`` on a clean clone passed on f92740c in
14 minutes 41 seconds, beside the development sign-off, and on a8dc7fb, whose
changes since 8145207 are documents and records, in 12 minutes 28 seconds
alone. It now runs the write-back count and its self-test, and 3.1's
testbench, placement, floorplan check and its self-test, placed-netlist
equivalence and early sign-off beside 3.0's steps.

Also in this release
====================

- The generic ``shift-access``, ``memory-test``, ``memory-test-selftest``
  and ``clock-skew`` rules make their output folders, and the final
  database and the scan order have rules from the stages that write them,
  so each of these runs alone from a clean checkout.
- Each stamp's settings are its own (``private``), so ``make place`` after
  ``make gds`` no longer reruns synthesis and placement; the development
  build showed ``gds``, ``place``, ``gds``, ``place`` running nothing.
- The revision ties are placed clear of each other (``flow/route.tcl``).
  1.0 to 3.0 rebuilt to their listed bytes with it.
