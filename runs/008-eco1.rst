==============================================
008 ECO 1: SRAMs held still in shift, release 1.1
==============================================

ECO 1 holds each SRAM's ``A_MEN`` low while ``scan_en`` is high
(specification, ECO 1). This record covers the runs that built it on the
routed 1.0 database, the checks of its shifts and memories, and the release
run. Unless a section says otherwise, the figures come from one clean
checkout of commit da75b17 with an empty ``build/`` (``make signoff``,
then ``signoff run signoff/txdfe_eco1.toml --release --out
build/signoff/release``), signoff 1.6d, on 2026-12-21.

The stage
=========

The first run of ``flow/eco1.tcl`` stopped at the first edit, because the
scan stage marks the ``scan_en`` tree dont_touch. The stage now lifts that on
each leaf it edits and sets it again, and marks the new tap buffers and their
nets the same way.

Every ``scan_en`` leaf near the SRAMs drives eight loads, the Liberty's
fanout limit, so each SRAM got a tap buffer as planned. The stage printed::

   u_buffer.u_sram_0.u_macro: gate eco1_men_gate_0 on u_buffer.u_sram_0.men_q, scan_en from
       scan_en_buf_0_546_out through eco1_scan_en_buf_0, which takes over u_buffer.u_sram_0.ren_q$_DFF_PP0_/SCE
   ...
   u_buffer.u_sram_5.u_macro: gate eco1_men_gate_5 on net4561, scan_en from
       scan_en_buf_0_117_out through eco1_scan_en_buf_5, which takes over u_buffer.u_sram_5.wen_q$_DFF_PP0_/SCE

The second run routed clean but changed 26 nets against 1.0, not the 24 it
had edited. Antenna repair on the incremental global route had found 14
violations on nets whose routed wires 1.0 holds clean, a clock net
(``clknet_4_2_0_dsp_clk``) among them, and put jumpers into all 14 and one
diode. The repair was taken out, since the antennas of the new short nets
are judged on the routed wires: ``check_antennas`` after the detailed route
finds 0 net and 0 pin violations.

The third run restored the fill. ``filler_placement`` after
``remove_fillers`` fills each gap from its left end, so one new cell shifted
every filler to its right in the same gap, and 35 fillers were removed and
42 cells added. The stage now puts back each filler of the start that no
new cell covers, by name, and fills only the holes beside the new cells: 15
fillers under new cells (10 removed, 5 narrowed in place) and 11 new ones in
the holes. Sign-off's frozen check counts no filler cell either way.

Each run of the stage takes about 10 s, and the ECO's finish, GDS and views
about 30 s more.

Frozen figures
==============

From the ECO configuration's sign-off (``frozen``, ``goals``)::

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   PASS  goals        6 of 6 items passed
           pass cells_added: 12 (at most 12)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 24 (at most 48)

The 24 nets are the four a SRAM that the plan names: the old ``A_MEN`` net,
the gate's output, the ``scan_en`` leaf and the tap buffer's output.

Timing before and after
=======================

Release 1.0 and ECO 1 have the same worst setup and hold paths, on
sign-off's parasitics (``make path-report``, the rows that differ below):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Group
     - 1.0 slack (ns)
     - ECO 1 slack (ns)
   * - func, slow, setup
     - SRAM write and address (``u_sram_5`` ``men_q`` to ``A_MEN``)
     - 6.169
     - 6.029
   * - func, slow, setup
     - IFFT out (``ifft_tready``)
     - 3.242
     - 3.220
   * - func, slow, setup
     - IFFT in (``ifft_tvalid``)
     - 2.013
     - 2.012
   * - capture, slow, setup
     - SRAM write and address
     - 36.734
     - 36.594
   * - shift, slow, setup
     - SRAM write and address
     - 36.734
     - no path (``A_MEN`` low)
   * - shift, fast, hold
     - SRAM write and address (``u_sram_0`` ``din_q[13]``)
     - 0.129
     - no path (``A_MEN`` low)
   * - shift and capture, fast, hold
     - crossing ``hclk`` to ``dsp_clk``
     - 0.182
     - 0.181

Every other group's worst path (register to register, notch recursion,
SRAM read, AFE, AHB, scan, resets, the other crossing) is the same path with
the same slack in every mode and corner. The ``A_MEN`` path gains the gate's
0.14 ns. The IFFT paths move by up to 22 ps, which the extraction gives
through the rerouted nets near the channel 1 pins.

Sign-off's figures agree: setup slack +1.455 ns and hold slack +0.057 ns in
both. The timed endpoints fall from 46,824 to 46,362 because in ``shift``
``A_MEN`` is now constant low, and the SRAM's Liberty turns its setup and
hold checks of the other 77 inputs of each SRAM off with it (6 x 77 = 462).

The stage's own report on the ``men_q`` to ``A_MEN`` paths (1.0 on the
finish stage's scaled parasitics, ECO 1 on the nominal extraction) gave
setup slack at the slow corner of 6.19 to 6.96 ns before and 6.19 to 6.97 ns
after, and hold at the fast corner of 0.36 to 0.60 ns before and 0.40 to
0.67 ns after.

Shift accesses
==============

``make shift-access`` shifts the scan check's patterns (750 edges of both
clocks with ``scan_en`` high, from unknown flops) through release 1.0's and
ECO 1's final netlists with the kit's SRAM model, and counts the edges at
which ``A_MEN`` is not low:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.0 accesses (``A_MEN`` unknown)
     - ECO 1 accesses
   * - ``u_sram_0``
     - 709 (635)
     - 0
   * - ``u_sram_1``
     - 644 (511)
     - 0
   * - ``u_sram_2``
     - 514 (271)
     - 0
   * - ``u_sram_3``
     - 613 (478)
     - 0
   * - ``u_sram_4``
     - 631 (521)
     - 0
   * - ``u_sram_5``
     - 558 (377)
     - 0

The planted fault that leaves the ``A`` input of ``u_sram_3``'s gate open
gave ``u_buffer.u_sram_3.u_macro: 613 accesses in shift`` and no access on
the other five (sign-off's ``faults``, 34 s).

Memory test
===========

``make memory-test`` applied the March C- set to ECO 1's final netlist in
the compiled two-state simulator::

   sram                          reads mismatches wrong bits  first failing read
   u_buffer.u_sram_0.u_macro      5120          0          0  -
   ...
   u_buffer.u_sram_5.u_macro      5120          0          0  -
   set: 10241 patterns, 10242 loads and unloads, 6698268 shift cycles and 10241 captures, 268.3 ms at 25 MHz
   applied: 10242 loads, 6698268 shift cycles and 10241 captures, 268.3 ms; simulation 43 s
   MEMORY TEST PASS: 6 SRAMs, every read matched, build/eco1/flow/6_final.v

The same set in the four-state simulator (the script with the tools'
``SIM_GATE`` command, run by hand on the same build beside the sign-off
runs) passed on ECO 1 in 1,668 s and failed on release 1.0's netlist in
869 s, on all six SRAMs from the second element on:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 1.0 reads wrong (of 5,120)
     - First failing read
   * - ``u_sram_0``
     - 3,071
     - pattern 1,298, address 0x089
   * - ``u_sram_1``
     - 5,119
     - pattern 1,024, address 0x000
   * - ``u_sram_2``
     - 3,792
     - pattern 1,398, address 0x0bb
   * - ``u_sram_3``
     - 4,496
     - pattern 1,024, address 0x000
   * - ``u_sram_4``
     - 4,621
     - pattern 1,026, address 0x001
   * - ``u_sram_5``
     - 2,574
     - pattern 1,024, address 0x000

The self-test (``make memory-test-selftest``)::

   planted: u_buffer.u_sram_1.u_macro cell 0x005 bit 17 stuck at 1; u_buffer.u_sram_4.u_macro address bit 3 held low at writes
   u_buffer.u_sram_1.u_macro         9          1          1  pattern 1034, r0 of element 2 (up) at address 0x005: expected 0000000000000000, got 0000000000020000
   u_buffer.u_sram_4.u_macro         9          1         34  pattern 1040, r0 of element 2 (up) at address 0x008: expected 0000000000000000, got fb7765fc1540851d
   stopped after load 1042, once every planted SRAM had failed
   planted faults found in u_buffer.u_sram_1.u_macro and u_buffer.u_sram_4.u_macro
   reset pulse: dsp_rst_n low for 2 ns before shift cycle 274 of load 3071
   MEMORY TEST FAIL: 6 SRAMs read back wrong words (...)
   memory test: cannot run: 6 instances of RM_IHPSG13_1P_1024x64_c2_bm_bist in the netlist, 7 expected

The reset pulse falls with 380 shift edges of the write of all ones to
address 1,023 left, the case of finding E1. ``u_sram_2`` then reads
``0000280209014927`` at address 836, where the partly loaded capture wrote
it, and every SRAM reads 0 at address 1,023.

Stuck-at coverage
=================

``make stuck-at`` on ECO 1's final netlist: 265,000 faults, 94.69% fault
coverage with the chain flush, 97.84% test coverage, 26 s on four threads.
Release 1.0's netlist in the same run gave 264,940 faults, 94.70% and
97.85%. Of the 60 new faults, 30
reach only SRAM inputs and 6 (the gates' ``A`` inputs stuck at 0) are held
by ``scan_en`` low in capture.

Release run
===========

``make signoff`` rebuilt release 1.0 and ECO 1 from the clean checkout,
ran the own checks of both and both sign-off configurations (eight threads),
in 60 minutes. The clone stood where the lock check found no locked copy
(N/A in both runs)::

   SIGNOFF PASS txdfe: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS txdfe_eco1: 32 passed; not applicable: lock, levels

The release run then ran on the same build from a second clone of
da75b17, where the lock check compares, in 13 minutes::

   signoff 1.6d: txdfe_eco1 (block, ihp-sg13g2); logs in .../build/signoff/release
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 212 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbol_cycles=26496 synth_cells=32550 die_area_um2=3.447e+06 core_area_um2=3.4379e+06
            cell_area_um2=6.3356e+05 wire_length_um=1.8036e+06 power_mw=32.514 period_ns=9.435
            setup_slack_ns=1.4546 hold_slack_ns=0.057397 timed_endpoints=46362 exceptions=12
            excepted_endpoints=706 max_delays_ns=9.435
   SIGNOFF PASS txdfe_eco1: 33 passed; not applicable: levels

Among the notes: the DRC ran without the kit's extra rules (``this is a
release of over 10,000 cells``) and without density, and the RTL comparison
rests 200 of 16,838 compare points on random cycles, as in release 1.0.

Built files (SHA-256)::

   2a2cbd6901f824093bb82ea5e5061f5477b3094dde537ca7d035c70c5457bc7f  build/flow/6_final.gds
   9a48f9a30bd5049608e0777ddfe3f3919eda91e59e69ead47a1801b7463da6cf  build/flow/6_final.v
   fb83eba30d6990fedac4ed22dfc839be65776bab57b6a95b205b53b49b1ad036  build/flow/6_final.def
   61c36e9dc9801bd3ae5579165ce341f68e1344575af31000e757acb4c408b378  build/eco1/flow/6_final.gds
   904a2cd763b3359e2fef576e1b6b058aa73aa3fd2190879a972746011cbef348  build/eco1/flow/6_final.v
   199b65394857bb08076a9f3320aebc7807df8a33dfd17de5a70264e149e1284a  build/eco1/flow/6_final.def

The first three equal release 1.0's (``runs/007-release.rst``). The ECO's
GDS is the same bytes as the development build of the ECO earlier that day,
and the seven views that ``make eco1`` built equal ``views/1.1/``.

Not run or not checked
======================

* The memory test's default run is two-state, so unknown values are not
  seen in it; the four-state run of the same set is ``make
  memory-test-four-state`` and ran once by hand on each netlist.
* The simulations have no delays. That ``rdata`` takes the word from before
  the capture pulse rests on the SRAM model's update order and on
  sign-off's hold check of ``A_DOUT`` to ``rdata`` (1.892 ns at the fast
  corner in ``capture``).
* The channel mouths were not measured again: the ECO stage has no global
  route of its own, and it changes 24 nets beside the SRAM pins.
