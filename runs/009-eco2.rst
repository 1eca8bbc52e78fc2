=====================================================
009 ECO 2: spare-cell islands, release 1.2
=====================================================

ECO 2 adds 40 islands of spare cells to the routed ECO 1 database, so that a
later fix can be made on the metal masks alone (specification, Spare cells).
This record covers the runs that built it, the checks of the islands, the
metal-only trial and the release run. Unless a section says otherwise, the
figures come from one clean checkout of commit c6939c7 with an empty
``build/`` (``make signoff SIGNOFF_ARGS=--record``, then ``signoff run
signoff/txdfe_eco2.toml --release --out build/signoff/release``), signoff
1.6d, on 2026-12-21.

The stage
=========

The first build of ``flow/eco2.tcl`` created the islands at the grid points
and left their places to the detailed placer, with every start cell locked.
The legalizer moved one spare flop 149.5 um from its grid point, beyond
the reach that the grid is derived for. The stage now places the
cells itself: it lists the free spans of every row (18,476 spans in 400
rows), puts each island's cells into the spans nearest its grid point,
widest cell first and over neighbouring rows where one row has no room, and
then runs the legalizer only as a check. In the release run::

   free spans: 18476 in 400 rows
   spares: 720 cells in 40 islands, 200 tie nets
   spares: largest distance from the grid point 75.77 um, 0 moved by the legalizer
   fillers under spares: 1219

The 1,219 fillers of the start that spares cover are removed; every other
filler of the start is put back by name, and 497 new fillers close the holes
beside the spares. The 200 tie nets are routed by incremental global route
and the detailed router: its first pass left 247 violations and the second
0. ``check_antennas`` on the routed wires finds 0 net and 0 pin violations.
The stage takes about 15 s, and the ECO's finish, GDS and views about 30 s
more.

Islands, area and utilization
=============================

``scripts/spare_plan.py`` puts the grid over five regions of the
standard-cell area, with tiles whose width and height sum to at most 380 um,
so that no point of a tile is more than 190 um from its centre:

.. list-table::
   :header-rows: 1

   * - Region
     - Grid
     - Islands
   * - Central region, south of the notch's edge
     - 3 x 6
     - 18
   * - Central region, north
     - 3 x 4
     - 12
   * - Channel 0
     - 3 x 1
     - 3
   * - Channel 1
     - 3 x 1
     - 3
   * - Channel 2
     - 4 x 1
     - 4

Each island holds 18 cells: ``nand2_2`` x 2, ``nor2_2`` x 2, ``inv_2`` x 2,
``a21oi_2``, ``o21ai_1``, ``mux2_2``, ``xor2_1``, ``buf_2``, ``sdfrbpq_1``
x 2, ``tielo`` x 4 and ``tiehi``. Four tie-low cells stand in each island
because an island has 30 inputs to hold low and the Liberty's fanout limit
is 8. An island takes 288.49 um2, and the 40 take 11,540 um2, 1.82% of 1.1's
cell area.

Utilization of the area left by macros, halos and notch: 53.71% for the
logic (1.1's cells), 54.69% with the spares. The floorplan check on the
routed layout passes with the spares counted apart and fails without that
(``make eco2-check-floorplan``)::

   floorplan check: 0 failed
   FAIL  utilization 54.69% with 0.0% growth (target 54 +- 0.5)
   FAIL  every scan flop in one chain (80 left out)
   floorplan check: fails with the spares counted as logic, as expected

Reach
=====

``make spare-report`` lists the 40 islands with their planned and placed
centres and checks every spare's ties and open outputs. Largest distance
(Manhattan) from a logic cell's centre to the nearest island's centre:
183.8 um, against the specification's 200 um. By kind, to the nearest spare
of that kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Largest distance (um)
     - Logic cell
   * - island centre
     - 183.8
     - ``_48234_``
   * - ``tielo``
     - 177.2
     - ``hclk_balance6496``
   * - ``nor2``
     - 183.3
     - ``output4960``
   * - ``mux2``
     - 184.4
     - ``_55656_``
   * - ``buf``
     - 185.1
     - ``input4848``
   * - ``nand2``
     - 185.2
     - ``_48244_``
   * - ``inv``
     - 187.4
     - ``u_commit.hold_notch[89]$_DFF_PP0_``
   * - ``aoi21``
     - 189.4
     - ``scan_en_buf_0_95``
   * - ``xor2``
     - 190.6
     - ``_54099_``
   * - ``oai21``
     - 191.4
     - ``_54738_``
   * - ``tiehi``
     - 194.0
     - ``scan_en_buf_0_385``
   * - ``flop``
     - 200.9
     - ``input4843``

The requirement is on the island centre, which every logic cell meets. The
spare flop nearest ``input4843`` (an input buffer on the west edge) is
200.9 um away, since a flop's place in its island follows the free spans.
The report shows this and does not fail on it.

The report's self-test (``make spare-report-selftest``) fails on a missing
island, an untied input and a loaded output::

   spare report: fails on a missing island, an untied input and a loaded output, as expected

Frozen figures
==============

From the ECO configuration's sign-off (``frozen``, ``goals``)::

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 80 changes
   PASS  goals        6 of 6 items passed
           pass cells_added: 720 (at most 720)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 382 (at most 400)

The 382 rerouted nets are the 200 tie nets and 182 start nets that the
router moved beside them by a few micrometres; among them are 7 ``dsp_clk``
leaf nets and 8 nets behind clock gates (specification, ECO 2). No clock
tree cell, place or sink changed.

Timing before and after
=======================

``make path-report`` on release 1.1 (on sign-off's parasitics of the ECO 1
configuration) and on ECO 2; the rows that differ:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Group
     - 1.1 slack (ns)
     - ECO 2 slack (ns)
   * - func, slow, setup
     - dsp_clk, register to register (``u_hb1.line[273]`` to ``u_phase.sum_q[18]``)
     - 1.454
     - 1.453
   * - func, slow, setup
     - notch recursion
     - 1.567
     - 1.566
   * - func, slow, setup
     - AHB out (``data_word[2]`` to ``ahb_hrdata[3]``)
     - 3.792
     - 3.787
   * - func, slow, setup
     - crossing ``hclk`` to ``dsp_clk``
     - 8.289 (``g_notch[3].b2[0]``)
     - 8.289 (``g_notch[3].a[14]``)
   * - shift and capture, slow, setup
     - scan out (``scan_out[6]``)
     - 27.067
     - 27.054
   * - shift and capture, slow, setup
     - resets (``dsp_rst_n``)
     - 22.081
     - 22.074
   * - shift and capture, slow, setup
     - register to register, notch, AHB out
     - 32.019, 32.132, 25.792
     - 32.018, 32.131, 25.787
   * - every mode, fast, hold
     - AFE out (``afe_valid``)
     - 0.107
     - 0.106

Every other group's worst path is the same path with the same slack. The
largest change is 13 ps, on the scan output of chain 6; which rerouted
wire makes it was not traced. The crossing hold in ``capture`` at the fast
corner is 0.181 ns (``hclk`` to ``dsp_clk``) and 0.071 ns (``dsp_clk`` to
``hclk``) in both. The fill margin (``make fill-margin``, capacitance +20%)
is setup +1.267 ns, hold +0.065 ns fast and +0.239 ns slow, as in 1.1.

Sign-off's figures: setup slack +1.455 ns before and +1.453 ns after,
hold slack +0.057 ns in both.

Stuck-at coverage
=================

``make stuck-at`` on ECO 2's final netlist, with the spares as a class of
their own::

   faults             265000 (stuck-at 0 and 1 on every pin of every logic cell and port, uncollapsed)
   fault coverage     83.56% in capture, 94.69% with the flush
   test coverage      97.84% (with the flush, of the faults not proved untestable)
   run time           33 s (8 s reading, 8 s simulating, 14 s in SAT, on 4 threads)

   spare cells        720 matching spare_i* (80 of them flops)
   spare faults       4000, 0 detected, left out of the figures above

   spare class                                faults
   tied (stuck at its constant value)            1920
   unobservable (open outputs, spare flops)      1520
   spare flop (clock tied, never captures)        560

The logic's figures equal release 1.1's (``runs/008-eco1.rst``).

Shifts and memories
===================

``make shift-access`` on ECO 2's netlist: the eight chains shift 654 x 7
and 429 flops with no error, and no SRAM is accessed in 750 shift edges
(release 1.0's netlist in the same run: 709, 644, 514, 613, 631 and 558).
``make memory-test``: 5,120 reads a SRAM with no mismatch, 10,241 patterns,
268.3 ms at 25 MHz, 50 s of simulation; its self-test fails on the planted
faults and the reset within a load, as in 1.1.

Metal-only trial
================

``eco/metal_trial.changes`` makes two changes that keep the function on a
copy of ECO 2's database with ``flow/metal_eco.tcl``: the spare NAND2
nearest (1100, 600) um (``spare_i13_nand2_0``) takes input ``A`` from its
island's tie-high, and island 25's spare flop is clocked from the nearest
``dsp_clk`` leaf (``clknet_leaf_191_dsp_clk``) through the island's spare
buffer, which takes over the leaf's nearest register
(``u_interp.u_hb1.line[367]``), since the leaf already drives eight loads.
The flop's reset joins ``net3888``. The stage added and moved no cell,
rerouted 8 nets and left 0 router violations. Its sign-off
(``signoff/txdfe_metal_trial.toml``, whose frozen keep includes the base
layers)::

   change 12: trial_gate is spare_i13_nand2_0, 71.1 um from (1100, 600)
   change 13: spare_i13_nand2_0/A on spare_i13_hi_0
   change 15: trial_flop is spare_i25_flop_0, 44.3 um from (1077, 1258)
   change 16: trial_tap is spare_i25_buf_0, 15.2 um from (1077, 1258)
   change 17: spare_i25_buf_0/A on clknet_leaf_191_dsp_clk
   change 18: u_interp.u_hb1.line\[367\]$_DFFE_PP0P_/CLK on metal_eco_18
   change 19: spare_i25_flop_0/CLK on metal_eco_18
   change 20: spare_i25_flop_0/RESET_B on net3888
   metal-only change: 8 nets rerouted, 94008 cells unchanged

   PASS  slack        63 of 63 items passed
   PASS  frozen       8 of 8 items passed
           pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
           pass base_layers: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        6 of 6 items passed
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 8 (at most 16)
   figures: ... power_mw=32.529 setup_slack_ns=1.4533 hold_slack_ns=0.057398 timed_endpoints=46365
   SIGNOFF PASS txdfe_metal_trial: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The three names excepted from the clock-tree keep are the flop, the tap
and the register that moved onto the tap, under one reason in the
configuration. The timed endpoints rise by three (46,362 to 46,365) with
the spare flop clocked; setup and hold slack are ECO 2's. The
stage's own run takes about 15 s; its sign-off took 45 minutes.

Release run
===========

``make signoff SIGNOFF_ARGS=--record`` from the clean checkout of c6939c7
rebuilt releases 1.0 and 1.1 to their listed checksums, built ECO 2, ran
its own checks and both sign-off configurations (eight threads), in 99
minutes. The clone stood where the lock check found no locked copy::

   released builds: PASS, releases 1.0, 1.1 rebuilt to their listed SHA-256
   released builds: the committed views of 1.0 and 1.1 equal the rebuilt ones
   released builds: fails on a changed checksum as expected
   SIGNOFF PASS txdfe_eco2: 31 passed; not applicable: lock, levels, record
   SIGNOFF FAIL txdfe_metal_trial (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for txdfe_metal_trial: run once with --record, and commit it

The trial failed only on its record, because its make target did not pass
``SIGNOFF_ARGS`` to the command; every other check of the trial passed. The
target now passes it (commit afab1d8), and ``make metal-trial-signoff
SIGNOFF_ARGS=--record`` on the same build wrote the trial's row:

   SIGNOFF PASS txdfe_metal_trial: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The release run ran on the same build from a second clone, of commit
e03a444 (c6939c7 with that fix, the recorded rows and the released
checksums), where the lock check compares, in 27 minutes::

   signoff 1.6d: txdfe_eco2 (block, ihp-sg13g2); logs in .../build/signoff/release
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 448 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 47 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbol_cycles=26496 synth_cells=32550 die_area_um2=3.447e+06 core_area_um2=3.4379e+06
            cell_area_um2=6.451e+05 wire_length_um=1.8136e+06 power_mw=32.52 period_ns=9.435
            setup_slack_ns=1.4533 hold_slack_ns=0.057398 timed_endpoints=46362 exceptions=12
            excepted_endpoints=706 max_delays_ns=9.435
   SIGNOFF PASS txdfe_eco2: 33 passed; not applicable: levels

Among the notes: the DRC ran without the kit's extra rules (``this is a
release of over 10,000 cells``) and without density, and the RTL comparison
rests 200 of 16,838 compare points on random cycles, as in releases 1.0 and
1.1. The planted fault (``faults``) leaves one spare input off its tie net,
and ``make spare-report`` caught it (``untied input``).

Built files (SHA-256)::

   2a2cbd6901f824093bb82ea5e5061f5477b3094dde537ca7d035c70c5457bc7f  build/flow/6_final.gds
   9a48f9a30bd5049608e0777ddfe3f3919eda91e59e69ead47a1801b7463da6cf  build/flow/6_final.v
   61c36e9dc9801bd3ae5579165ce341f68e1344575af31000e757acb4c408b378  build/eco1/flow/6_final.gds
   904a2cd763b3359e2fef576e1b6b058aa73aa3fd2190879a972746011cbef348  build/eco1/flow/6_final.v
   4fee60b00f0ed9ca61588d1d3f0aed8f82124287a58d0c3edf02836022f61d50  build/eco2/flow/6_final.gds
   62246fb87d0eeb64c3cdd36a54909bbb884b200f04b48958ef8468ab6f658827  build/eco2/flow/6_final.v
   237246130980e381f86745d467ee149b171bb975a42c4105c290ecf01a317ba2  build/eco2/flow/6_final.def

The first four equal releases 1.0 and 1.1 (``views/released.tsv``). The
ECO 2 GDS and netlist are the same bytes as the development build of the
ECO earlier that day, and the seven views that the build wrote equal
``views/1.2/``.

Second clean run
================

``make signoff`` (no ``--record``) from a clean checkout of f557275, which
holds both recorded rows, in 105 minutes on eight threads::

   released builds: PASS, releases 1.0, 1.1, 1.2 rebuilt to their listed SHA-256
   released builds: the committed views of 1.0 and 1.1 equal the rebuilt ones
   released builds: fails on a changed checksum as expected
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txdfe_eco2: 32 passed; not applicable: lock, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS txdfe_metal_trial: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ECO 2 GDS and netlist and the trial's GDS are the first run's bytes.

Not run or not checked
======================

* The spares' own function is not simulated; the stuck-at run counts their
  faults as tied or unobservable and detects none.
* The metal-only trial's change keeps the function, so it shows that the
  stage routes and signs off, not that a functional fix closes timing.
* The channel mouths were not measured again: the ECO stage has no global
  route of its own, and its nearest island stands 72 um west of channel 1's
  mouth.
