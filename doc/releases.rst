========
Releases
========

The TXDFE is handed to chip integration as a hard block, and every release
is a GDS, a netlist and a set of hand-off views that one commit rebuilds
from a clean checkout. Releases 1.1 to 1.3 are ECOs on the routed database
of the release before them, so every cell of 1.0 keeps its place. Releases
2.0, 2.1 and 3.1 to 3.4 are new builds on every mask that the chip takes in
place of the release before (2.1 in place of 2.0), and 3.0 is a derivative
for the next chip with an outline of its own. The README lists each release with its commit,
sign-off configuration and checksums, and this document gives the reason
for each release, what changed, its figures, its release runs, and what it
closed and left open, newest first.

Release 3.4 is a new build of 3.3 on every mask whose ports follow the
commit's decision from its own edge, so that a ``dsp_rst_n`` in the cycle
after the decision can no longer lose a commit while ``PENDING`` reads 1.
Its netlist is 3.3's with the changed logic redrawn, under 3.2's plan, and it
keeps 3.3's outline, pins, macro places and grid, so the chip takes it in
place of 3.3.

Release 2.1 is a new build of 2.0 on every mask, for the chip that takes
2.0, with the mends of 3.3 and 3.4: the status handshake settles after
``hresetn``, one flop decides a commit and the ports follow it, and the
assertions are quiet in test mode. It is built through 2.0's flow from a
synthesis of its own sources, with a hold ECO in the test modes, and keeps
2.0's outline, pins, macro places and grid, so the chip takes it in place
of 2.0.

Release 3.3 is a new build of 3.2 on every mask that mends the status
handshake after ``hresetn`` (no count copy from before the reset), decides a
commit in one ``hclk`` flop (pending, request and ``DONE`` never part at a
``dsp_rst_n``), and keeps the RTL's assertions quiet in test mode. Its
netlist is 3.2's with the changed registers' logic redrawn, under 3.2's
plan, and it meets 3.2's fill-margin goal. It keeps 3.2's outline, pins,
macro places and grid, so the chip takes it in place of 3.2.

Release 3.2 is a new build of 3.1 on every mask that holds the clip engine
and buffer 2's SRAM interface by a placement plan drawn from the data flow,
on 3.1's netlist with ``BASE_REV`` = 4. Both channel mouths stay under 90%
of global-route capacity in the route stage (channel 2's Metal3 70% against
93%), and setup at +20% capacitance rises from +0.647 ns to +1.013 ns,
short of its goal of +1.2 ns. It keeps 3.1's outline, pins, macro places
and grid, so the chip takes it in place of 3.1.

Release 3.1 is a new build of 3.0 on every mask that skips the clip
engine's write-back of a word whose four corrections are zero, which puts
back the word as it was read. Its SRAMs draw 6.21 mW on the kit's access
energies against 3.0's 9.18 mW, and sign-off gives 23.25 mW for the block
against 24.26 mW. It keeps 3.0's outline, pins, macro places and grid, so
the chip takes it in place of 3.0.

Release 3.0 is a derivative for the next chip: the same function, clocks,
modes and port budgets, with one 2048x64 SRAM for each symbol buffer in
place of two 1024x64, a two-cycle SRAM read, and an outline of its own
derived at the specification's 54%. It is not a drop-in for 2.0.

Release 2.0 is a new build on every mask that draws 24.0 mW on the workload
against 1.3's 32.5 mW, with clock gates on the register groups that load in
few cycles, and reads its base-layer and metal revisions in ``CONFIG``. It
is a drop-in for 1.3.

Release 1.3 is release 1.2 with ECO 3, the first change made on the metal
masks alone: ``CONFIG`` reads the die's metal revision in bits 11:8. Release
1.2 is release 1.1 with 40 islands of spare cells, so that a later fix can
be made on the metal masks alone. Release 1.1 is release 1.0 with ECO 1,
which holds the six SRAMs still during scan shift, so that a March test can
run through the scan chains.

The RTL is frozen at ``CFR_TAPS`` = 13, and the outline of 1.0 to 2.1
(2,274.72 x 1,515.36 um less the 910.08 x 683.76 um notch) is derived from
1.0's routed cell area in the specification. The RTL changes since the freeze
are the commit fix of the hand-off review (specification, RTL freeze),
ECO 1 and ECO 3, release 2.0's series, release 3.0's, 3.1's, 3.2's, 3.3's,
3.4's and 2.1's, each a patch applied to a copy of the released sources. Release 3.0's
outline (2,165.28 x 1,443.54 um less the 865.92 x 649.74 um notch) is
derived from its first build's routed cell area (specification, Release
3.0), and 3.1 to 3.4 keep it.

A release is ``make signoff SIGNOFF_ARGS=--record`` followed by ``signoff
run signoff/txdfe_3_4.toml --release`` and ``signoff run
signoff/txdfe_2_1.toml --release``, each with an ``--out`` of its own, from a
clean checkout with an empty ``build/``. Releases 3.3 to 1.0 took
``signoff/txdfe_3_3.toml``, ``txdfe_3_2.toml``, ``txdfe_3_1.toml``,
``txdfe_3_0.toml``, ``txdfe_2_0.toml``, ``txdfe_eco3.toml``,
``txdfe_eco2.toml``, ``txdfe_eco1.toml`` and ``txdfe.toml``.

Release 3.4
===========

Release 3.3 decided a commit in one ``hclk`` flop, but its ports followed the
registers that load from that flop a cycle later. A ``dsp_rst_n`` in that
cycle cleared shadows that had loaded while ``PENDING`` still read 1, and
the request then fell, so the commit ended with the reset settings in the
shadows. Release 3.4 shows the decision at the ports from its own edge, on
3.3's netlist and 3.2's plan, and the chip takes it in place of 3.3
(specification, Release 3.4).

Changes
-------

* The RTL is 3.3's with the series in ``rel34/``: ``PENDING`` in ``STATUS``
  and ``COMMIT`` and the refusal of staging and ``COMMIT`` writes take the
  pending flag while the decision flop is low, and ``STATUS.DONE`` reads
  ``status_done`` or the decision flop (``04``); ``BASE_REV`` is 6, so
  ``CONFIG`` reads 0x0000600D. The testbench's ``commit_reset`` sweeps
  ``dsp_rst_n`` across the end of a commit (``05``).
* The netlist is 3.3's with the revision readers moved and the changed
  logic redrawn toward a synthesis of 3.4's sources (``make rel34-edit``):
  seven gates and two tie cells come and two gates go, and the equivalence
  proof with 3.4's RTL passed.
* The layout is 3.3's flow under the same plan. The clock tree is of
  buffers again, as in 3.2. The fill-margin ECO sizes 15 cells so that setup
  at +20% capacitance meets 3.2's goal, which the first build missed on the
  drain's valid flag into the notches, and repairs hold to 0.05 ns in every
  mode.

Figures
-------

Against 3.3, from sign-off and the own checks on the same workload and
corners; 3.4's are from the clean ``make signoff`` of the release
(``runs/020-releases-3.4-2.1.rst``), 3.3's from run 019:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.3
     - 3.4
   * - Power, workload, typical corner (sign-off)
     - 23.321 mW
     - 23.344 mW, goal at most 23.5 mW
   * - Setup, ``dsp_clk``, slow corner
     - +1.431 ns
     - +1.456 ns
   * - Hold, fast corner, every mode
     - +0.058 ns
     - +0.052 ns
   * - Fill margin at +20% capacitance, setup at the slow corner
     - +1.268 ns
     - +1.247 ns, goal met
   * - Fill margin at +20% capacitance, hold
     - +0.057 ns fast, +0.021 ns slow (shift and capture)
     - +0.058 ns fast and slow
   * - Channel mouths, route stage, Metal2 to Metal5
     - channel 1 85%, 84%, 49%, 70%; channel 2 70%, 68%, 26%, 50%
     - channel 1 85%, 83%, 53%, 69%; channel 2 71%, 70%, 27%, 49%
   * - SRAM access power, kit's energies, workload
     - 6.212 mW
     - 6.212 mW
   * - Clock latency, slow corner, ``dsp_clk`` and ``hclk``
     - 2.059 and 1.965 ns
     - 2.251 and 2.138 ns
   * - Utilization, routed (with the spares)
     - 53.73% (54.69%)
     - 53.76% (54.72%)
   * - Chains
     - 3 x 592, 4 x 591, 431 on ``hclk``
     - 3 x 592, 4 x 591, 431 on ``hclk``
   * - Stuck-at, fault and test coverage
     - 95.32%, 98.39%
     - 95.31%, 98.44%
   * - Spare islands, largest distance
     - 188.6 um
     - 186.2 um

Integration
-----------

What changes for the chip (integration notes, Release 3.4): ``CONFIG``
reads 0x0000600D; ``PENDING`` clears and ``DONE`` sets at the decision's
edge, a cycle before 3.3 and at the edge of 3.2; the clock latencies are
near 3.2's again, about 0.2 ns longer than 3.3's at the slow corner, so the
chip's tree takes 3.4's timing views;
the scan order follows the new placement, so the test program is built from
``views/3.4/txdfe_scan.txt``.

Release runs
------------

The release runs (``runs/020-releases-3.4-2.1.rst``): a clean ``make
signoff SIGNOFF_ARGS=--record`` of a48e02b rebuilt 1.0 to 3.4 and 2.1 to
their listed bytes and views, 3.4's equal to the development build's,
counted the base builds of 2.0 to 3.2 with no barred cell, passed every own
check and gave ``SIGNOFF PASS txdfe_3_4: 32 passed`` and ``SIGNOFF PASS
txdfe_2_1: 32 passed`` in 82 minutes, writing the figures of both to
``runs/signoff.csv``. ``signoff run signoff/txdfe_3_4.toml --release`` on
that build gave ``SIGNOFF PASS txdfe_3_4: 33 passed; not applicable:
levels`` in 17 minutes, with lock, frozen, faults (9 of 9), rebuilt and the
17 recorded items compared. Its notes say what it left out: the kit's extra
DRC rules (a release of over 10,000 cells), density, which the chip judges,
203 of 14,681 compare points of the RTL comparison resting on random
cycles, and the inside of the SRAM for DRC and LVS. The DRC of ``make
signoff`` ran the extra rules. The first clean run, of 0bd0238, gave
SIGNOFF PASS for 3.4 but stopped at its fill-margin goal (+0.817 ns), which
the fill-margin ECO of a48e02b mends.

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel34/flow/6_final.gds`` and ``build/rel34/flow/6_final.v``
  (SHA-256, also in ``views/released.tsv``)::

     2834c41fbc284d8d10fd44955648589e08dc66ba5e4a33b9714fbfb8c34a3ee0  6_final.gds
     44724ef960cd8dfb8ebcf5ca81f868549c2dbef45f541da7ac7393d48491e966  6_final.v

* The views in ``views/3.4/``: abstract, timing models at the three
  corners, constraints, scan description and cell list.
* The integration notes (integration notes, Release 3.4).

Closed
------

* 3.3's fault of the commit decision, with a test that fails on 3.3 and
  passes on 3.4: the ``commit_reset`` sweep in the testbench (sign-off's
  fault ``decision_hidden_at_ports``). ``make rel34-reset-data`` still
  finds the decision flop alone taking the hclk view of ``dsp_rst_n``.
* Every target of the README's table, with zero non-approved instances at
  every stage from synthesis through the base build, the fill-margin ECO
  and the spare islands, the drop-in held by sign-off's ``frozen`` check on
  3.3's routed layout, power within 23.5 mW, the fill margin's goal, both
  mouths, and SRAM access power 6.212 mW on the final netlist.
* The released testbench, unchanged, misses on 3.4's RTL and both netlists
  at its ``CONFIG`` reads alone.

Open
----

* As in 3.3: the AFE output window was not measured apart, the access power
  goal is the workload's, sign-off weighs the macros at about a tenth of
  the kit's energies, several figures are estimates, the memory test is
  March C- alone, and the stuck-at figure is the project's own simulator's.
* The sweep sends a symbol on every sixth trial only and tells the sets
  apart by a peak bound (verification notes, Weaknesses).

Release 2.1
===========

The current chip takes release 2.0, and 2.0 carries the three faults that
3.3 mends in the 3.x line (Release 2.0, Open), besides the commit-decision
fault that 3.4 mends in 3.3's mend. Release 2.1 carries the four mends on
2.0's sources and flow, and the chip takes it in place of 2.0
(specification, Release 2.1).

Changes
-------

* The RTL is 2.0's with the series in ``rel21/``: the status handshake's
  settling after ``hresetn`` (``04``), the decision flop (``05``), the ports
  following it from its own edge (``06``), every assertion disabled in test
  mode, in all six of 2.0's buffer port units (``07``), and ``BASE_REV`` 7,
  so ``CONFIG`` reads 0x0000700D. The testbench takes 3.3's count and shift
  tests and 3.4's sweep (``08`` to ``10``).
* The netlist is a synthesis of 2.1's sources, 29,254 cells as 2.0's, and
  the layout is 2.0's flow, base build and spare islands, on 2.0's
  floorplan.
* A hold ECO on the base build's routed database (``flow/fill_eco.tcl``
  with a setup margin of 0) repairs hold to 0.08 ns at +20% capacitance in
  every mode before the islands (64 cells). The first build missed hold by
  0.007 ns in shift and capture at the fast corner, at the crossings from
  ``dsp_clk`` into ``hclk``, which 2.0's flow repairs in ``func`` alone.
* The cell-list report counts the base build's stages, the hold ECO's and
  the spare islands', and the views name 2.1's own database.

Figures
-------

Against 2.0, from sign-off and the own checks on the same workload and
corners; 2.1's are from the clean ``make signoff`` of the release
(``runs/020-releases-3.4-2.1.rst``), 2.0's from run 012:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Power, workload, typical corner (sign-off)
     - 23.996 mW
     - 23.853 mW, goal at most 27.6 mW
   * - Setup, ``dsp_clk``, slow corner
     - +1.108 ns
     - +1.098 ns
   * - Hold, fast corner, every mode
     - +0.036 ns
     - +0.070 ns
   * - Capture crossing hold, ``dsp_clk`` to ``hclk``, crossing report
     - +0.034 ns
     - +0.040 ns
   * - Fill margin at +20% capacitance, setup at the slow corner
     - +0.836 ns
     - +0.857 ns
   * - Channel 1 mouth, route stage, Metal2 to Metal5
     - 91%, 101%, 61%, 94%
     - 90%, 100%, 56%, 92%
   * - Utilization, routed (with the spares)
     - 51.3% (52.3%)
     - 51.35% (52.32%)
   * - Chains
     - 6 x 655, 1 x 654, 429 on ``hclk``
     - 6 x 655, 1 x 654, 431 on ``hclk``
   * - Stuck-at, fault and test coverage
     - 94.09%, 97.52%
     - 94.12%, 97.58%
   * - Memory test, patterns and tester time at 25 MHz
     - 10,241, 268.8 ms
     - 10,241, 268.8 ms

Integration
-----------

What changes for the chip (integration notes, Release 2.1): ``CONFIG``
reads 0x0000700D; the counts read 0 after ``hresetn`` until a copy taken
after the release; ``PENDING`` and ``DONE`` change at 2.0's edge, and a
``dsp_rst_n`` during a commit never loses it; the chip's tree takes 2.1's
timing views; the ``hclk`` chain has two flops more, so the test program is
built from ``views/2.1/txdfe_scan.txt``.

Release runs
------------

The release runs (``runs/020-releases-3.4-2.1.rst``): the clean ``make
signoff SIGNOFF_ARGS=--record`` of a48e02b, which gave ``SIGNOFF PASS
txdfe_2_1: 32 passed`` with 2.1's bytes equal to the development build's,
and ``signoff run signoff/txdfe_2_1.toml --release`` on that build, which
gave ``SIGNOFF PASS txdfe_2_1: 33 passed; not applicable: levels`` in 18
minutes, with lock, frozen on 2.0's routed layout, faults (5 of 5), rebuilt
and the 16 recorded items compared. Its notes: the kit's extra DRC rules
were not run (a release of over 10,000 cells), density was not checked, 158
of 16,862 compare points of the RTL comparison rest on random cycles, and
the SRAM is a black box to DRC and LVS. The DRC of ``make signoff`` ran the
extra rules.

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel21/flow/6_final.gds`` and ``build/rel21/flow/6_final.v``
  (SHA-256, also in ``views/released.tsv``)::

     9f71378b67098e2562631d5223587e33049945b525442db444ca5ea85b82e43b  6_final.gds
     95e679a9e663c193215f8695e6183e3b90539c4448638df1fa61fb8a2948a655  6_final.v

* The views in ``views/2.1/``: abstract, timing models at the three
  corners, constraints, scan description and cell list.
* The integration notes (integration notes, Release 2.1).

Closed
------

* The three faults of 2.0 and the commit-decision fault of 3.3, each with a
  test that fails on the release without the mend: the count reads after a
  long ``hresetn`` and the scan shift in a clip job (sign-off's faults
  ``status_settled_at_reset`` and ``engine_assertion_in_shift``), the
  ``commit_reset`` sweep (``decision_hidden_at_ports``), and ``make
  rel21-reset-data``, which finds three registers of ``hclk`` taking the
  hclk view of ``dsp_rst_n`` as data in 2.0's netlist and the decision flop
  alone in 2.1's.
* Every target of the specification but the two open aims below, with zero
  non-approved instances at every stage from synthesis through the base
  build, the hold ECO and the spare islands, the drop-in held by sign-off's
  ``frozen`` check on 2.0's routed layout, and power within 2.0's goal.
* The released testbench, unchanged, misses on 2.1's RTL and both netlists
  at its ``CONFIG`` reads alone.

Open
----

* ``utilization_2_0`` and ``mouths`` cover 2.1 as they cover 2.0
  (``signoff/pending``): 2.1 fills 51.35% of the area left by macros, halos
  and the notch, and channel 1's mouth takes Metal3 at 100% and Metal5 at
  92% in the route stage.
* As in 2.0: the memory test is March C- alone, several figures are
  estimates, and the stuck-at figure is the project's own simulator's.

Release 3.3
===========

Three faults stood in releases 1.0 to 2.0 and 3.0 to 3.2. After an ``hresetn``,
the hclk side of the status handshake took a request that the dsp side had
held through the reset as new, so the first count copies dated from before
the reset. A commit completed at the edge where the request, the synchronized
acknowledge and the hclk view of ``dsp_rst_n`` were all high, and that view
falls at any moment, so the pending flag, the request and ``STATUS.DONE``
could part at a ``dsp_rst_n``. And the RTL's assertions fired in scan shift.
Release 3.3 mends the three on 3.2's netlist and plan, and the chip takes it
in place of 3.2 (specification, Release 3.3).

Changes
-------

* The RTL is 3.2's with the series in ``rel33/``: the status handshake's hclk
  side settles for three cycles after ``hresetn`` and acknowledges a request
  that stood through the reset without copying it (``04``), one ``hclk``
  flop decides a commit and the three registers follow it a cycle later
  (``05``), every assertion is disabled in test mode (``06``), and
  ``BASE_REV`` is 5, so ``CONFIG`` reads 0x0000500D.
* The netlist is 3.2's synthesized netlist with the changed registers' logic
  redrawn by a logic edit whose target is a synthesis of 3.3's sources
  (``make rel33-edit``): two flops and 12 gates come and 7 cells go, and the
  equivalence proof with 3.3's RTL passed.
* The layout is 3.2's flow under the same plan. The clock tree builder made a
  tree of inverters this time, and the early SRAM clock now takes the net
  nearest the root through an even number of them; the first build had put
  the SRAMs on the inverted root, and the equivalence proof of the final
  netlist caught it (``runs/019-release-3.3.rst``).
* The fill-margin ECO repairs hold to 0.05 ns in every mode at +20%
  capacitance, where two crossings of the test modes missed by 0.010 ns at
  the slow corner, and leaves setup alone (23 cells).
* The cell-list report counts the base build's stages, the fill-margin ECO's
  and the spare islands' ECO, and ``make signoff`` counts the base builds'
  stages of 2.0 to 3.2 (``released-base-cells``), whose committed reports
  list their ECO stages alone.

Figures
-------

Against 3.2, from sign-off and the own checks on the same workload and
corners; 3.3's are from the clean ``make signoff`` of the release
(``runs/019-release-3.3.rst``), 3.2's from run 018:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.2
     - 3.3
   * - Power, workload, typical corner (sign-off)
     - 23.427 mW
     - 23.321 mW, goal at most 23.5 mW
   * - Setup, ``dsp_clk``, slow corner
     - +1.236 ns
     - +1.431 ns
   * - Hold, fast corner, every mode
     - +0.046 ns
     - +0.058 ns
   * - Fill margin at +20% capacitance, setup at the slow corner
     - +1.013 ns, goal of +1.2 ns open
     - +1.268 ns, goal met
   * - Fill margin at +20% capacitance, hold
     - +0.040 ns fast, +0.052 ns slow
     - +0.057 ns fast, +0.021 ns slow (shift and capture)
   * - Channel mouths, route stage, Metal2 to Metal5
     - channel 1 85%, 84%, 51%, 70%; channel 2 71%, 70%, 26%, 49%
     - channel 1 85%, 84%, 49%, 70%; channel 2 70%, 68%, 26%, 50%
   * - SRAM access power, kit's energies, workload
     - 6.212 mW
     - 6.212 mW
   * - Clock latency, slow corner, ``dsp_clk`` and ``hclk``
     - 2.334 and 2.263 ns
     - 2.059 and 1.965 ns
   * - Utilization, routed (with the spares)
     - 53.76% (54.72%)
     - 53.73% (54.69%)
   * - Chains
     - 3 x 592, 4 x 591, 429 on ``hclk``
     - 3 x 592, 4 x 591, 431 on ``hclk``
   * - Stuck-at, fault and test coverage
     - 95.31%, 98.43%
     - 95.32%, 98.39%
   * - Spare islands, largest distance
     - 190.0 um
     - 188.6 um

Integration
-----------

What changes for the chip (integration notes, Release 3.3): ``CONFIG``
reads 0x0000500D; the counts read 0 after ``hresetn`` until a copy taken
after the release, and ``PENDING`` clears one ``hclk`` cycle later; the
clock latencies are shorter, so the chip's tree takes 3.3's timing views;
the ``hclk`` chain has two flops more, so the test program is built from
``views/3.3/txdfe_scan.txt``.

Release runs
------------

The release runs (``runs/019-release-3.3.rst``): a clean ``make signoff
SIGNOFF_ARGS=--record`` of 1c85852 rebuilt 1.0 to 3.3 to their listed bytes
and views, 3.3's equal to the development build's, counted the base builds
of 2.0 to 3.2 with no barred cell, passed every own check and gave
``SIGNOFF PASS txdfe_3_3: 32 passed`` in 56 minutes, writing 3.3's 15
figures to ``runs/signoff.csv`` (8236f57). ``signoff run
signoff/txdfe_3_3.toml --release`` on that build gave ``SIGNOFF PASS
txdfe_3_3: 33 passed; not applicable: levels`` in 21 minutes, with lock,
frozen, faults, rebuilt and the 17 recorded items compared. Sign-off's notes
say what the release run left out: the DRC ran without the kit's extra
rules, which a ``--release`` of over 10,000 cells leaves out, and without
density, which the chip judges; the RTL comparison rests 202 of 14,678
compare points on random cycles; and the SRAM is a black box to DRC and
LVS. The DRC of ``make signoff`` ran the extra rules. CI passed on 7ee6f6a
in 13 minutes and on 33f026a in 15.

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel33/flow/6_final.gds`` and ``build/rel33/flow/6_final.v``
  (SHA-256, also in ``views/released.tsv``)::

     a017148877335ad55d2806dd7f347bb1329a3ae348fe9ce285d16c9ac443b093  6_final.gds
     0bcb58e936162f41bc1d3f61ee55aa463af9d097bdfbe6c71d793ab009018c15  6_final.v

* The views in ``views/3.3/``: abstract, timing models at the three
  corners, constraints, scan description and cell list.
* The integration notes (integration notes, Release 3.3).

Closed
------

* The three faults, each with a test that fails on 3.2 and passes on 3.3:
  the count reads after a long ``hresetn`` and the scan shift in a clip job
  in the testbench (sign-off's faults ``status_settled_at_reset`` and
  ``engine_assertion_in_shift``), and ``make rel33-reset-data``, which finds
  three registers of ``hclk`` taking the hclk view of ``dsp_rst_n`` as data
  in 3.2's netlist and the decision flop alone in 3.3's.
* 3.2's open ``fill_margin_3_2``: setup at +20% capacitance is +1.268
  ns at the slow corner, with hold met in every mode there.
* Every target of the README's table, with zero non-approved instances at
  every stage from synthesis through the base build, the fill-margin ECO
  and the spare islands, the drop-in held by sign-off's ``frozen`` check on
  3.2's routed layout, power within 23.5 mW and the die area in
  ``goals``, and SRAM access power 6.212 mW on the final netlist.
* The released testbench, unchanged, misses on 3.3's RTL and both netlists
  at its ``CONFIG`` reads alone.
* The documents give the whole list of test circuits, and the behaviour of
  refused, RO and bad-size writes, the shadow load, the ``PENDING`` bound,
  ``ifft_tready`` after a reset, the notch order, the drain's output delay
  and the slack for a late IFFT, which they had left open.

Open
----

* The AFE output window at the notch's inner corner was not measured apart
  in the route stage (design review P2).
* As in 3.2: the access power goal is the workload's, sign-off weighs the
  macros at about a tenth of the kit's energies, several figures are
  estimates, the memory test is March C- alone, and the stuck-at figure is
  the project's own simulator's.
* Releases 1.0 to 2.0 and 3.0 to 3.2 carry the three faults (Release 2.0,
  Open). Release 2.1 mends them for the chip that takes 2.0.
* A fault of 3.3's own commit decision: the decision flop rises at the edge
  that sees the acknowledge, and pending, the request and ``status_done``
  follow a cycle later, while ``PENDING`` and ``DONE`` read those registers.
  A ``dsp_rst_n`` in that cycle clears shadows that have loaded while
  ``PENDING`` still reads 1, and the request then falls, so the commit ends
  with the reset settings in the shadows. The ``commit_reset`` sweep finds it
  at one ``hclk`` cycle of reset times in every commit. Release 3.4 mends
  it. On a 3.3 die, firmware can keep ``dsp_rst_n`` from asserting while
  ``PENDING`` reads 1, or commit again after a ``dsp_rst_n``.

Notes
-----

* 673 of the clock tree's 1,010 cells are inverters, where 3.2's tree had
  buffers alone, and the latencies fell by about 0.3 ns at the slow corner.
  The tree builder chose them; no setting changed.
* Four mutants survive on 3.3's RTL, 3.2's four (verification notes); lines are covered 100% and branches 99.7%.

Release 3.2
===========

Release 3.1 kept 3.0's floorplan, but its placement moved with a netlist
change of about 1%, and two figures fell with it: channel 2's mouth took
Metal3 at 93% of global-route capacity in the route stage (3.0: 85%), and
setup at +20% capacitance fell from +1.574 ns to +0.647 ns at the slow
corner. Neither came from the RTL. Both came from places that the floorplan
left to the placer: the clip engine spread into channel 2 across its mouth,
and buffer 2's port sequencer drifted into the central column, so that
buffer 2's read path spanned the die twice (``runs/017-release-3.2-plan.rst``).
Release 3.2 holds those units by a placement plan drawn from the data flow.
It is 3.1's netlist, with ``BASE_REV`` = 4, built on every mask with 3.0's
and 3.1's floorplan arguments, and the chip takes it in place of 3.1
(specification, Release 3.2).

Changes
-------

* The RTL is 3.1's with the series in ``rel32/``, which sets ``BASE_REV``
  to 4, so ``CONFIG`` reads 0x0000400D (``METAL_REV`` = 0).
* The netlist is 3.1's synthesized netlist with the readers of revision
  cells 4, 5 and 6 moved to the other tie of their pairs
  (``scripts/revision_edit.py``). A new synthesis of the changed constant
  drew some 2,000 cells anew, so the edit keeps 3.1's cells: a ``diff`` of
  the two netlists shows the three pin lines alone, and the equivalence
  proof of the edited netlist against 3.2's RTL passed.
* The placement plan (``flow/place_plan.tcl``, specification, Release 3.2)
  holds the engine in the central column along the south edge, in a box
  sized at half fill (492 um high); buffer 2's wrapper, port sequencer and
  the lane selects that they alone drive in channel 2 past its mouth; and
  the drain's read samples at channel 1's open end. A placement blockage
  keeps cells out of channel 2's mouth through the flow. The boxes are
  regions in both global placements and are lifted after them, so the tree,
  repair and legalization place their cells freely.
* The outline, notch, pins, pin order, macro places and orientations, grid
  and feed points are 3.1's, from the same floorplan arguments. ECO 1's
  hold in shift, 2.0's clock gates, ECO 2's spare islands, the revision
  cells, the two-cycle read with its multicycle path, 3.1's write-back skip
  and the eight chains are carried in.

Figures
-------

Against 3.1, from sign-off and the own checks on the same workload and
corners; 3.2's figures are from the clean ``make signoff`` of the release
(``runs/018-release-3.2.rst``), 3.1's from run 016:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1
     - 3.2
   * - Channel 1's mouth, route stage, Metal2 to Metal5
     - 85%, 78%, 53%, 57%
     - 85%, 84%, 51%, 70%, aim under 90%
   * - Channel 2's mouth, route stage, Metal2 to Metal5
     - 82%, 93%, 47%, 84%
     - 71%, 70%, 26%, 49%, aim under 90%
   * - Fill margin: setup at +20% capacitance, slow corner, sign-off's
       extraction
     - +0.647 ns
     - +1.013 ns, goal at least +1.2 ns (open)
   * - Fill margin: hold at +20% capacitance, fast and slow corners
     - +0.027 ns, +0.258 ns
     - +0.040 ns, +0.052 ns (every mode)
   * - ``dsp_clk`` setup, slow corner
     - +1.436 ns
     - +1.236 ns
   * - Hold, every mode, fast (slow) corner
     - +0.070 ns in ``func``, +0.028 ns in ``shift`` and ``capture``
       (+0.248 ns)
     - +0.046 ns in every mode (+0.214 ns)
   * - Power, sign-off's figure (macros)
     - 23.248 mW (0.724)
     - 23.427 mW (0.723), goal at most 23.5 mW
   * - SRAM access power on the kit's energies
     - 6.212 mW
     - 6.212 mW, goal at most 6.70 mW
   * - Block on the kit's energies (sign-off's figure with its macros
       replaced), one copy (four)
     - 28.73 mW (114.9 mW)
     - 28.92 mW (115.7 mW)
   * - Utilization (with the spares)
     - 53.94% (54.90%)
     - 53.76% (54.72%), goal 54% +- 0.5
   * - Die area
     - 3,125,668 um2
     - 3,125,668 um2, goal at most 3,125,669
   * - ``dsp_clk`` registers' mean latency, slow (fast)
     - 1.986 (0.824) ns
     - 2.334 (0.888) ns
   * - ``hclk`` registers' mean latency, slow (fast)
     - 1.942 (0.798) ns
     - 2.263 (0.943) ns
   * - Clock skew and port skew, slow (sign-off)
     - 0.265 ns, 0.151 ns
     - 0.207 ns, 0.111 ns
   * - Static drop, VDD and VSS
     - 0.065%, 0.052%
     - 0.060%, 0.071% (0.85 mV)
   * - Spare islands, farthest logic cell
     - 35, 186.1 um
     - 35, 190.0 um (limit 200)
   * - Stuck-at, fault and test coverage
     - 95.33%, 98.42%
     - 95.31%, 98.43%
   * - Crossing hold in ``capture``, fast
     - +0.176 ns, +0.060 ns
     - +0.158 ns, +0.034 ns

Setup at the nominal capacitance lost 0.20 ns against 3.1, and the worst
path is now an adder chain of the interpolator's first half-band
(``u_interp.u_hb1.line[257]`` to ``u_phase.sum_q[17]``), with 0.36 ns of
clock skew against it between two leaves of one gated branch. Buffer 2's read
path, which limited 3.1's fill margin, keeps +2.795 ns at +20% capacitance on
the flow's extraction (``runs/017-release-3.2-plan.rst``). The path report on
sign-off's extraction gives the SRAM read +9.680 ns of setup over two cycles
and +2.502 ns of hold, the SRAM write and address paths +6.473 ns and
+0.145 ns (3.1: +5.512 ns, +0.165 ns), the AHB-Lite inputs +5.199 ns and
+0.047 ns, and the outputs +4.154 ns and +0.280 ns. The ``hclk`` tree grew
from 5 to 7 levels and the ``dsp_clk`` tree from 721 to 745 buffers; the
AHB-Lite registers stand further north, above the engine's box (design
review P4), which is the likely cause of the longer latencies. It was not
analysed further.

The drop-in: sign-off's ``frozen`` check holds 3.2's ports, pins, pin order
and outline to 3.1's routed layout as ``make`` rebuilds it, and passed.
3.2's LEF (``views/3.2/txdfe.lef``) equals 3.1's line for line apart from
its first line, which names the database, and the antenna figures of 91
pins (gate and diffusion areas and the metal at the pins, which follow the
new wires); every pin shape, obstruction and the size are 3.1's. The
floorplan check holds the macro places and orientations, the channels and
the pin groups.

Integration
-----------

What changes for the chip (integration notes, Release 3.2):
``CONFIG`` reads 0x0000400D; power rises to 23.43 mW a copy and 93.7 mW for
four in sign-off's figure, with the same SRAM access power; the clock
latencies are about 0.35 ns longer at the slow corner, so the chip's tree
takes 3.2's timing views; the chains keep their lengths but their order
changes, so the test program is built from ``views/3.2/txdfe_scan.txt``.

Release runs
------------

The release runs (``runs/018-release-3.2.rst``): a clean ``make signoff
SIGNOFF_ARGS=--record`` of bf17a88 rebuilt 1.0 to 3.2 to their listed bytes
and views, 3.2's equal to the development build's, passed every own check
and gave ``SIGNOFF PASS txdfe_3_2: 32 passed`` in 57 minutes, writing 3.2's
15 figures to ``runs/signoff.csv`` (4246ee9). A second clean ``make
signoff`` of 0aebbeb, with those figures, passed whole in 47 minutes and
gave ``SIGNOFF PASS txdfe_3_2: 33 passed`` with the 17 recorded items
compared, and ``signoff run signoff/txdfe_3_2.toml --release`` on that build
gave ``SIGNOFF PASS txdfe_3_2: 33 passed; not applicable: levels`` in 15
minutes, lock, frozen, faults, rebuilt and record included. A ``--release``
run on the first build had passed as well. Sign-off's notes say what the
release run left out: the DRC ran without the kit's extra rules, which a
``--release`` of over 10,000 cells leaves out, and without density, which
the chip judges; the RTL comparison rests 202 of 14,672 compare points on
random cycles; and the SRAM is a black box to DRC and LVS. The DRC of
``make signoff`` ran the extra rules (896 s, no marker). The netlist edit's
equivalence proof was seen to fail on 3.1's unedited netlist.

Design review
-------------

The placement plan was read before the first 3.2 build by a reviewer who had
no part in it, on the plan's probe against 3.1's build at the same steps,
working the regions against the data flow and each SRAM's pins, both mouths
and the AFE window, the paths across a region's edge, hold at the SRAM pins,
the spare islands' reach, the scan order and the power goals. Ten findings
were shown, two serious (the fill-margin path crossed channel 2's mouth
three times; channel 2 stood empty while the rest of the die filled up),
each with its fix or the reason it was kept, and the run that shows it
(design review, Release 3.2).

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel32/flow/6_final.gds`` and ``build/rel32/flow/6_final.v``
  (SHA-256, also in ``views/released.tsv``)::

     5d4a617119e8f92c63377af05835d5e43af0bfb17fcb8cac807d682278693399  6_final.gds
     3f41325d15a1501170680903b540a96fc9877d5fb478c9e19ab0833b19908719  6_final.v

* The views in ``views/3.2/``: abstract, timing models at the three
  corners, constraints, scan description and cell list.
* The integration notes (integration notes, Release 3.2).

Closed
------

* Both channel mouths under 90% on Metal2 to Metal5 in the route stage,
  which closes the ``mouths`` row for 3.2; the row now covers 1.0 and 2.0
  only.
* Every other target of the README's table of targets and results, with
  zero non-approved instances at every stage, utilization within 54% +- 0.5
  on 3.1's outline, the drop-in held by sign-off's ``frozen`` check, power
  within 23.5 mW and the die area within 3.1's in sign-off's ``goals``
  check, and SRAM access power 6.212 mW against 6.70 mW on the final
  netlist (``make rel32-access-power`` with its self-test).
* The netlist differs from 3.1's in the revision ties alone, and its
  equivalence proof against 3.2's RTL passed; the same proof on 3.1's
  unedited netlist found ``CONFIG``'s bits 12 to 14 differing and failed
  (``runs/018-release-3.2.rst``).
* The released testbench, unchanged, misses on 3.2's RTL and on its
  synthesized and final netlists only at its ``CONFIG`` reads (``make
  rel32-released-bench``); sign-off's fault ``config_3_1`` (``BASE_REV``
  left at 3) is caught by the testbench's data.
* Own checks on 3.2's netlist: scan shift, no SRAM access in shift, the
  March C- memory test and its self-test, the read check on the RTL and both
  netlists, stuck-at by class, the spare report, the floorplan check and
  its self-test, the path report, the mouth report, the four-state run,
  the clock skew and capture crossing reports, the scan description's
  self-test, the gate-level ``CONFIG`` read (0x0000400D) with its
  self-test, the plan goals with their self-test, and the released-builds
  check with 3.2 added.
* The engine testbench runs ``symbol_buffer`` and ``cfr_engine`` at every
  odd tap count from 13 to 25 in CI, which closes 3.1's open item on the
  flag logic for 15 to 25 taps (verification notes, Engine at every
  tap count).
* The review findings P1 to P10 of the design review.

Open
----

* ``fill_margin_3_2`` (``signoff/pending``): setup at +20% capacitance is
  +1.013 ns at the slow corner on sign-off's extraction, against the goal of
  +1.2 ns (3.1: +0.647 ns). The last endpoints end adder chains of the
  interpolator's first half-band and of the engine, with 0.28 to 0.36 ns of
  clock skew against them within one gated branch. A fill-margin ECO reached
  +1.155 ns by sizing and +1.237 ns with buffers on the flow's extraction,
  for 23.594 mW and 23.815 mW, over the power goal, so neither is in the
  release (``runs/017-release-3.2-plan.rst``, attempt 3).
* The AFE output window at the notch's inner corner was not measured apart
  from the rest of the die in the route stage (design review P2).
* The clock latencies grew by about 0.35 ns at the slow corner; the cause was
  not analysed beyond the tree's levels.
* As in 3.1: the access power goal is the workload's, sign-off weighs the
  macros at about a tenth of the kit's energies, several figures are
  estimates, the memory test is March C- alone, and the stuck-at figure is
  the project's own simulator's.

Notes
-----

* Four mutants survive on 3.2's RTL, 3.1's four (verification notes).
* The scan order follows the new placement: the chains keep 3.1's lengths
  (3 x 592, 4 x 591 and 429) and end on no synchronizer's first stage.


Release 3.1
===========

On the kit's energy for each access, 3.0's three 2048x64 macros draw
9.18 mW a copy on the workload, 2.48 mW more than 2.0's six 1024x64, and
3.0's goal in sign-off's figure could not show it, since sign-off weighs
the macros at about a tenth of those energies (design review Q1). Of the
8,192 writes a symbol the engine makes 6,144, and away from the clipped
peaks the filtered residue is zero, so most write-backs put back the word
as it was read. Release 3.1 skips them. It is built on every mask from
3.0's sources with the series in ``rel31/`` after ``rel3/`` (specification,
Release 3.1).

Changes
-------

* The engine skips the write-back of a word whose four corrections are all
  zero. A zero flag is detected on the correction register and registered
  beside the subtract, off the engine's worst path. The word's low pair
  goes to the SRAM wrapper one cycle later than in 3.0, so that the four
  flags are known before either pair leaves; a skipped word leaves its
  write slot idle, and the wrapper's write data and address registers do
  not load. The pass schedule, slots, length, ``clip_done``, hand-overs,
  drain start, prime and wrap are 3.0's, and the output is 3.0's bit for
  bit.
* The engine asserts that a word is written exactly when one of its
  corrections is not zero, and that a skipped word's results equal the
  samples that it read. The SRAM wrapper of 3.0 and 3.1 asserts the capture
  edge of the two-cycle read (``rel3/05``).
* ``CONFIG`` reads 0x0000300D (``BASE_REV`` = 3, ``METAL_REV`` = 0). ECO 1's
  hold in shift, 2.0's clock gates, ECO 2's spare islands, the revision
  cells, the two-cycle read and its multicycle path, and the eight chains
  are carried in. The residue datapath is not held while its window is
  zero.

Figures
-------

SRAM accesses a symbol on the workload, from the reference model
(``make writeback-count``, ``runs/015-release-3.1-count.rst``); the final
netlist's workload run counts exactly these (17,056 writes and 41,790 reads
over five symbols):

.. list-table::
   :header-rows: 1

   * - Role
     - 3.0
     - 3.1
   * - Fill writes
     - 2,048
     - 2,048
   * - Engine reads
     - 6,150
     - 6,150
   * - Engine writes
     - 6,144
     - 1,363.2 (worst symbol 1,419)
   * - Drain reads
     - 2,208
     - 2,208
   * - Reads, writes
     - 8,358, 8,192
     - 8,358, 3,411.2

Against 3.0 and 2.0, from sign-off and the access count on the same
workload and corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
     - 3.1
   * - Power, sign-off's figure (macros)
     - 23.996 mW (0.66)
     - 24.255 mW (1.49)
     - 23.248 mW (0.73), goal at most 24.0 mW
   * - SRAM access power on the kit's energies
     - 6.705 mW
     - 9.183 mW
     - 6.212 mW, goal at most 6.70 mW
   * - Block on the kit's energies (sign-off's figure with its macros
       replaced)
     - 30.04 mW
     - 31.95 mW
     - 28.73 mW
   * - The chip's four copies on the kit's energies
     - 120.2 mW
     - 127.8 mW
     - 114.9 mW
   * - ``dsp_clk`` setup, slow corner
     - +1.108 ns
     - +1.688 ns
     - +1.436 ns
   * - Hold, fast corner, every mode
     - +0.036 ns
     - +0.028 ns
     - +0.048 ns
   * - Logic cells at synthesis, registers
     - 28,264
     - 27,744, 4,563
     - 27,512, 4,569

The access power goal holds for the workload's clipping (threshold 12,000
on symbols of RMS 5,000). Below a threshold of about 10,900 more words
change than the goal allows, and the testbench's low-threshold cases would
draw up to 9 mW on the model's count (specification, Release 3.1, Power).
Setup lost 0.25 ns against 3.0 on the engine's multiply, which the skip
does not touch; the zero detect keeps +7.03 ns and the skip decision
+5.84 ns (``runs/015-release-3.1-count.rst``).

The drop-in: sign-off's ``frozen`` check holds 3.1's ports, pins, pin order
and outline to 3.0's routed layout as ``make`` rebuilds it, and passed.
3.1's LEF (``views/3.1/txdfe.lef``) equals 3.0's line for line apart from
its first line, which names the database, and the antenna figures of 61
pins (gate and diffusion areas and the metal at the pins, which follow the
new cells and wires); every pin shape, obstruction and the size are 3.0's.
The macro places and orientations, the grid and the feed points come from
the same floorplan arguments, and the floorplan check holds them.

Integration
-----------

What changes for the chip (integration notes, Release 3.1): ``CONFIG``
reads 0x0000300D; power falls to 23.25 mW a copy and 93.0 mW for four in
sign-off's figure, and on the kit's energies the SRAMs draw 6.21 mW a copy
(24.8 mW for four) against 9.18 mW; the chains grow by six flops and the
memory test by 20,482 shift cycles to 485.8 ms, so the test program is
built from ``views/3.1/txdfe_scan.txt``; the timing views are 3.1's.

Release runs
------------

The release runs (``runs/016-release-3.1.rst``): a clean ``make signoff`` of 8145207,
with the figures that the development build's ``--record`` run wrote
(d9bd3a6), rebuilt 1.0 to 3.1 to their listed bytes and views, passed every
own check and gave ``SIGNOFF PASS txdfe_3_1: 33 passed`` with the 17 recorded
items compared, in 45 minutes; 3.1's GDS and netlist equal the development
build's. ``signoff run signoff/txdfe_3_1.toml --release`` on that build,
from a checkout that sees the lock, gave ``SIGNOFF PASS txdfe_3_1: 33 passed;
not applicable: levels`` in 16 minutes, lock, frozen, faults, rebuilt and
record included. Sign-off's notes say what the release run left out: the
DRC ran without the kit's extra rules, which a ``--release`` of over 10,000
cells leaves out, and without density, which the chip judges; the RTL
comparison rests 201 of 14,672 compare points on random cycles; and the
SRAM is a black box to DRC and LVS. The DRC of ``make signoff`` ran the extra
rules (951 s, no marker).

Design review
-------------

The plan and the first patch were reviewed before any 3.1 layout by a
reviewer who had no part in them, working eight cases (bit-exactness at
every tap count from 13 to 25, the port use with skipped writes, reset and
test modes, the zero detect's timing, the power goals, the capture
assertion, the planted faults and the text). Seven faults were shown, two
of medium severity (no check saw a write that could have been skipped, and
the power goals were not derived) and five minor, each with its fix
(design review, Release 3.1).

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel31/flow/6_final.gds`` and ``build/rel31/flow/6_final.v``
  (SHA-256, also in ``views/released.tsv``)::

     3548a300fb430f2ddb1b7216e4426b6f716e69a68d624b43f044f5bf71bdf410  6_final.gds
     bffeeea1ca77f930b75a62477fc3dc4c13ab89fc31058eed9578e4be953fa115  6_final.v

* The views in ``views/3.1/``: abstract, timing models at the three
  corners, constraints, scan description and cell list.
* The integration notes (integration notes, Release 3.1).

Closed
------

* Every target of the README's table of targets and results but the
  channel mouth, with zero
  non-approved instances at every stage, utilization within 54% +- 0.5 on
  3.0's outline, and the drop-in held by sign-off's ``frozen`` check.
* Power: 23.25 mW against the goal of 24.0 mW and the die area against 3.0's
  outline, in sign-off's ``goals`` check; SRAM access power 6.212 mW
  against 6.70 mW on the final netlist, with the access count equal to the
  model's (``make rel31-access-power``, seen to fail on a macro with its
  enable tied low, a Liberty without the read energy, a low bound and a
  count one write off).
* The skip: bit for bit 3.0's output in every testbench run on the RTL and
  both netlists; four sign-off faults (lane 0's flag alone deciding the
  skip, caught by the assertion and, with the assertions vacuous, by the
  testbench's data; a copy that never skips, caught by the write assertion;
  and 3.0's early capture, caught by the wrapper's assertion and the read
  check).
* The released testbench, unchanged, misses on 3.1's RTL and on its
  synthesized and final netlists only at its ``CONFIG`` reads (``make
  rel31-released-bench``).
* Own checks on 3.1's netlist: scan shift, no SRAM access in shift, the
  March C- memory test and its self-test, the read check on the RTL and both
  netlists, stuck-at by class, the spare report, the floorplan check and
  its self-test, the path report, the mouth report, the four-state run,
  the clock skew and capture crossing reports, the scan description's
  self-test, the gate-level ``CONFIG`` read with its self-test, and the
  released-builds check with 3.1 added.
* The review findings R1 to R7 of the design review.

Open
----

* ``mouths`` (``signoff/pending``): channel 2's mouth takes Metal3 at 93%
  in the base build's route stage (3.0: 85%), over the aim of about 90%.
  The placement of 3.1's netlist draws the clip engine into channel 2
  along the south edge (127 of its nets on Metal3 at the mouth against 58),
  and the drop-in keeps 3.0's floorplan. The route closes with no
  violation. Release 3.2 closes it by its placement plan.
* The flag logic for 0 and 2 extra result stages (15 to 25 taps) is
  compiled by no project run: the testbench runs at 13 taps, and only the
  review's own engine testbench ran the other tap counts. Since release
  3.2, ``make engine-bench`` runs the engine at every odd count from 13 to
  25 in CI.
* The access power goal is the workload's; thresholds below about 10,900
  miss it. Sign-off's power figure still weighs the macros at about a
  tenth of the kit's energies, so the chip's budget should take the macros
  from the access count.
* Estimates as in 3.0 (fast corner at the SRAM's -55 C view, RC scaling,
  assumed feed points, fill scaling); March C- only; the stuck-at figure is
  the project's own simulator's.

Notes
-----

* Four mutants survive on 3.1's RTL, 3.0's four (verification notes).
* The capture assertion can fire in the four-state simulator after a
  ``dsp_rst_n`` pulse shorter than a clock period just after a read
  (design review R3); the testbench drives whole-cycle resets.
* The fill margin's setup at the slow corner is +0.647 ns (3.0: +1.574 ns),
  on the path from ``u_sram_2``'s port sequencer to the engine's sample
  register.

Release 3.0
===========

Release 2.0's logic fills only 51.3% of the outline that 1.0's logic sized,
and channel 1's mouth never came under the aim of about 90%, because the
two SRAMs of one buffer meet there. The kit's 2048x64 macro of the same
family holds one whole symbol in 491,634 um2, against 527,892 um2 for the
two 1024x64 that hold one today. The next chip takes a derivative with the
same function, clocks, modes and port budgets, one 2048x64 for each symbol
buffer, and an outline derived anew at the specification's 54%. It is built
on every mask from 2.0's sources with the series in ``rel3/``, and it is not
a drop-in: the chip places its own outline and abstract anew
(specification, Release 3.0).

Changes
-------

* Buffer ``k`` is SRAM ``k``; word ``w`` holds samples ``4w`` to ``4w+3``.
  The roles, hand-overs and traffic are 2.0's.
* The SRAM read is a two-cycle path in functional mode. The macro's clock
  to ``A_DOUT`` is about 9.05 ns at the slow corner, so the read capture
  register loads at the second edge after the read, through a gate that
  the read opens two cycles later, and no access follows a read at the next
  edge. The constraints carry a multicycle path of two through ``A_DOUT``
  in ``func`` with its reason, and single-cycle timing at 40 ns in
  ``shift`` and ``capture``.
* The engine's read latency grows from five cycles to six. Extra result
  stages keep its writes off the cycle after a read at every tap count, so
  a pass takes 8,220 cycles at 13 taps (2.0: 8,219), and the drain's
  samples leave one cycle later. The symbol period of 26,496 cycles, the
  drain's 25,600-cycle start, the hand-over rule, the prime and the wrap
  hold.
* ``CONFIG`` reads 0x0000200D (``BASE_REV`` = 2, ``METAL_REV`` = 0) from
  revision cells built as in 2.0. ECO 1's hold in shift, 2.0's clock gates,
  ECO 2's spare islands and the scan structure are carried in.

Figures
-------

The outline (``runs/013-release-3.0-floorplan.rst``): a first build on an
outline from 2.0's growth between synthesis and layout routed 0.5673 mm2 of
cells, 1.5% under the estimate, and the outline was frozen at that area:
2,165.28 x 1,443.54 um less a 865.92 x 649.74 um notch, 1.051 mm2 left by
the macros, halos and notch, 54.0% at the frozen area and 53.91% on the
routed layout. ``u_sram_0`` and ``u_sram_1`` stand on the west arm with
their pins toward channel 1 (190.1 um), where the IFFT pins enter, and
``u_sram_2`` under the notch with its pins toward channel 2 (147.1 um)
along the south edge. Both mouths stay under the aim: channel 1 at Metal2
87%, Metal3 85%, Metal4 56%, Metal5 67%, channel 2 at 80%, 85%, 42%, 76%.

Against 2.0, from sign-off on the same workload and corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
   * - Die (rectangle, less the notch)
     - 3.447 mm2, 2.825 mm2
     - 3.126 mm2, 2.563 mm2
   * - SRAM area, three buffers
     - 1.584 mm2 (six 1024x64)
     - 1.475 mm2 (three 2048x64)
   * - Standard-cell area (fill aside)
     - 0.617 mm2
     - 0.577 mm2
   * - Logic cells at synthesis
     - 28,264
     - 27,744
   * - Power, workload, typical corner
     - 23.996 mW (macros 0.66 mW)
     - 24.255 mW (macros 1.49 mW), goal at most 24.5 mW
   * - ``dsp_clk`` setup, slow corner
     - +1.108 ns
     - +1.688 ns
   * - Hold, fast corner (``func``; every mode)
     - +0.036 ns
     - +0.070 ns; +0.028 ns
   * - Static drop, worst rail
     - 0.062%
     - 0.099% (1.18 mV, VSS)

The goal of 24.5 mW is met in sign-off's figure. Sign-off weighs the
macros' conditional energies with their pins taken as independent, so on
the kit's energy for each access the three 2048x64 draw 9.18 mW against
6.70 mW for 2.0's six 1024x64, 2.48 mW more than 2.0 (design review Q1);
the integration notes give both.

Integration
-----------

What changed for the chip (integration notes, Release 3.0):

* Abstract and pins: a new outline of 2,165.28 x 1,443.54 um with its
  notch, the IFFT pins at y = 636.7 to 806.8 um on the west edge, AHB-Lite
  and test at x = 794.5 to 1,370.8 um on the south edge, and
  ``afe_data[63:32]`` within 5 to 71.4 um of the notch's inner corner.
* ``CONFIG`` reads 0x0000200D.
* Power: 24.26 mW a copy and 97.0 mW for four in sign-off's figure; the
  chip's budget should add about 2.5 mW a copy for the SRAMs' access
  energy.
* Static drop: 0.054% on VDD and 0.099% on VSS with the feed points that
  follow the new outline.
* Test time: the memory test takes 20,481 patterns and 12,104,862 shift
  cycles, 485.0 ms at 25 MHz (2.0: 268.8 ms), over 4 x 591 and 3 x 590
  ``dsp_clk`` chain flops and 429 on ``hclk``.
* Timing views: each corner's model written in a session of its own; the
  clock insertion delay is 2.253 ns at the slow corner (2.0: 2.510 ns),
  and the port budgets are 2.0's.

Release runs
------------

The release runs (``runs/014-release-3.0.rst``): a clean ``make signoff
SIGNOFF_ARGS=--record`` of cd0e3e2 rebuilt 1.0 to 3.0 to their listed bytes
and views and gave ``SIGNOFF PASS txdfe_3_0: 30 passed`` with 15 figures
recorded (96f7e90); it then stopped at the path report, which expected six
SRAMs. A second clean ``make signoff`` of 6247e74, with the fix and the
recorded rows, passed whole in 44 minutes with ``SIGNOFF PASS txdfe_3_0: 31
passed`` (record compared), and ``signoff run signoff/txdfe_3_0.toml
--release`` on that build, from a checkout that sees the lock, gave
``SIGNOFF PASS txdfe_3_0: 32 passed; not applicable: frozen, levels`` in 13
minutes, lock, record, faults and rebuilt included. Sign-off's notes say
what the release run left out: the DRC ran without the kit's extra rules,
which a ``--release`` of over 10,000 cells leaves out, and without density,
which the chip judges; the RTL comparison rests 200 of 14,654 compare points
on random cycles; and the SRAM is a black box to DRC and LVS. The DRC of
``make signoff``, which is no release run, ran the extra rules (862 rules,
no marker, 860 s on the development build).

Design review
-------------

Before any layout the plan was read with the requirements and the kit's
datasheets by a reviewer who had no part in it, working seven cases: the
port use of each role cycle by cycle, the two-cycle path and its
assertions in every mode, the memory test on 2,048 words, the floorplan's
arithmetic, the SRAM input paths, the power goal, and the revision fields
with the spares. Ten faults were shown, four of medium severity (the power
goal's macro figure, the density of the central region, the read table's
free cycle and the capture assertion during reset) and six minor, and each
has its fix or its measured answer (design review, Release 3.0).

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel3/flow/6_final.gds`` and ``build/rel3/flow/6_final.v``;
  the release run built these (SHA-256, also in ``views/released.tsv``)::

     f73dd0b96f3e3d3756161abbb55d605f84b41fa7437c0349c6004d827a5f0e9e  6_final.gds
     e92ee4e8876dab8cab1dd157f7edccca8cdae3857c54cb7d33aba44f4a3b2f18  6_final.v

* The hand-off views, committed under ``views/3.0/`` and held equal to the
  built ones by the configuration's ``rebuilt`` check (SHA-256)::

     f7cf918dd85d902c4d457335168864f395970505f051a878d23b09276bef59bc  txdfe.lef
     c7ffe1c7fe042687f41b722c81ae18c186333e12d434b83dacdc6d5261fef9f2  txdfe_slow_1p08V_125C.lib
     d23db1da4597f176d4a6d8987fbc1abd554bebb45ff816106f7d4a2672bfc09a  txdfe_typ_1p20V_25C.lib
     f156405ff4b9e793e5c3eea9bec8c1a14fc4d4e8d0a31b01f5fe736dd6e49a91  txdfe_fast_1p32V_m40C.lib
     1d9b14937e1891dd14f109f411615596e424398da2e73e8b0706b96f91d73dda  txdfe.sdc
     f62c67928cdb48cec316d323730a8261bb9e8c2c1ba5e770d1252e8e1fbc84a3  txdfe_scan.txt
     d9527620fda0b5340d8ada97a4162732ebdaccf11ac6bad807580e4dd5d3a6ad  txdfe_cells.txt

* The integration notes (integration notes, Release 3.0), with the
  outline, pins, power of one copy and four, drop, memory test length and
  metal revisions.

Closed
------

* Every target of the README's table of targets and results, at 3.0's
  figures there (``runs/014-release-3.0.rst``), with zero non-approved
  instances at every stage (``views/3.0/txdfe_cells.txt``), utilization within 54% +- 0.5
  on the outline frozen with the RTL, and both channel mouths under the aim.
* Power: 24.26 mW on the workload against the goal of 24.5 mW, and the die
  area against the frozen outline, in sign-off's ``goals`` check.
* The two-cycle read: the multicycle path of two through ``A_DOUT`` in
  ``func``, single-cycle in the test modes, with the read check's
  assertions holding in every run of 3.0's testbench on the RTL and on both
  netlists. An early capture planted in the RTL fails sign-off's bench and
  the read check (two sign-off faults).
* The released testbench, unchanged, misses on 3.0's RTL and on its
  synthesized and final netlists only at its ``CONFIG`` reads (``make
  rel3-released-bench``); the testbench copy that expects 0x0000200D passes
  on all three.
* Own checks on 3.0's netlist: scan shift through every chain, no SRAM
  access in shift, the March C- memory test and its self-test, stuck-at by
  class with the spares apart, the spare report, the floorplan check and
  its self-test, the path report, the mouth report, the four-state run, the
  clock skew and capture crossing reports, the scan description's
  self-test, and the gate-level ``CONFIG`` read with its self-test.
* Released builds: ``make signoff`` holds the GDS, netlist and views of 1.0
  to 3.0 to ``views/released.tsv`` and ``views/``.
* The review findings Q1 to Q10 of the design review.

Open
----

* The ``read_check`` row, which 3.0 was released with, is closed: the
  capture assertion now stands in 3.0's SRAM wrapper (``rel3/05``, added
  after the released series), so sign-off's bench runs it, and ``make
  rel3-read-check`` still runs both read assertions bound at the macro and
  gate pins of the RTL and both netlists. 3.0's GDS and netlist rebuild to
  their listed bytes with it (``make signoff`` of 8145207).
* Estimates, as in 2.0: the fast corner (the SRAM's fast view is at -55 C),
  the slow and fast parasitics (one RC model scaled by +12% and -12%), the
  static drop (assumed TopMetal2 feed points) and the fill margin (uniform
  capacitance scaling). The SRAMs' power in sign-off's figure is about a
  tenth of what the kit's access energies give (design review Q1).
* The memory test covers what March C- with solid backgrounds covers, as
  in 2.0; the stuck-at figure is the project's own simulator's.

Notes
-----

* Hold in ``shift`` and ``capture`` at the fast corner is +0.028 ns on the
  status copy's crossing from ``dsp_clk`` to ``hclk`` (the crossing report:
  +0.018 ns on the flow's parasitics), against +0.070 ns in ``func``; 2.0's
  worst was +0.036 ns.
* Four mutants survive on 3.0's RTL that no port shows: 2.0's three and
  ``ren_q`` of ``u_sram_2`` never reset (verification notes).
* The views of 1.1 to 2.0 name ``build/flow/6_final.odb`` and
  ``constraints/txdfe.sdc`` in their first line, whichever build wrote them;
  they keep those released bytes, and 3.0's name their own sources.
* Release 2.0's register activity probe names 2.0's six SRAMs, so ``make
  signoff`` does not run it on 3.0.

Release 2.0
===========

The chip carries four copies of the block, so each milliwatt of one line
counts four times in its budget, and release 1.3 drew 32.52 mW on the
workload at the typical corner with no part of the design built for power.
The breakdown of 1.3 (``runs/011-power-breakdown.rst``) showed where it
went: the flops' clock pins and the leaves that drive them, in register
groups that load in few cycles. Release 2.0 is the next base-layer
revision, built anew on every mask from the released sources with ECO 1's
patch and the series in ``rel2/``: 44 clock gates behind the existing
wrapper, each on a group whose enable is low in most cycles (the notch
settings, histories and outputs, the halfband lines and outputs, the AFE
data register, the engine's settings and wrap registers, each SRAM's
address, write data and read capture registers, and the IFFT bus), and the
revision fields ``BASE_REV`` in ``CONFIG[15:12]`` and ``METAL_REV`` in
``CONFIG[11:8]`` from revision cells. ``CONFIG`` reads 0x0000100D. The
workload, the function and every limit are 1.3's, and the outline, pins and
obstructions of the abstract are 1.3's (specification, Release 2.0).

Figures
-------

Power by group (sign-off's instance tables, ``make power-breakdown``, mW):

======================================= ====== ======
Group                                   1.3    2.0
======================================= ====== ======
clock tree buffers and gates            6.174  4.464
flop internal (clock pin and data)      17.470 11.378
flop output switching                   0.862  0.772
combinational switching and internal    7.342  6.710
SRAM macros                             0.659  0.659
leakage                                 0.013  0.013
Total                                   32.521 23.996
======================================= ====== ======

By unit the symbol buffers and SRAMs fall from 6.55 to 3.02 mW, the notches
from 9.99 to 8.05, the interpolator from 7.21 to 5.25, the clip engine from
6.01 to 5.17 and the IFFT receiver from 0.37 to 0.24; the rest move by less
than 0.12 mW. The savings of the gated groups' flops are: SRAM read capture
1.32 mW, SRAM write data 1.14, first halfband line and outputs 0.98, notch
settings 0.83, notch histories and outputs 0.58, engine settings and wrap
registers 0.66, SRAM addresses 0.21, second halfband 0.14, AFE data 0.14 and
IFFT bus 0.15, with the clock tree 1.71 mW and the logic 0.63 mW lower. The
44 gates draw 0.12 mW. One full build met the goal, so no second attempt
was needed (``runs/012-release-2.0.rst``).

Integration
-----------

What changed for the chip:

* ``CONFIG`` reads 0x0000100D (interface document). A metal revision of
  2.0 moves a bit's reader between the two ties of its revision cell, a
  Metal2 wire of a few micrometres on Metal1, Via1 and Metal2 alone
  (integration notes, Metal revisions).
* Power: 24.0 mW a copy and 96.0 mW for the chip's four (1.3: 32.5 and
  130.1 mW), at the typical corner on the workload.
* Static drop: 0.062% (0.74 mV) on VDD with the assumed TopMetal2 feed
  points.
* Timing views: the clock insertion delay rises by about 0.44 ns at the
  slow corner (``dsp_clk`` latency 2.510 ns against 2.072), which the
  models' clock tree path arcs carry. The port budgets are 1.3's.
* Test: the ``dsp_clk`` chains hold 655 flops (one 654), so a load takes 655
  shift cycles; the memory test is 1.3's set with 6,708,510 shift cycles
  (268.8 ms at 25 MHz), and every capture pulse still takes ``A_DOUT``.

Release runs
------------

The release runs (``runs/012-release-2.0.rst``): the clean ``make signoff
SIGNOFF_ARGS=--record`` of 9538699 rebuilt 1.0 to 1.3 to their listed bytes
and views, built 2.0 to the bytes listed below, passed every own check with
utilization open, and gave ``SIGNOFF PASS txdfe_2_0: 30 passed; not
applicable: lock, frozen, levels, record`` in 29 minutes. With its 14
recorded figures committed (31e6eb8), ``signoff run signoff/txdfe_2_0.toml
--release`` on that build gave ``SIGNOFF PASS txdfe_2_0: 32 passed; not
applicable: frozen, levels``, lock and record included, in 9 minutes. A
second clean ``make signoff`` of 3ba8e0e, which holds those rows, built the
same bytes and gave SIGNOFF PASS with the record check comparing.

Sign-off's notes on 2.0's release run say what it left out, as
``runs/007-release.rst`` did for 1.0: the DRC ran without the kit's extra
rules, which sign-off leaves out of a ``--release`` of over 10,000 cells,
and without density, which the chip judges; the RTL comparison rests 202 of
16,856 compare points on random cycles; and the SRAM is a black box to DRC
and LVS, whose pins alone are compared. The sign-off run inside ``make
signoff`` is no release run, so its DRC ran the extra rules too; on 2.0's
layout that DRC ran 862 rules, main and extra, with no marker in 854 s on
eight threads (``signoff run signoff/txdfe_2_0.toml --only drc`` on 2.0's
layout as ``make signoff`` rebuilt it, beside another run;
``runs/014-release-3.0.rst``).

Design review
-------------

Before the layout was fixed, the plan and the first build were read with the
requirements by a reviewer who had no part in them, working five cases:
the gates in the test modes, gated registers after resets and at symbol
boundaries, hold between gated and ungated flops, the power against the
breakdown and the revision fields with the spares. One major fault (the
memory test through the chains failed, since the read capture gate stayed
closed in capture) and four minor ones were shown, and each is fixed
(design review, Release 2.0).

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/rel2/flow/6_final.gds`` and ``build/rel2/flow/6_final.v``;
  the release run built these (SHA-256, also in ``views/released.tsv``)::

     cf7d7cf4db956334cd59655da17e710c5db41eaec39dfae8921756cb695a4bcc  6_final.gds
     0b8bc4d31c587afe226684cc04eef8852481c193d5672492d89d8beb2f7df64b  6_final.v

* The hand-off views, committed under ``views/2.0/`` and held equal to the
  built ones by the configuration's ``rebuilt`` check (SHA-256)::

     d57859f0e41eac97067c3013d44482a88ffe762010f2486a13d1e0d7681410b4  txdfe.lef
     90c720cfea8a22695e83c631845cda7ff59b05aac1dd45cb27cca552567cc7c1  txdfe_slow_1p08V_125C.lib
     36e384909bc328ba66b1687dec3ce442296c7fef64e6d1276712477f6ed3d68f  txdfe_typ_1p20V_25C.lib
     aa626dcad42c0498095b0e9a6589390a0ce40319e457e654bb4de6b0dcc3c6ec  txdfe_fast_1p32V_m40C.lib
     9b86ad04c4291ed2766b3236282749731655d461301be037a00b12abc9d73574  txdfe.sdc
     67da76b658c9af5c1e96af766763bcda3741c81638da979473f34de82486a030  txdfe_scan.txt
     2ecd7fa200e5dc0a6a34e904352684c97c60cd620d94aca39ca8d61d9ca9de99  txdfe_cells.txt

  The abstract has 1.3's outline, pins and obstructions and differs in the
  antenna figures of some pins. The constraints give 1.3's budgets against
  other reference registers.

* The integration notes (integration notes), with 2.0's power of one
  copy and four, its drop, ``CONFIG`` in each release, its chains and memory
  test, and how a metal revision of 2.0 is made.

Closed
------

* Power: 24.00 mW on the workload at the typical corner, against the goal of
  27.6 mW, in sign-off's ``goals`` check.
* Every target of the specification but the two open aims below, with zero
  non-approved instances at every stage (``views/2.0/txdfe_cells.txt``),
  as ``runs/012-release-2.0.rst`` records.
* The released testbench, unchanged, misses on 2.0's RTL and on its
  synthesized and final netlists only at its ``CONFIG`` reads (``make
  rel2-released-bench``); the testbench copy that expects 0x0000100D and
  checks both fields passes on all three.
* The revision cells: ``CONFIG`` reads 0x0000100D on the netlist, a copy with
  one bit on the other tie of its cell reads the other value, and the eight
  nets lie on Metal1, Via1 and Metal2 alone.
* A planted gate with its test enable left low, which the scan shift
  through the placed chains catches in sign-off's ``faults``.
* Own checks on 2.0's netlist: scan shift through every chain, no SRAM
  access in shift, the March C- memory test and its self-test, stuck-at by
  class with the spares apart, the spare report, the four-state run, the
  clock skew and capture crossing reports, the path report, the scan
  description's self-test and the gate-level read with its self-test.
* Released builds: ``make signoff`` holds the GDS, netlist and views of 1.0
  to 2.0 to ``views/released.tsv`` and ``views/``.
* The review findings P1 to P6 of the design review, and those of
  the earlier releases.

Open
----

* Utilization: 2.0's logic fills 51.3% of the area left by macros, halos and
  the notch, against the 54% that sized the outline at RTL freeze
  (``signoff/pending``). 2.0 keeps 1.3's outline as a drop-in, and its gates
  replaced about 2,100 hold multiplexers, so the same outline holds less
  logic; no cell is added to reach the figure.
* Channel 1's mouth stays above the aim of about 90% of global-route
  capacity: Metal3 101% and Metal5 94% in 2.0's route stage (1.0: 103% and
  98%; ``signoff/pending``, finding H2). The load is the two SRAMs' own
  streams; five layouts of 1.0 did not bring it under 90%
  (``runs/006-hand-off.rst``). It is the project's own aim, not a sign-off
  bar.
* The memory test covers what March C- with solid backgrounds covers:
  coupling between bits of one word, data retention and at-speed faults of
  the SRAMs are not tested, and the default run is two-state
  (integration notes, Memory test). A memory BIST would be a product
  change.
* Figures that are estimates: everything at the fast corner (the kit's SRAM
  fast view is at -55 C against -40 C for the cells), every figure on the
  slow and fast parasitics (the kit's single RC model scaled by +12% and
  -12%), the static drop (assumed TopMetal2 feed points), and the fill
  margin (uniform capacitance scaling) (integration notes,
  Estimates).
* The stuck-at figure is the project's own fault simulator's; reset,
  SRAM-bound and transition faults are not measured (integration notes,
  Stuck-at coverage).
* 2.0 carries the three faults that release 3.3 mends (specification,
  Release 3.3). Release 2.1 carries the mends, and the chip takes it in
  place of 2.0 (Release 2.1). After an ``hresetn``
  of any length the first count copies can be ones that the dsp side took
  before the reset, and ``STATUS.FRAMING`` or ``UNDERRUN`` can be set by
  them. A ``dsp_rst_n`` that falls at the edge where a commit completes can
  leave ``PENDING`` clear with the request still high, or ``DONE`` set while
  ``PENDING`` reads 1. The RTL's assertions fire in scan shift, which no
  netlist carries. On a 2.0 die, firmware can wait 1 us after an
  ``hresetn`` before it reads the counts and clears ``STATUS``, by which time
  a copy taken after the release has replaced the old one, and can keep
  ``dsp_rst_n`` from asserting while ``PENDING`` reads 1.

Notes
-----

* Hold at the fast corner is thinner than in 1.3: +0.036 ns on the IFFT bus
  registers now behind a gate (1.3: +0.057 ns), and the capture crossing
  from ``dsp_clk`` to ``hclk`` holds by +0.034 ns (1.3: +0.071 ns), which the
  integration notes' tester rule on the two clocks' arrival covers.
* Setup slack is +1.108 ns against 1.3's +1.453 ns: the gated registers'
  later clock moved the tree's arrivals, and the worst path is the notch
  recursion.
* The expected saving of the plan (9.5 mW) overstates the measured 8.5 mW,
  since it counted each group's whole clock pin power as gone in its idle
  cycles.
* The power estimate of a layout stage runs in OpenROAD, because the layout
  tool's power report gave the flops half of sign-off's clock pin power
  (``tools/README.rst``); its workload simulation takes 25 to 30 minutes,
  so ``make signoff`` does not run it.
* Three mutants survive on 2.0's RTL that no port shows (verification notes).
* ``make stuck-at`` imports ``python-sat`` at a development version
  (1.9.dev24), the newest that the package index offers; it lists no
  release version.

Release 1.3
===========

Release 1.3 is release 1.2 with ECO 3, built from commit 70eefd7. Firmware
and the tester need to tell a die's metal revision by a register read, and
1.2 had no such field. ECO 3 gives ``CONFIG`` a 4-bit ``METAL_REV`` in bits
11:8, which reads 1, so ``CONFIG`` reads 0x0000010D (0x0000000D in 1.0 to
1.2). It is the block's first functional change on the metal masks alone:
four spare MUX2 cells, one a bit, pass a tie of their own island while
``CONFIG`` is read, and the next revision changes their tie connections
only (specification, ECO 3; integration notes, Metal revisions).

Changes
-------

The RTL models the field as a constant in a patch (``eco/eco3_metal_rev.patch``)
that applies after ECO 1's to a copy of the released sources, whose
synthesis is the reference of the equivalence check. The testbench and the
model take patches of their own, which change the expected ``CONFIG`` and
add a ``METAL_REV`` check on the same reads. The released testbench on the
patched RTL misses at its three ``CONFIG`` reads and nowhere else (``make
eco3-released-bench``). The released sources, testbench and ECO 1's patch
are unchanged.

``flow/metal_eco.tcl`` applies the change list ``eco/eco3_metal_rev.changes``
to the routed 1.2 database. It adds, removes, moves and resizes no cell. Its
``hold`` line keeps every mask above Metal3: the 14 touched nets are routed
in a session that holds every other net as fixed shapes, on Metal2 and
Metal3, and spliced back. The masks that change are Metal1, Via1, Metal2,
Via2 and Metal3. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer are 1.2's, which the frozen check of
``signoff/txdfe_eco3.toml`` holds. The spares used and their distances from
the buffer that each bit passes through are islands 10, 7, 6 and 5, at
109.1, 101.4, 213.7 and 457.6 um. Before the release, the text, the change
list and the mask plan were read apart from their writing and six cases
were worked by query on the 1.2 database. The two faults shown are fixed
(design review, ECO 3).

Release runs
------------

The release runs (``runs/010-eco3.rst``): ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 70eefd7 rebuilt 1.0 to 1.2
to their listed bytes and views, built ECO 3, ran its own checks and gave
SIGNOFF PASS for ``signoff/txdfe_eco3.toml`` (31 passed), in 61 minutes on
eight threads. ``signoff run signoff/txdfe_eco3.toml --release`` on that
build, from a checkout of 677a8d7 (70eefd7 with the recorded rows and the
released checksums), gave SIGNOFF PASS with 33 checks passed, in 30
minutes. The frozen figures are 0 cells added, removed, moved or resized
and 14 nets rerouted, with Via3 to TopMetal2 and the base layers
unchanged. Setup slack is +1.453 ns and hold slack +0.057 ns, as in 1.2.
An earlier clean run of d809166 built the same bytes but failed
``rebuilt``, because 1.3's views were not yet committed.
A second clean ``make signoff`` (no ``--record``), of 677a8d7, which holds
the recorded rows and 1.3's checksums, rebuilt all four releases to their
listed bytes and views and gave SIGNOFF PASS for ``signoff/txdfe_eco3.toml``
(32 passed, with the record check comparing), in 75 minutes on eight
threads beside the release run.

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/eco3/flow/6_final.gds`` and ``build/eco3/flow/6_final.v``;
  the release run built these (SHA-256, also in ``views/released.tsv``)::

     5e94435166e7fbad77c003df1d9a234032d10b46e20b8fc1212f729464af0b11  6_final.gds
     0870aea705ece551a15f46c110afe56ea3974a515ab43dade04dce36babb10bc  6_final.v

* The hand-off views, committed under ``views/1.3/`` and held equal to the
  built ones by the ECO configuration's ``rebuilt`` check (SHA-256)::

     a1ff08753801424adc3d523d46d8314f58f446ec94bdcd022795e0a50ee40a51  txdfe.lef
     48dd70f805d35102a63785f80f476876ca96f97f1ee222fbdc83963b9540b73f  txdfe_slow_1p08V_125C.lib
     c95c3bb83079ef9f050a1191fc60dbb821c83ac12b80b9547da3b09f26d1e309  txdfe_typ_1p20V_25C.lib
     8fe0e5201a1feb3a87b85cdf673471f7654ed9ba0ac2ceba6197aaddaaf13c87  txdfe_fast_1p32V_m40C.lib
     123715d842d172e4ee39567491f50c47d234b35bedc5f78c931dbfb0637864ac  txdfe.sdc

  The abstract and the constraints are 1.2's bytes; the timing models are
  written anew from 1.3's layout.

* The integration notes (integration notes), with ``METAL_REV`` for
  each release and how the next metal revision is made and which masks it
  changes.

Closed
------

* Every target of the specification, with zero non-approved instances at
  every stage (``views/1.3/txdfe_cells.txt``), for 1.3, 1.2, 1.1 and 1.0, as
  ``runs/010-eco3.rst`` to ``runs/007-release.rst`` record.
* ECO 3: ``CONFIG`` reads 0x0000010D on the gate-level netlist; four spare
  multiplexers used, no cell added, removed, moved or resized, 14 nets
  rerouted on Metal1 to Metal3, and the eight upper masks and every base
  layer held (frozen); the equivalence with the patched RTL; a planted
  wrong tie, which the gate-level read catches in sign-off's ``faults``; the
  released testbench missing at its three ``CONFIG`` reads alone; every
  used island keeping a tie of each polarity on Metal1 to Metal3 for the
  next revision; the checks of 1.2 repeated on 1.3's netlist.
* One netlist writer: the finish stage no longer writes ``6_final.v``; the
  netlist rule alone does, and the released checksums of 1.0 to 1.2 held.
* ECO 2: 40 islands of 18 cells, 11,540 um2 (1.82% of 1.1's cell area),
  every logic cell within 183.8 um of an island's centre; the spare report
  (``make spare-report``), which fails on a missing island, an untied input
  and a loaded output; the frozen figures within the plan's bounds; a
  planted fault that leaves one spare input off its tie net, which the spare
  report catches in sign-off's ``faults``; the floorplan check on the routed
  layout with the spares counted apart; stuck-at with the spares as a class
  of their own; no SRAM access in shift and the memory test, both on ECO 2's
  netlist.
* The metal-only stage (``flow/metal_eco.tcl``) and its trial, which signs
  off under a frozen check that keeps the base layers (``runs/009-eco2.rst``).
* Released builds: ``make signoff`` holds the GDS, netlist and views of
  1.0 to 1.3 to ``views/released.tsv`` and ``views/``; its self-test fails
  on one changed checksum.
* ECO 1: no SRAM access in shift, the March C- set through the chains, and
  ECO 1's frozen figures (release 1.1 below).
* The review findings M1 to M3, S1 to S4 and E1 to E3 of
  the design review and the hand-off findings H1 and H3 to H6.
* The hand-off of 1.0, which 1.3 keeps: the abstract and the constraints
  are 1.0's bytes.

Open
----

* Channel 1's mouth stays above the aim of about 90% of global-route
  capacity on Metal3 and Metal5 (103% and 98% in 1.0's route stage;
  ``signoff/pending``, finding H2). ECO 1 reroutes 24 nets near the SRAM
  pins and ECO 2 none in the mouth, whose nearest island stands 72 um west
  of it. ECO 3's new wire lies east of x = 899 um, over 100 um east of the
  channel's end at 789.5 um. The load is the two SRAMs' own streams. Five layouts that moved the
  IFFT pins, the channel heights, the cell density and the scan order did
  not bring it under 90%, and two of them cost IFFT slack
  (``runs/006-hand-off.rst``). It is the project's own aim, not a sign-off
  bar.
* The memory test covers what March C- with solid backgrounds covers:
  coupling between bits of one word, data retention and at-speed faults of
  the SRAMs are not tested, and the default run is two-state
  (integration notes, Memory test). A memory BIST would be a product
  change.
* Figures that are estimates: everything at the fast corner (the kit's SRAM
  fast view is at -55 C against -40 C for the cells), every figure on the
  slow and fast parasitics (the kit's single RC model scaled by +12% and
  -12%), the static drop (assumed TopMetal2 feed points), and the fill
  margin (uniform capacitance scaling) (integration notes,
  Estimates).
* The stuck-at figure is the project's own fault simulator's; reset,
  SRAM-bound and transition faults are not measured (integration notes,
  Stuck-at coverage).

Notes
-----

* After ECO 3 the nearest free spare MUX2 is 251.0 um from one logic cell,
  since four of the 40 are used. Bit 11's multiplexer stands 457.6 um from
  its buffer, because nearer islands have tie nets on Metal4 or an output
  pin under held Metal2, and its wire makes ``ahb_hrdata[11]`` the worst
  AHB output path (+2.499 ns setup, against +3.787 ns for 1.2's worst).
* Three stuck-at faults of the used multiplexers (``S`` stuck at 0 on bits 9
  to 11) are proved redundant, since those bits pass 0 either way.

* The nearest spare flop is 200.9 um from one logic cell (``input4843``,
  an input buffer on the west edge). The specification's 200 um is met by
  the island centres (183.8 um at most); each kind's own reach is reported
  by ``make spare-report`` and not bounded.
* A spare flop is clocked through its island's spare buffer as a tap on
  the nearest leaf (finding S1). The trial did that once, on one flop; a
  real fix's setup and hold at the tap are judged by its own sign-off.
* The router moved 182 start nets by a few micrometres beside the tie nets,
  7 ``dsp_clk`` leaf nets and 8 nets behind clock gates among them (finding
  S2). The clock tree's cells, places and sinks are 1.1's, and the worst
  paths moved by at most 13 ps (``runs/009-eco2.rst``).
* ``make signoff-1.3`` runs 1.3's whole sign-off; ``make signoff`` holds
  1.3's build to its released bytes and views.
* The select net of ``METAL_REV`` is driven by a NOR2 of size 1 over
  816 um of new wire to four multiplexers; sign-off's electrical check
  passes it at every corner.
* Four mutants survive and no port shows them, and some cases are not
  driven by any run (verification notes).
* Logic cells at synthesis were 32,596 in the first synthesis at 13 taps
  (``runs/001-trial-synthesis.rst``) and 32,590 in the runs that followed on
  the same RTL; that difference was not traced. The commit fix of the
  hand-off (one gate and a two-flop synchronizer) gave 31,417, because
  synthesis found another mapping (``runs/006-hand-off.rst``). The ECO's
  patch moves synthesis again (31,368), which matters only for the ECO's
  equivalence reference, since the layout is 1.0's with twelve cells added
  (and, in 1.2, the spares).
* The ECO stage (``make eco``) is not part of the signed-off flow, since
  sign-off found nothing to repair. Tried on the final layout it added one
  cell and no router violation.
* ``make stuck-at`` imports ``python-sat`` at a development version
  (1.9.dev24), the newest that the package index offers; it lists no
  release version.

Release 1.2
===========

Release 1.2 is release 1.1 with ECO 2, built from commit c6939c7. Once a
chip's base layers are made, release 1.1 would need a full new mask set for
any functional fix, in all four instances. ECO 2 adds 40 islands of spare
cells to 1.1's routed database, so that such a fix can be made on the metal
masks alone. Each island holds two NAND2, two NOR2, two inverters, an
AOI21, an OAI21, a MUX2, an XOR2, a buffer, two scan flops with reset, four
tie-low cells and a tie-high cell, all from the approved list, with every
input tied and every output open. The islands stand on a grid derived from
the floorplan, so that every logic cell lies within 200 um of an island's
centre (specification, Spare cells). The function, the ports, the pins, the
outline and the clock tree are 1.1's.

Changes
-------

``flow/eco2.tcl`` places the islands into free sites of the routed 1.1
database, with every 1.1 cell locked, puts back the start's fill except
under the spares and routes the 200 tie nets. No RTL changes, so the
reference of the equivalence check is 1.1's synthesized RTL. The ECO has its
own sign-off configuration (``signoff/txdfe_eco2.toml``) with the same
locked limits, a ``[frozen]`` table on the 1.1 database and goals derived in
the specification. ``flow/metal_eco.tcl`` is the stage for a later
metal-only change. Its trial on the 1.2 database, with two changes that keep
the function, runs in ``make signoff-1.2`` and is judged by
``signoff/txdfe_metal_trial.toml``, whose frozen check keeps the base layers.
Before the release, the plan was read apart from its writing and six cases
were worked on the database. The three faults shown are fixed
(design review, ECO 2).

Release runs
------------

The release run (``runs/009-eco2.rst``): ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of c6939c7 rebuilt 1.0 and
1.1 to their listed bytes, built ECO 2 and gave SIGNOFF PASS for
``signoff/txdfe_eco2.toml``, in 99 minutes on eight threads. The trial's
sign-off passed every check but its record, since its make target did not
pass ``--record``; with the target fixed (afab1d8), ``make
metal-trial-signoff SIGNOFF_ARGS=--record`` on the same build gave SIGNOFF
PASS (0 cells added or moved, 8 nets rerouted, base layers unchanged).
``signoff run signoff/txdfe_eco2.toml --release`` on that build, from a
checkout of e03a444 (c6939c7 with the fix, the recorded rows and the
released checksums), gave SIGNOFF PASS with 33 checks passed, in 27
minutes. Setup slack is +1.453 ns, hold slack +0.057 ns, cell area 0.645
mm2 and power 32.5 mW; the other figures are in ``runs/009-eco2.rst``.
A second clean ``make signoff`` (no ``--record``), of f557275, which holds
the recorded rows, rebuilt all three releases to their listed bytes and
gave SIGNOFF PASS for both configurations, with the record check comparing,
in 105 minutes on eight threads. Its ECO 2 and trial GDS equal the first
run's. Since release 1.3, these two configurations run in ``make
signoff-1.2``, and ``make signoff`` holds 1.2 to its released bytes and
views.

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/eco2/flow/6_final.gds`` and ``build/eco2/flow/6_final.v``;
  the release run built these (SHA-256, also in ``views/released.tsv``)::

     4fee60b00f0ed9ca61588d1d3f0aed8f82124287a58d0c3edf02836022f61d50  6_final.gds
     62246fb87d0eeb64c3cdd36a54909bbb884b200f04b48958ef8468ab6f658827  6_final.v

* The hand-off views, committed under ``views/1.2/`` and held equal to the
  built ones by the ECO configuration's ``rebuilt`` check (SHA-256)::

     a1ff08753801424adc3d523d46d8314f58f446ec94bdcd022795e0a50ee40a51  txdfe.lef
     c95e3be3cd6b2a23f74142ae9a30fec94d2af80d5b5890679d7c20d06be5c4f9  txdfe_slow_1p08V_125C.lib
     f5afa75d11a156c2310d0bb60f247e61b4f2a28916fc849c7d0b80d1f74a7c62  txdfe_typ_1p20V_25C.lib
     df6220e71558a5c0c8a79e245023edc8ae1559ecb2a2e5414c82edb8d85d2fea  txdfe_fast_1p32V_m40C.lib
     123715d842d172e4ee39567491f50c47d234b35bedc5f78c931dbfb0637864ac  txdfe.sdc
     b9ec68167620752fb54dedcae4974ee9c507d7a3ffffbe777e8975073a5ef0a8  txdfe_scan.txt
     a6dee87d8d49527fc55e2337ea56e57a5584a829ea2dd163ba46b9c2072f76cb  txdfe_cells.txt

* The integration notes (integration notes), with where the spares
  are and how a metal-only change is made and checked.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, built from commit da75b17. In
1.0 every shift edge clocked the six SRAMs while the scan chains moved
arbitrary bits through their pin registers, so a scan load wrote and read
the memories, drew SRAM current at 25 MHz in all 24 SRAMs of the chip and
left no way to test the memories through scan. ECO 1 drives each SRAM's
``A_MEN`` from ``men_q`` and not ``scan_en``: a shift makes no access, and a
capture pulse makes exactly the access that the pin registers hold. The
function with ``scan_en`` low is that of 1.0.

Changes
-------

The released RTL, testbench and scripts are unchanged, so ``make`` still
rebuilds 1.0 bit for bit. ``eco/`` holds the RTL patch, which make applies to
a copy of the released sources and synthesizes as the reference of the
ECO's equivalence check. ``flow/eco1.tcl`` makes the change on the routed 1.0
database: one ``sg13g2_nor2b_1`` beside each SRAM's ``A_MEN`` pin and one
``sg13g2_buf_1`` on the nearest ``scan_en`` leaf (every leaf there already
drives eight loads), found by query, with the changed nets routed again. No
1.0 cell moved, and the clock tree, pins and outline are 1.0's. The ECO has
its own sign-off configuration (``signoff/txdfe_eco1.toml``) with the same
locked limits, a ``[frozen]`` table on the 1.0 database and goals on its
figures. Before the patch, the change and the memory-test protocol were
written into the specification and reviewed apart from their writing, and
the three faults shown are fixed (design review, ECO 1).

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/eco1/flow/6_final.gds`` and ``build/eco1/flow/6_final.v``;
  the release run built these (SHA-256)::

     61c36e9dc9801bd3ae5579165ce341f68e1344575af31000e757acb4c408b378  6_final.gds
     904a2cd763b3359e2fef576e1b6b058aa73aa3fd2190879a972746011cbef348  6_final.v

* The hand-off views, committed under ``views/1.1/`` and held equal to the
  built ones by the ECO configuration's ``rebuilt`` check (SHA-256)::

     a1ff08753801424adc3d523d46d8314f58f446ec94bdcd022795e0a50ee40a51  txdfe.lef
     49837c776b8d3149737cac0cec890de34c26435576a6714e4ae17484db52b66e  txdfe_slow_1p08V_125C.lib
     ae5cfbde408e1b58133dfed2779b3218942e6713253c15cb133128d5bc2ba781  txdfe_typ_1p20V_25C.lib
     8fe60370da2701e91784c558e06074cdb5a2989b610d3a09df3cc5484c994988  txdfe_fast_1p32V_m40C.lib
     123715d842d172e4ee39567491f50c47d234b35bedc5f78c931dbfb0637864ac  txdfe.sdc
     20f3d0860f301744bcba875326a2b765a1483c06036d01ced8624512b0d7f6b0  txdfe_scan.txt
     34e1e61fc24449113a501d69cf7a04a9ff7123fa20d139d31f46d7714b8c6f8e  txdfe_cells.txt

* The integration notes (integration notes), with the memory test's
  protocol, pattern count, shift cycles and tester time.

Release 1.0
===========

Release 1.0 is the block as built from commit e2a2ad4. It was made from a
clean checkout with an empty ``build/``: ``make signoff`` gave SIGNOFF PASS
with every own check passing, and ``signoff run signoff/txdfe.toml
--release`` on that build gave SIGNOFF PASS (``runs/007-release.rst``).
``make signoff`` on that commit rebuilds it; a second clean build gave the
same GDS and netlist bytes.

Contents
--------

* The GDS and the netlist, built and not committed. ``make signoff`` writes
  them to ``build/flow/6_final.gds`` and ``build/flow/6_final.v``; the
  release run built these (SHA-256)::

     2a2cbd6901f824093bb82ea5e5061f5477b3094dde537ca7d035c70c5457bc7f  6_final.gds
     9a48f9a30bd5049608e0777ddfe3f3919eda91e59e69ead47a1801b7463da6cf  6_final.v

* The hand-off views, committed under ``views/1.0/`` and held equal to the
  built ones by ``signoff/txdfe.toml``'s ``rebuilt`` check (SHA-256)::

     a1ff08753801424adc3d523d46d8314f58f446ec94bdcd022795e0a50ee40a51  txdfe.lef
     562b641c288ff9c88d1143e3971feeaebcfeb2a18f97d96d63822f0c6fa30bc3  txdfe_slow_1p08V_125C.lib
     5a64ed74f203c7bb84f00df289c6ef39aa25fad878671b6433918bdcfe84a62f  txdfe_typ_1p20V_25C.lib
     ba4f238b720d54b8c801bd993fbdb0a1540d739920e06127f75420ddbbc7c763  txdfe_fast_1p32V_m40C.lib
     123715d842d172e4ee39567491f50c47d234b35bedc5f78c931dbfb0637864ac  txdfe.sdc
     aa5a021631d6d45be80b916e5c923fef85c32504e3158da42f69777661d69fcd  txdfe_scan.txt
     28edeb7e95046e6286d427c4c53701725655abff31d3725affb7af88b9792133  txdfe_cells.txt

* The integration notes (integration notes at that commit): placement
  with the abstract's L outline and its trial, supply feed and the widest TopMetal2
  pitch, fill and its margin, clock latency and port skew per corner, the
  test protocol, chains, stuck-at coverage and memory access, and the
  estimates.

Open
----

Release 1.0 left the memory test path open, which ECO 1 closes, and the
channel 1 mouth, which stays open (``runs/007-release.rst``).

Rebuilding the releases
=======================

CI (``make ci``) runs the main flow's checks and then the release steps
below. It applies the ECO 1 patch to a copy of the sources and synthesizes
it, builds release 1.0 to its routed database, ECO 1 on it, ECO 2 on ECO 1's
and ECO 3 on ECO 2's, proves the three ECOs' final netlists equal to their
patched RTL, reads ``ID`` and ``CONFIG`` on ECO 3's netlist with the read's
self-test, runs the released testbench on ECO 3's RTL (it must miss at the
``CONFIG`` reads alone), checks the spare islands (``make spare-report`` and
its self-test), and runs ``make shift-access`` (no SRAM access in shift on
ECO 2, and a failure on 1.0's netlist). For release 2.0 it runs the
testbench copy on 2.0's RTL through ``signoff``, synthesizes 2.0, runs its
flow through placement and proves the placed netlist equal to 2.0's RTL.
For release 3.0 it runs the testbench copy on 3.0's RTL through
``signoff``, builds 3.0's base flow through placement on its own outline,
holds it to the floorplan (``make rel3-check-floorplan-place`` and the
floorplan check's self-test), proves the placed netlist equal to 3.0's RTL
and runs ``signoff run --early`` on the placed DEF. Release 3.1 gets the
same steps on its own RTL and base build (``make rel31-bench``,
``rel31-place``, ``rel31-check-floorplan-place`` and its self-test,
``rel31-place-equiv`` and ``rel31-early``). 3.1's routing, its own checks
(the read check among them) and its sign-off, the memory test, the stuck-at
run and the released testbench run only in ``make signoff``, and the whole
runs of 2.0 and 3.0 only in ``make signoff-2.0`` and ``make signoff-3.0``.
CI also runs the write-back count of the reference model and its
self-test. On a clean clone of f92740c with an empty ``HOME``, with the 3.1
steps, ``.ci/run`` took 14 minutes 41 seconds, beside a development
sign-off run of 3.1. On a8dc7fb, whose changes since 8145207 are documents
and records, it took 12 minutes 28 seconds alone.

``make signoff`` holds the GDS and netlist of each listed release, 1.0 to
3.1, to the SHA-256 in ``views/released.tsv`` and its committed views to the
rebuilt ones (``make released-builds``, whose self-test changes one listed
checksum). It then judges release 3.1 (``make rel31-signoff``, which runs
3.0's rules on 3.1's build): the equivalence of its final netlist, the
picture, the floorplan check on the routed layout with the spares counted
apart and its self-test, the spare report, the gate-level read and its
self-test, the released testbench on 3.1's RTL and netlists, the read check
on the RTL and both netlists, the scan shift, the access count in shift,
the memory test and its self-test, the four-state, skew, crossing and
scan-description checks, the mouth report, the stuck-at run, the SRAM
access power against the model's count and its self-test, the whole
sign-off of ``signoff/txdfe_3_1.toml``, the power breakdown, the worst paths
and the fill margin. From a clean checkout of 8145207 it took 45 minutes on
eight threads, alone. The whole runs of the older releases are ``make
signoff-1.0``, ``make signoff-1.1``, ``make signoff-1.2`` (with the
metal-only trial), ``make signoff-1.3``, ``make signoff-2.0`` and ``make
signoff-3.0``, which ``make signoff`` does not run, since their builds are
held to the released bytes. Each takes 30 to 60 minutes.

``make update-views``, ``make eco1-update-views`` to ``make
eco3-update-views``, ``make rel2-update-views``, ``make rel3-update-views``
and ``make rel31-update-views`` copy each release's new set of views in.
``make power-estimate`` gives the power of 1.0's layout stages before
routing, and ``make rel2-power-estimate`` that of 2.0's.
