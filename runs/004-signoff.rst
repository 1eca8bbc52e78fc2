==================
004 First sign-off
==================

``signoff run signoff/txdfe.toml -j 8`` on the frozen design of 003 (13 taps,
outline for 0.637 mm2 of cells), every mode (``func``, ``shift``,
``capture``) at the slow, typical and fast corners with extracted
parasitics. It took 35 minutes, 13 of them in the kit's DRC deck.

Every check passed but one: ``record`` failed because ``runs/signoff.csv``
held no row yet.

::

   PASS  slack        63 of 63 items passed, 311 s
   PASS  clocks       24 of 24 items passed, 544 s
   PASS  power        4 of 4 items passed, 613 s
   PASS  routing      6 of 6 items passed, 646 s
   PASS  gatesim      22 of 22 items passed, 773 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  lvs          10 of 10 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  rtl          7 of 7 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2076 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for txdfe: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, ``func``
     - +1.333 ns
   * - Hold slack, fast corner (all modes)
     - +0.032 ns
   * - Setup slack, ``shift`` and ``capture`` at 40 ns, slow
     - +8.145 ns
   * - Clock skew, port skew, clock slew (typical)
     - 0.213 ns, 0.134 ns, 54 ps
   * - ``dsp_clk`` latency, slow
     - 2.345 ns
   * - Power in the workload run, typical
     - 33.2 mW (6.8 mW clock, 0.66 mW SRAMs)
   * - Static IR drop
     - 0.82 mV, 0.069% (limit 3%)
   * - Router violations, DRC markers
     - 0, 0
   * - Logic cells at synthesis, registers
     - 32,590, 5,005
   * - Coverage, mutants
     - 100% lines, 99.4% branches, 27 of 30 and 19 of 20

The IR figure is small because the assumed TopMetal2 feed points lie every
200 um on 5 um TopMetal1 straps at a 100 um pitch, so no cell is more than
about 100 um of strap from a feed. The drop rests on that assumption about
the chip's grid (``doc/integration.rst``).

Notes that the command printed and that were left as they are:

* the kit's SRAM is a black box in DRC and LVS, and density was not checked,
* the RC rules are nominal only, with the slow and fast corners at plus and
  minus 12% capacitance,
* 202 of 16,832 compare points of the RTL comparison (engine products) rest
  on 20,000 random cycles, while the netlist-to-netlist proof (``equiv``)
  passed in full,
* activity comes from a run without cell delays, so glitch power is left out.

Fix: a second run with ``--record`` writes ``runs/signoff.csv``.
