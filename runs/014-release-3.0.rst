==========================================
014 Release 3.0: closure and release runs
==========================================

Release 3.0's first full build on the frozen outline
(``runs/013-release-3.0-floorplan.rst``) closed every sign-off check on its
first run, so no ECO and no second attempt were needed. This record covers
that run, the power by group and unit, the worst paths, the own checks, the
faults that the first ``make signoff`` runs showed in the project's own
targets, and the release runs. Unless a section says otherwise, the
figures come from the development build (``make rel3`` and ``signoff run
signoff/txdfe_3_0.toml``), whose GDS and netlist every later build rebuilt
to the same bytes.

First sign-off
==============

``signoff run signoff/txdfe_3_0.toml -j 8`` on the development build passed
30 checks and failed two that had nothing to compare yet: ``rebuilt`` (no
``views/3.0``) and ``record`` (no rows for ``txdfe_3_0``)::

   PASS  slack        63 of 63 items passed, 102 s
   PASS  exceptions   3 of 3 items passed, 238 s
           note: not proved here, and so in need of the project's proof or assertion:
           the multicycle paths, or false paths inside one clock, at constraints/txdfe_3_0.sdc:138, :140
   PASS  power        4 of 4 items passed, 266 s
   PASS  rtl          7 of 7 items passed, 709 s
           note: not a full proof: 200 of 14654 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 860 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 198 s
   figures: power_mw=24.255 setup_slack_ns=1.6881 hold_slack_ns=0.028192 die_area_um2=3.1257e+06

The multicycle paths that the exceptions check names are the two lines of
the SRAM read, whose proof is the read check's assertions (below). The DRC
of this run, which is no release run, ran the kit's main and extra rules
(862 rules) in 860 s on eight threads.

Power by group and unit
=======================

``make power-breakdown`` on sign-off's instance table (mW):

======================================= ====== ======
Group                                   2.0    3.0
======================================= ====== ======
clock tree buffers and gates            4.464  4.353
flop internal (clock pin and data)      11.378 11.053
flop output switching                   0.772  0.793
combinational switching and internal    6.710  6.564
SRAM macros                             0.659  1.481
leakage                                 0.013  0.012
Total                                   23.996 24.255
======================================= ====== ======

The symbol buffers and SRAMs draw 3.21 mW (2.0: 3.02), of which the three
macros 1.48 mW against 0.66 mW for six; the rest of the buffers falls from
2.36 to 1.73 mW with three port sets fewer. The other units move by less
than 0.1 mW. ``u_sram_2`` draws 0.19 mW against 0.65 mW for each of the others,
since the workload's bursts leave buffer 2 the least used. On the kit's
access energies the macros would draw 9.18 mW (design review Q1); the goal
is judged on sign-off's figure.

Worst paths
===========

``make path-report`` on sign-off's extraction (slack in ns)::

   path report: func, slow, setup
     dsp_clk, register to register     1.687  u_engine.u_datapath.product_q[5][2] -> group_q[1][29]
     notch recursion                   1.811  u_notch.u_notch_1.partial_sum_q[3] -> accumulator_q[23]
     SRAM read                         9.585  u_buffer.u_sram_2.u_macro/A_DOUT[9] -> u_sram_2.rdata[9]
     SRAM write and address            6.427  u_buffer.u_sram_2.addr_q[1] -> u_macro/A_ADDR[1]
     AFE out                           4.893  u_interp.afe_data[58] -> afe_data[58]
     AHB out                           4.254  u_regs.data_word[1] -> ahb_hrdata[14]
   path report: func, fast, hold
     SRAM read                         2.559  u_buffer.u_sram_0.u_macro/A_DOUT[15] -> u_sram_0.rdata[15]
     SRAM write and address            0.149  u_buffer.u_sram_2.din_q[14] -> u_macro/A_DIN[14]
     AHB in                            0.071  ahb_hwdata[1] -> u_regs.g_coef[6].value[1]
   path report: shift, fast, hold
     crossing dsp_clk to hclk          0.029  u_status.hold_underrun[3] -> u_status.copy_underrun[3]

The SRAM read keeps 9.6 ns of setup over its two cycles and 2.6 ns of hold
on the read's own edge; in ``shift`` and ``capture`` it is a single cycle
of 40 ns with 30.7 ns to spare. The worst setup path is the engine's adder
tree, as at placement. The thinnest hold is the status copy's crossing in
the test modes, where both clocks come from one tester edge. The fill
margin at +20% capacitance keeps setup +1.574 ns and hold +0.059 ns fast
and +0.221 ns slow.

Own checks
==========

* Floorplan check on the routed release: 0 failed, utilization 53.91%
  (54.88% with the spares); its self-test fails on a mirrored ``u_sram_2``
  and on ``u_sram_0`` moved into channel 1.
* Spare report: 35 islands, 630 cells, every logic cell within 185.6 um of
  an island centre.
* Gate-level read: ``CONFIG`` 0x0000200D; the copy with bit 13's reader on
  its tie-low reads 0x0000000D and fails, and a copy with bit 8's reader on
  its tie-high reads 0x0000210D, as the integration notes' metal revision
  says.
* Released testbench, unchanged: misses only at ``CONFIG``, in 1 of 12 runs
  on the RTL and 4 of 48 on each netlist.
* Read check: ``READ CHECK PASS`` on the RTL, the synthesized and the final
  netlist, 12 runs each, with 227,978, 143,670 and 73,049 reads checked on
  ``u_sram_0`` to ``u_sram_2``.
* Scan shift: 8 chains, 4,563 flops; shift access: no access in 687 shift
  edges, and the copy with ``u_sram_1`` ungated fails on that SRAM alone.
* Memory test: every read of the three SRAMs matched (10,240 a SRAM),
  20,481 patterns, 485.0 ms at 25 MHz; its self-test finds a stuck cell
  and an address fault, fails on a reset within a load and stops on a
  fourth SRAM asked for.
* Four-state run on the RTL and the synthesized netlist: no control output
  unknown after reset.
* Clock skew: the port registers within the limits at every corner; capture
  crossing hold +0.181 ns (``hclk`` to ``dsp_clk``) and +0.018 ns.
* Stuck-at: 95.43% fault coverage and 98.51% test coverage, the 630 spare
  cells counted apart.

Faults in the project's targets
===============================

The first ``make signoff`` in the development build stopped at release
2.0's register activity, which ``rel3-signoff`` had taken over: its probe
names 2.0's six SRAMs (``tests/power_probe.sv``: ``u_port_3 is not declared
in the scope that the path reaches``). 3.0 has no power work that needs it,
so the target leaves it out. The first clean run (below) stopped at the
path report, which expected six SRAMs (``path report: cannot report: found
3 SRAMs``); the script now takes the count from ``PATHS_SRAMS``. The same
target ran the read check on the RTL twice, which it no longer does. The
headers of 3.0's views named ``build/flow/6_final.odb`` and
``constraints/txdfe.sdc`` as 1.0 to 2.0's do; they now name their own
sources, and the older views keep their bytes.

Release runs
============

A clean clone of cd0e3e2 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in 48 minutes: releases 1.0 to 3.0 rebuilt to their
listed bytes and views, every own check of 3.0 passed, and::

   PASS  drc          3 of 3 items passed, 935 s
   PASS  faults       2 of 2 items passed, 222 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txdfe_3_0: 30 passed; not applicable: lock, frozen, levels, record

The make then stopped at the path report (``found 3 SRAMs``). The recorded
rows were committed (96f7e90) with the fix, and a second clean clone, of
6247e74, ran ``make signoff`` whole in 44 minutes, with CI beside it for 14
minutes and a DRC run of 2.0 for another 14::

   released builds: PASS, releases 1.0, 1.1, 1.2, 1.3, 2.0, 3.0 rebuilt to their listed SHA-256
   READ CHECK PASS: build/rel3/flow/6_final.v, 12 runs, reads checked [227978, 143670, 73049]
   MEMORY TEST PASS: 3 SRAMs, every read matched, build/rel3/flow/6_final.v
   SIGNOFF PASS txdfe_3_0: 31 passed; not applicable: lock, frozen, levels

Its GDS is f73dd0b9... and its netlist e92ee4e8..., the bytes of the
development build (``views/released.tsv``). ``signoff run
signoff/txdfe_3_0.toml --release`` on that build, from a checkout of
f352c66 (the same code) that sees the lock, gave in 13 minutes::

   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  drc          3 of 3 items passed, 424 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 534 s
           note: not a full proof: 200 of 14654 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 226 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS txdfe_3_0: 32 passed; not applicable: frozen, levels

CI (``.ci/run`` with an empty ``HOME``) passed on 6247e74 in 14 minutes,
beside the clean run, and on a5807ba alone in 15 minutes.

Not run or left out
===================

* Sign-off's release run leaves the kit's extra DRC rules out of a layout
  of over 10,000 cells and checks no density, which the chip judges. The
  RTL comparison rests 200 of 14,654 compare points on random cycles (the
  engine's centre products), and the SRAM is a black box to DRC and LVS,
  whose pins alone are compared.
* The DRC inside ``make signoff`` is no release run, so it runs the extra
  rules: 862 rules in 860 s on 3.0's layout, and in 854 s on 2.0's
  (``signoff run signoff/txdfe_2_0.toml --only drc`` on 2.0's layout as
  ``make signoff`` rebuilt it, beside the second clean run), each with no
  marker. 2.0's release run left them out, as 3.0's does.
* The read assertions run outside sign-off's bench (``signoff/pending``,
  ``read_check``).
* The power estimate of a layout stage was not run on 3.0; sign-off's
  figure is the only one given.
