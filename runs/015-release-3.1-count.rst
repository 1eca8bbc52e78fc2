=====================================================================
015 Release 3.1: write-back count, review and first placement
=====================================================================

Release 3.0's three 2048x64 macros draw 9.18 mW a copy on the kit's energy
for each access, against 6.70 mW for 2.0's six 1024x64 (specification,
Release 3.0, Power). Release 3.1 skips the engine's write-back of a word
whose four corrections are all zero, since ``sat16(x - 0)`` is ``x`` and such
a word leaves the buffer unchanged. The goal is at most 6.70 mW. This record
holds the count made before the RTL, the review of the plan and the patch,
and the first placement of 3.1 with its worst paths.

Write-back count
================

``make writeback-count`` runs ``scripts/writeback_count.py``, which builds
every case with the vector generator's own builders at its seed (20261) and
checks each case's symbols and register sets against the committed vectors.
Each (symbol, clip set) pair that an outcome of a burst names is one job,
and each job runs the model's three clip passes (``clip_residue``,
``clip_correction`` and ``clip_pass``, the last checked against
``clip_job``). For every pass the script counts the words (samples ``4w`` to
``4w+3``) with a nonzero correction, the words whose written value differs
from the value read, and the words with a nonzero residue anywhere in their
window (residues ``4w - h`` to ``4w + 3 + h`` around the circle). The three
counts must nest, and a brute-force loop over one workload pass and six
passes of the bursts case, with the wrap by explicit modulo, gave the same
counts.

Counts a symbol
---------------

Words summed over a job's three passes, mean and (max) over the jobs of each
case. The last column is 3.1's access power if every symbol wrote like the
case's mean.

============  ====  =============  =============  =============  ========
Case          Jobs  Corrected      Differing      Window         3.1 (mW)
============  ====  =============  =============  =============  ========
workload      5     1363.2 (1419)  1363.2 (1419)  1430.2 (1500)  6.21
resets        5     1498.2 (3025)  1498.2 (3025)  1560.8 (3127)  6.30
commit        9     1779.6 (3681)  1779.6 (3681)  1857.4 (3799)  6.47
commit_reset  5     981.8 (1776)   981.8 (1776)   1053.8 (1938)  5.97
stalls        4     2068.8 (2155)  2068.8 (2155)  2148.8 (2246)  6.65
overflow      2     2048.0 (4096)  2048.0 (4096)  2048.0 (4096)  6.64
tones         2     0.0 (0)        0.0 (0)        0.0 (0)        5.36
underrun      7     1333.6 (1411)  1333.6 (1411)  1413.3 (1500)  6.19
framing       3     964.0 (1009)   964.0 (1009)   1054.3 (1084)  5.96
bursts        5     5809.4 (6129)  5791.4 (6097)  5846.8 (6144)  8.98
underruns     2     1726.5 (1765)  1726.5 (1765)  1793.5 (1830)  6.44
============  ====  =============  =============  =============  ========

On the workload (threshold 12,000, 13 taps) the passes write 463.8, 455.4
and 444.0 words on average, 22% of the 6,144 write-backs. A differing word
is rarer than a corrected one only where the write-back saturates (the
bursts case, threshold 2,000 and coefficient 0 at -2,048). The residue
window holds 5% more words than the corrections on the workload, so a skip
decided on the residues alone would cost about 0.04 mW more.

Accesses and power
------------------

Accesses a symbol by role on the workload, and their power on the typical
Liberty's ``A_CLK`` energies (write 155.3678 pJ and read 122.3940 pJ for
the 2048x64, 110.9189 and 91.8272 pJ for the 1024x64), at 4,000 symbols a
second (35.328 MS/s over 8,832 drained samples):

==============  =====  ======  ==================================================
Role            3.0    3.1     Source
==============  =====  ======  ==================================================
fill writes     2,048  2,048   8,192 samples, four to a word
engine reads    6,150  6,150   three passes of ``WORDS = PRIME / 4 + 2048``
                               (``PRIME`` = 8 at 13 taps) in the engine RTL
engine writes   6,144  1,363   3.0 writes every word, 3.1 the corrected ones
drain reads     2,208  2,208   640 prefix and 8,192 body samples, from word 1,888
Power (mW)      9.183  6.212   2.0's six 1024x64 on the same accesses: 6.705
==============  =====  ======  ==================================================

The 3.0 figures reproduce the specification's 33.4 M reads and 32.8 M
writes a second and its 9.18 and 6.70 mW. Reads and fill writes alone draw
5.365 mW in 3.1, so the goal leaves room for 2,156 engine writes a symbol.
The workload's worst symbol writes 1,419 (6.247 mW). Skipping the writes
alone meets the goal on the workload, with 0.49 mW to spare.

The margin rests on the clip threshold. Every workload job clipped at an
overridden threshold (``--threshold``):

=========  =============  ==========  ====
Threshold  Engine writes  3.1 (mW)    Goal
=========  =============  ==========  ====
12,000     1,363.2        6.212       met
11,000     2,075.2        6.654       met
10,500     2,536.4        6.941       missed
10,000     3,035.4        7.251       missed
9,000      4,016.4        7.861       missed
=========  =============  ==========  ====

The stalls case (11,000) sits 0.05 mW under the goal, and the commit case's
jobs at 9,328 write about 3,660 words a symbol, 7.6 mW.

``CFR_TAPS`` is 13 in the design, the register map and the vectors. The
model's clip pass takes any number of taps, so the workload's threshold and
cutoff (0.21) were also run with the filter that the generator's design rule
gives at 15 to 25 taps. Engine reads rise to 6,153 from 19 taps on
(``PRIME`` = 12), and engine writes grow with the window:

====  ===========  ========
Taps  Writes       3.1 (mW)
====  ===========  ========
13    1363.2       6.212
15    1461.0       6.273
17    1638.4       6.383
19    1776.0       6.470
21    1868.8       6.528
23    2013.2       6.617
25    2064.0       6.649
====  ===========  ========

What the count ran and left out
-------------------------------

- ``make writeback-count`` (about 2 s) wrote ``build/checks/writeback_count.txt``.
- ``make writeback-count-selftest`` clips at 40,000, where nothing is
  clipped, and the script exits 1 with
  ``writeback count: no word changes: nothing measured``. A clip pass
  made to flip a bit of every sample ended in ``counts do not nest``, and a
  run at seed 1 ended in ``symbols differ from the committed workload.in.hex``.
- ``make model-check`` passes after ``clip_pass`` was split, and the
  generator rewrote every vector to the same bytes.
- All power figures are estimates from the model's counts and the typical
  Liberty's access energies. They leave out the macros' pin and leakage
  power and are not sign-off's figure, which weighs the same energies
  differently (design review Q1). The count was made before any 3.1 RTL
  existed.
- A job counts whole even where a reset cuts its burst (resets case).
- Only the 13-tap filter is in the vectors. The 15 to 25-tap rows use
  filters designed for this run alone.

Review
======

The plan and the first patch were reviewed before any 3.1 layout; the
findings and their fixes are the Release 3.1 table of
``doc/design_review.rst`` (R1 to R8). Two were medium: no check saw a word
written that could have been skipped, and the power goals were not derived.
The fixes added an assertion on the write decision, the access count against
the model's and the goals' derivation, and removed an assertion that could
not fail. None changed the synthesized netlist (5adc1def... before and after),
so the first placement below stands for the reviewed RTL.

The review's engine-level testbench ran the engine and the buffer against
the model at every tap count from 13 to 25, 63 cases in two simulators, with
equal buffer words and write counts in each pass. It is the review's own and
is not committed, so the flag logic for 0 and 2 extra result stages is
compiled by no project run.

First placement
===============

The ``rel31/`` series synthesizes to 28,376 cells with 4,569 registers
(3.0: 28,747 and 4,563). The six new registers are the zero flags (four at
13 taps) and the two pair-slot flags. Synthesis names the engine's multiply
as its latest path, as in 3.0. The base build on 3.0's floorplan arguments
gave the same outline, macro places and pins (``die 2165.28 x 1443.54 um``,
``free area 1.0511 mm2``).

===================================  ====================  ====================
Stage                                3.0 base              3.1 base
===================================  ====================  ====================
placement, worst setup               +1.169 ns             +0.922 ns
global route, worst setup            not kept              +1.027 ns
route stage, channel 1 mouth         87 / 85 / 56 / 67%    85 / 78 / 53 / 57%
route stage, channel 2 mouth         80 / 85 / 42 / 76%    82 / 93 / 47 / 84%
final (flow's parasitics), setup     +1.60 ns              +1.35 ns
final (flow's parasitics), hold      +0.07 ns              +0.06 ns
===================================  ====================  ====================

The mouth figures are Metal2 to Metal5 of global-route capacity. The worst
placed paths are the engine's coefficient to its centre product, as in 3.0::

   0.92 u_engine.coef_q[0]$_DFF_PP0_ -> u_engine.u_datapath.center_product_q[26]$_DFF_PP0_
   0.97 u_engine.coef_q[0]$_DFF_PP0_ -> u_engine.u_datapath.center_product_q[27]$_DFF_PP0_
   1.15 u_interp.u_hb1.line[225]$_DFF_PP0_ -> u_interp.u_hb1.u_phase.sum_q[20]$_DFF_PP0_

Two faults showed in the first build, both in the revision ties:

- The route stage stopped where the detailed placer found two cells
  overlapping (``tools/README.rst``, log excerpts): the readers of revision bits 2
  and 3 stand closer than a tie's width, so bit 3's low tie overlapped bit
  2's high tie (``check_placement -verbose`` on the stage's database). A first
  fix moved such a tie one row further out; the base build then routed with
  no violation, but the release stage's route of the revision nets on Metal1
  and Metal2 alone left two shorts and one spacing fault on Metal2, where the
  longer wires crossed a row of other cells. The fix kept is to move the tie
  along its own row to the nearest free sites (``flow/route.tcl``), and both
  stages then routed with no violation. Layouts without such a pair place
  their ties as before, so 2.0's and 3.0's bytes are unchanged.
- Channel 2's mouth reaches 93% on Metal3 in the route stage's global route
  (3.0: 85%). ``scripts/mouth_nets.py`` counts 127 Metal3 nets of the engine
  at that mouth against 58 in 3.0, with fewer nets in all (447 against 530):
  the new netlist's placement draws more of the engine into the channel's
  west end. The route closes with no violation, and the figure stays in the
  mouths row of ``signoff/pending``.

The zero detect sits where the plan put it. On sign-off's slow extraction
of the first release build, in ``func``:

==========================================================  =========
Path                                                        Setup
==========================================================  =========
worst of the design (engine multiply, ``product_q``)        +1.44 ns
``correction_q`` to ``result_q`` (subtract and saturate)    +1.81 ns
``correction_q`` to ``zero_q`` (zero detect)                +7.03 ns
to ``engine_write`` (skip decision)                         +5.84 ns
==========================================================  =========

A first sign-off of that build on the timing, power and frozen groups gave
power 23.248 mW (goal 24.0), setup +1.436 ns, hold +0.048 ns, and the frozen
check passed on 3.0's ports, pins, pin order and outline.
