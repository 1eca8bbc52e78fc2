=============
Design review
=============

The architecture was reviewed before design work, against the requirements
alone. Each finding below was shown with a failing case, and the
specification was changed for each. A second set of cases (S1 and S2) came
from another reading of the architecture and was settled in the
specification before the RTL was written. The last column names the
testbench run (``+test=NAME``) or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The shadows loaded at a drain rotation while a clip job was running,
       so one symbol was clipped with two settings.
     - serious
     - The engine copies threshold and taps at job start. The notches switch
       with the symbol-start flag. The specification names the first symbol
       that carries each.
     - ``commit`` (commits at random ``hclk`` phases, each symbol matches one
       set), and the engine's assertion that its settings change only while
       it is idle
   * - R2
     - A commit made with no traffic never completed, since no rotation came,
       and staging writes stayed refused.
     - serious
     - The shadows load at once when the engine and the drain are idle. A
       staging write while pending answers ERROR and sets a sticky bit.
     - ``commit`` (commit with no traffic, then symbol 0 under the new set),
       ``regs``
   * - R3
     - With the drain started at the end of the first clip, the next clip
       ended exactly on the next boundary, so one late beat dropped a symbol.
     - serious
     - The first drain starts 25,600 cycles after its fill completes, leaving
       about 860 cycles on each side.
     - ``stalls`` (paced IFFT with stalls up to 800 cycles, no underrun,
       ``symbol_cycles`` 26,496)
   * - R4
     - A two-flop reset synchronizer on ``hresetn`` lost a write and a read
       issued right after the release.
     - serious
     - ``hresetn`` clears the AHB logic directly, and its release is timed as
       recovery and removal against ``hclk``.
     - ``resets`` (write at the first edge after the release, read back at
       the next)
   * - R5
     - ``hresetn`` between a commit and its use cleared the staging registers
       under the dsp side, so the shadows took a mix of old and cleared bits.
     - serious
     - The dsp side copies the staging bus into a hold register and keeps it
       only if the request is still high three cycles later. After either
       reset a new handshake starts only with the acknowledge low.
     - ``commit_reset``, ``commit`` (``hresetn`` pulses across an idle
       commit) and ``regs`` (``dsp_rst_n`` pulses across the status copy),
       which fail with the re-check of either handshake removed
   * - R6
     - A notch whose gain exceeds 1 away from its band wrapped on a
       full-scale tone and went on oscillating, and the halfbands and the clip
       write-back could wrap as well.
     - serious
     - Every notch output and state, both halfband outputs and the clip
       write-back saturate. The notch state keeps four fraction bits.
     - ``overflow``, and the model's own check
   * - R7
     - Any halfband passes the image of a tone near 17.664 MHz at the tone's
       level.
     - serious
     - The specification states the passband edge (15.0 MHz), the image
       rejection (49.7 dB) and the highest tone that the IFFT may load
       (3,478).
     - ``tones``, and the halfband design script
   * - R8
     - The first floorplan left a 64 um routing slot at the southwest corner
       for both port groups.
     - serious
     - The macros stand at the rim in three face-to-face pairs, the central
       region stays whole, and only sample streams leave a channel.
     - global route in CI with no overflow, congestion at the channel mouths
       in the run record
   * - R9
     - ``afe_valid`` carries no symbol marker, so a symbol interval could not
       be measured at the ports.
     - minor
     - The testbench aligns output words to the model's symbols and asserts
       that valid words are never more than three cycles apart.
     - ``workload``
   * - R10
     - A stopped line counted an underrun for every empty drain period.
     - minor
     - An underrun counts only while a later symbol is filling or clipping.
     - ``underrun``
   * - R11
     - The port mux turned to the engine before the fill's last write, so
       the last four samples went out stale.
     - minor
     - Every hand-over waits until the previous owner's last access has
       passed the SRAM's input registers.
     - ``bursts``
   * - R12
     - Halo area counted twice lowered the real utilization to 49.8%.
     - minor
     - Utilization uses the union of macro and halo rectangles clipped to the
       die.
     - floorplan check in CI, seen to fail on a wrong outline
   * - R13
     - One delay cell per SRAM input pin does not meet hold at the slow
       corner.
     - minor
     - Two delay cells a pin are budgeted, or the SRAMs are clocked early.
     - hold report on the SRAM pins at both corners after the clock tree
   * - R14
     - Six plus two chains could not balance with about 500 flops on
       ``hclk``.
     - minor
     - Seven chains on ``dsp_clk`` and one on ``hclk``.
     - scan shift simulation, which prints each chain's length
   * - S1
     - After an ``hclk``-only reset, the acknowledge of an old commit that was
       waiting for its boundary completed a new commit, whose settings were
       lost.
     - serious
     - The acknowledge rises only after the shadows load. A fall of the
       synchronized request while the dsp side waits cancels the copy. The
       request stays low for at least four ``hclk`` cycles before it rises
       again, so the fall is always seen.
     - ``commit_reset``, ``resets`` (``COMMIT`` right after a 3 ns
       ``hresetn`` at the load), which fails with the low time of the commit
       request removed
   * - S2
     - When the drain stopped, the last samples of a symbol stayed in the
       notch and halfband delay lines and left only with the next symbol.
     - serious
     - The drain sends 64 zero samples (the flush) with valid words after
       the last symbol, then every filter state is cleared, so each burst
       starts from zero and leaves whole.
     - ``underrun``, ``workload`` (word count of a burst is 8,832 S + 64)

Hand-off findings
=================

A reading of the signed-off design as a chip integrator would read it
(scripts, constraints, documents and run records) found the cases below.
Each has the change and the run named, and the block was signed off again
from a clean checkout (``runs/006-hand-off.rst``). H2 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - In ``shift`` and ``capture`` both clocks come from one tester edge,
       but the hold exemption between them applied in every mode. A capture
       pulse let an ``hclk`` launch race the ``dsp_clk`` capture: 297
       endpoints at -0.338 ns at the fast corner, with nothing to see it.
     - serious
     - The exemption and the asynchronous bound apply in ``func`` only, and
       the crossings are timed in the test modes. The ``hclk`` tree is
       brought to ``dsp_clk``'s latency by buffers at its root, and hold is
       repaired in all three modes. The specification and the integration
       notes state the rule for the tester.
     - sign-off timing in every mode, ``make crossing-report`` and
       ``make path-report`` (worst crossing hold before and after)
   * - H2
     - The mouth of channel 1 carried Metal3 at 99%, Metal2 at 93% and
       Metal5 at 87% of global-route capacity, and the ECO stage repaired
       hold with no margin.
     - serious
     - Five layouts moved the IFFT pins, the channel heights, the placement
       density at the mouth and the scan order. None brought the mouth
       under 90% without costing IFFT slack, because the load is the two
       SRAMs' own streams. The routed wires there take 64% of Metal3's
       tracks and the channel keeps about 19,900 um2 of fill for ECO cells.
       The ECO stage repairs hold to 0.05 ns, above the measured difference
       between its timer and sign-off's. Open in ``signoff/pending``.
     - ``make mouths`` (figures, nets, tracks, congestion map), ``make
       eco``
   * - H3
     - The commit and status handshakes' guards against short resets (R5,
       S1) were not driven by any run. Once driven, a ``dsp_rst_n`` that
       began after the load, while the acknowledge crossed to ``hclk``, left
       the reset values in the shadows with ``DONE`` set.
     - serious
     - Reset pulses of below one cycle, one cycle and two cycles of the
       other clock sweep both handshakes at the end of four runs. The
       ``hclk`` side now takes no acknowledge while the dsp side is in reset
       or just out of it (``u_dsp_reset_hclk``). The status request's low
       time can't be seen at the ports and is listed in
       the verification notes.
     - ``commit``, ``resets``, ``regs``, ``underruns``; the faults in
       ``signoff/txdfe.toml``, each failing its run with a guard removed
   * - H4
     - Figures in the README and the documents that no run record held, and
       comments that disagreed with the records.
     - serious
     - Every figure in the README and ``doc/`` now names the run that made
       it, and the comments follow the records.
     - ``runs/006-hand-off.rst``
   * - H5
     - The records held slack figures but no paths, and the README picture
       showed macros and straps only.
     - minor
     - The worst path of each group in every mode is reported on sign-off's
       parasitics, and the README picture shows the routed block with each
       unit's cells and the ports.
     - ``make path-report``, ``make picture``
   * - H6
     - The Makefile held the tools' own options and messages, and the fast
       view and corner parasitics were not marked as estimates.
     - minor
     - The options moved into ``tools/tools.mk``. The integration notes list
       the estimates.
     - ``make ci``

ECO 1
=====

ECO 1 holds each SRAM's ``A_MEN`` low while ``scan_en`` is high and adds a
memory test through the chains (specification, SRAM accesses in test,
Memory test through scan, ECO 1). Before the patch, that text and the ECO
plan were reviewed against the requirements alone, apart from their writing,
by working the cases below on the ECO's netlist with the kit's SRAM model and
loads through the real chains. The first three rows are the faults that were
shown, and the specification was changed for each. The last row holds the
cases that were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The text said that a reset during a test cancels the loaded
       operation. A ``dsp_rst_n`` pulse with 380 shift edges of a load left
       clears the flops already filled, and the capture then wrote all ones
       to address 1005 of ``u_sram_5`` in place of 1023, and a partial word
       to address 836 of ``u_sram_2``. A pulse after the capture edge left
       the access done and cleared ``rdata``, so an ``r0`` compare passed
       whatever the cell held.
     - moderate
     - The specification states the rule for each case. Both resets stay
       high through every shift, and a reset in a load restarts the memory
       test. A pulse before the capture edge cancels that pattern's access,
       and one after it loses the previous read, which is repeated.
     - ``make memory-test-selftest`` (a ``dsp_rst_n`` pulse within a load
       makes the memory test fail)
   * - E2
     - The set ended with two idle patterns. By the pipeline, the last read
       leaves during the second idle pattern's load, so the last unload
       compared nothing and 655 cycles were spent for no bit.
     - minor
     - One idle pattern and a last unload: 10,241 patterns and 10,242 loads
       or unloads.
     - ``make memory-test`` (every read of the set is compared)
   * - E3
     - The integration notes still said that shifting writes the SRAMs,
       that no valid March set exists, that the block adds no test logic
       and that a read takes two capture pulses.
     - minor
     - The test and memory sections of the integration notes follow the
       specification, with the pattern count, shift cycles and tester time
       of the new set.
     - ``make shift-access``, ``make memory-test``
   * - E4
     - Cases that held: random bits through every pin register in shift
       wrote no word and never moved ``A_DOUT``; ``scan_en`` reaches
       ``A_MEN`` in about 1.7 ns at the slow corner, inside the half period
       the protocol gives; each capture made exactly the loaded access;
       ``func`` keeps the 1.0 function and gains one gate delay at the six
       ``A_MEN`` pins only; a read two patterns back was compared in 120
       cases with no error; a write and a read of the same word back to
       back held inside and across every March element; ``hresetn`` alone
       touches no SRAM path; each ``scan_en`` leaf keeps eight loads and each
       tap buffer drives two; the frozen figures lie within the plan's bounds
       (12 cells added, 24 nets rerouted); the March C- coverage claims hold.
     - none
     - none
     - ``make shift-access``, ``make memory-test``, sign-off of
       ``signoff/txdfe_eco1.toml`` (frozen, goals, slack)

ECO 2
=====

ECO 2 adds spare-cell islands to the routed 1.1 database and a stage for
later metal-only changes (specification, Spare cells). Before the release,
that text and the ECO plan as scripted were read against the requirements
apart from their writing. Six cases were worked by query on the 1.1 database
and on the first ECO 2 build, with timing on estimated wires after
connection changes made in memory and no layout run. The first three rows
are the faults that were shown, and the specification or a check was changed
for each. The last row holds the cases that were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A one-flop fix in the densest ``dsp_clk`` region (around (1,075,
       1,350) um): the nearest free spare flop, ``spare_i25_flop_0``, is
       99 um from the target register, and its nearest leaf,
       ``clkbuf_leaf_190_dsp_clk``, already drives eight loads, as do 358 of
       the 363 ``dsp_clk`` leaves. Taking the flop onto it breaks the fanout
       limit of eight, which sign-off applies to clocks. The nearest leaf
       with room is 616 um away and gives the flop's clock pin a 196 ps slew
       at the typical corner. The specification said nothing on how a spare
       flop is clocked.
     - major
     - The specification's metal-only rules clock a spare flop through the
       island's spare buffer as a tap on the nearest leaf, which takes over
       one of the leaf's loads (setup +1.327 ns at the spare's D and hold
       +0.263 ns into the target in the estimate), time the register that
       moves to the tap, except the flop and the tap from the change's
       frozen clock-tree check with that reason, and move the flop's
       ``RESET_B`` onto its neighbours' reset net.
     - The metal-only trial clocks ``spare_i25_flop_0`` so, and is judged
       by ``signoff/txdfe_metal_trial.toml`` (frozen with ``base_layers``,
       electrical, clocks, slack)
   * - S2
     - The specification said that every wire of 1.1 outside the islands
       stays. The first build rerouted 182 start nets beside the 200 tie
       nets, 7 ``dsp_clk`` leaf nets and 8 gated-clock nets among them, and
       the frozen ``clock_tree`` keep, which compares cells, places and
       sinks, does not see wires. Setup slack in ``func`` moved from
       +1.4546 to +1.4533 ns.
     - minor
     - The specification states that the router moves start wires beside
       the tie nets, names the clock nets among them, and counts them in
       the ``nets_rerouted`` bound of 400.
     - Sign-off of ``signoff/txdfe_eco2.toml`` (frozen, goals, slack)
   * - S3
     - The floorplan check on the routed ECO 2 layout fails: utilization
       54.69% against 54 +- 0.5, and 80 scan flops in no chain. The
       specification gave 54.7% without comparing it with the target, and
       the check ran only on the placed 1.0 design.
     - moderate
     - The check counts cells matching ``--spare`` apart: the logic holds
       53.71% against the target and the total with spares (54.69%) is
       printed beside it, and spare flops are left out of the chains. It
       runs on the ECO 2 layout in ``make signoff`` and must fail there
       without the option. The specification states why the spares are
       counted apart.
     - ``make eco2-check-floorplan``
   * - S4
     - Cases that held: a 4-bit ``METAL_REV`` in ``CONFIG[11:8]`` takes one
       spare MUX2 a bit, from islands 7, 10, 4 and 6 (85 to 254 um from
       the read-data path), selected by the existing decode of the
       ``CONFIG`` address (which goes to six loads), with ``hclk`` setup
       slack of +3.45 to +3.62 ns and hold of +0.47 to +0.62 ns on
       ``ahb_hrdata[11:8]``; inverting the ``STATUS.UNDERRUN`` condition
       with ``spare_i10_inv_1`` (95 um away) leaves +13.49 ns of setup and
       +0.444 ns of hold; the chains are unchanged, every spare input is
       tied as planned and no spare switches in any mode; the routed layout
       has no router, DRC-report or antenna violation, the longest tie net
       is 103 um, and no spare stands in a halo; the frozen figures are
       720 cells added, 0 removed, 0 moved and 382 nets rerouted against
       the bounds 720, 0, 0 and 400, and the metal-only trial with the
       NAND2 change alone rerouted two nets (eight once the flop's tap was
       added, ``runs/009-eco2.rst``).
     - none
     - none
     - ``make spare-report``, ``make stuck-at`` (spare class), sign-off of
       ``signoff/txdfe_eco2.toml`` and ``signoff/txdfe_metal_trial.toml``

ECO 3
=====

ECO 3 gives ``CONFIG`` its ``METAL_REV`` field from four spare multiplexers,
on the lower metal masks alone (specification, ECO 3). Before the release,
the text, the change list and the mask plan were read against the
requirements apart from their writing. Six cases were worked by query on the
1.2 database, with timing and antennas also read on the first ECO 3 build
(bit 11 then on island 8), and no layout was run for them. The first two
rows are the faults that were shown, and the stage or a check was changed
for each. The last row holds the cases that were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - ``METAL_REV`` values 8 to 15 can't be made on Metal1 to Metal3. Bit
       11's multiplexer was on island 8, whose only tie-high net,
       ``spare_i08_hi_0``, has Metal4 wire and two Via3 cuts, so
       ``connect ... tie_high`` for it stops in the stage. The spare search
       checked only the tie net of the spare's own inputs.
     - moderate
     - A spare counts as free under ``hold`` only while its island has a
       tie-high and a tie-low net with no wire on a held layer. Island 8 is
       passed over, and bit 11 takes island 5's multiplexer (457.6 um from
       its buffer). Island 16's multiplexer, the next candidate, has its
       output pin under held Metal2 wire, where the router finds no access point, and is listed as
       unusable in the change list.
     - ``make eco3`` (stage log), the tie nets of islands 5, 6, 7 and 10 on
       Metal1 to Metal3 alone in the 1.3 DEF
   * - M2
     - The stuck-at report listed the four tie cells that hold the used
       multiplexers' ``A1`` as logic, but their eight faults stayed in the
       spare class (``spare.tsv``), since the tie cells still match
       ``spare_i*``.
     - minor
     - ``--used`` takes the tie cells that hold a used spare's inputs out
       of the spare class too. Their faults and the multiplexers' count as
       logic: 29 detected, 8 tied by the tie cells and 3 proved redundant
       (``S`` stuck at 0 on bits 9 to 11, where ``A0`` and ``A1`` are both 0
       whenever ``S`` is 1).
     - ``make eco3-stuck-at``
   * - M3
     - Cases that held: ``_00576_`` depends on the ten ``data_word`` flops
       alone and is 1 only for the word of ``CONFIG`` over all 1,024 values;
       with every other state bit unknown, bits 8 to 11 of the read data
       are 0 for that word, so ``A0`` is 0 whenever ``S`` is 1 after reset,
       with a commit pending, after an ERROR response and in shift and
       capture, and no other register's read changes; the netlists of 1.2
       and 1.3 differ in the four multiplexers and the four buffer inputs
       alone. On the first build, ``ahb_hrdata[11:8]`` had setup slack of
       +2.751 ns slow (+3.957 ns in 1.2), +4.800 typical and +5.894 fast,
       and hold of +1.314 ns slow and +0.464 ns fast, against the 8.0 ns
       output budget on the 16 ns ``hclk``; ``_00576_`` carried 0.151 pF
       against the NOR2's 0.3 pF limit with a 1.916 ns slew against 2.507.
       ``METAL_REV`` = 2 moves bit 8's ``A1`` to a tie-low of island 10 and
       bit 9's to island 7's tie-high, four tie nets on Metal1 to Metal3.
       The 14 touched nets have no wire above Metal3 before or after, the
       worst antenna ratio on them is 35.4 against 200, and island 9's
       multiplexer output lies under the held Metal2 wire of ``_27488_``.
       The frozen bound of 14 is the 10 rerouted nets and the 4 new
       multiplexer outputs of the change list, and no cell changes.
     - none
     - none
     - ``make eco3-gate-read``, sign-off of ``signoff/txdfe_eco3.toml``
       (frozen, goals, slack, electrical, antenna)

Release 2.0
===========

Release 2.0 recovers power with clock gates on the register groups that
load in few cycles, and adds the revision fields (specification, Release
2.0). The plan, the patch series and the first 2.0 build were read against
the requirements apart from their writing. Five cases were worked: each new
gate in ``shift`` and ``capture`` with its test enable, chain position,
stuck-at faults and enable timing at both corners; a gated register after
each reset, at a notch update on a symbol boundary and on the AFE output;
hold and skew between gated and ungated flops; the power goal against the
breakdown; and the revision fields with the spare islands. The cases ran the
project's check scripts and timing queries on the first 2.0 layout. The
first rows are the faults that were shown, and the RTL, a document or the
flow was changed for each. The last row holds the cases that were worked
and held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The memory test through the chains fails on every SRAM: 2,048 of
       5,120 reads wrong on each, the first at the r1 of element 3 at
       address 0x000 (``ffffffffffffffff`` expected, 0 read). The read
       capture register now loads through a gate enabled by ``read_done``,
       a scan flop that each load sets to 0, so at the capture pulse the
       register keeps the shifted zeros instead of ``A_DOUT``. The r0
       reads passed only because of those zeros.
     - major
     - The capture gate is also enabled by ``test_mode``, so that every
       capture pulse takes ``A_DOUT`` as in 1.3 and the memory test runs
       unchanged. The specification's Release 2.0 section says so.
     - ``make memory-test TEST_ECO=rel2`` and its self-test
   * - P2
     - The plan counted 34 new gates. The patches add 44 (12 in the
       notches, 4 in the interpolator, 2 in the engine, 24 at the SRAMs and
       1 in the IFFT receiver), 74 in all against 30 in 1.3, and they draw
       0.12 mW.
     - minor
     - The specification gives 44 gates and their 0.12 mW.
     - ``make power-breakdown`` on 2.0's sign-off
   * - P3
     - The per-flop clock pin figure of 3.41 uW came from the engine's
       settings, whose clock runs in 75.3% of the cycles, and the plan then
       applied the engine's clock share to it a second time. A flop clocked
       in every cycle with constant data draws 4.27 uW (the notch settings).
       The sentence that put 23 mW on the clock pins and leaves counted the
       spare flops and the flops already gated.
     - minor
     - The specification and ``runs/011-power-breakdown.rst`` use 4.27 uW
       and give about 13 mW for the 2,900 ungated ``dsp_clk`` flops and
       3.4 mW for their leaves. The expected saving rises to 9.5 mW, which
       overstates the measured groups by about 1 mW.
     - ``make power-breakdown``
   * - P4
     - The integration notes described only 1.3's spare multiplexers for a
       metal revision, and their list of releases stopped at 1.3.
     - minor
     - The integration notes give 2.0's revision cells, how a metal
       revision of 2.0 is made, ``CONFIG`` in each release, 2.0's power
       and drop, and its chains.
     - none
   * - P5
     - The specification cited ``runs/012-release-2.0.rst``, which did not
       exist.
     - minor
     - The record is written with the release runs.
     - none
   * - P6
     - Cases that held. Every new gate takes ``scan_en`` as its test enable,
       and the scan shift passes on the 2.0 netlist (8 chains, 5,013 flops,
       no SRAM access with ``scan_en`` high). Stuck-at on the 2.0 netlist
       gives 94.30% fault and 97.74% test coverage; the gate faults of 38 of
       the 44 new gates are detected, those of the six capture gates show
       as SRAM data, and one test enable stuck at 0 (the second halfband's
       line gate) is not seen in the chain flush and counts as undetected.
       Timing of the gate enables at both corners: worst setup 2.181 ns
       (the IFFT gate, from ``ifft_tuser``) and worst hold 0.352 ns, and in
       ``shift`` and ``capture`` at least 22.29 ns of setup. Every patch
       loads its registers in the same cycles as the multiplexer it
       replaces, including ``held`` on a sample with the load strobe and the
       second halfband's clear on ``last_2``; the read capture register
       differs from 1.3's only between a reset and the first read, when no
       role reads it. The testbench passes its twelve runs on 2.0's RTL,
       and the four-state run passes on the RTL and the netlist. Gated and
       ungated flops arrive within 0.858 to 0.935 ns and 0.844 to 0.901 ns
       at the fast corner; the thinnest hold between them is ``ifft_tdata``
       to ``fill_data`` at +0.03 ns. The first build drew 23.96 mW, with
       flops 6.18 mW, the clock tree 1.79 mW and logic 0.59 mW below 1.3.
       ``CONFIG`` reads 0x0000100D on the netlist, and moving bit 8's
       reader onto the other tie of its pair reads 0x0000110D. The spare
       islands keep every point within 185.7 um of an island centre.
     - none
     - none
     - ``make rel2-signoff`` (scan shift, stuck-at, four-state, gate read,
       spare report), sign-off of ``signoff/txdfe_2_0.toml`` (slack,
       clocks, power)

Release 3.0
===========

Release 3.0 holds each symbol buffer in one 2048x64 SRAM, makes the SRAM
read a two-cycle path, lengthens the engine's pass and takes an outline of
its own (specification, Release 3.0). Its plan was read against the
requirements, the kit's datasheets and its Liberty and LEF views before any
layout, apart from its writing and without the RTL. Seven cases were worked:
each role's port use cycle by cycle with the read's free cycle, at every tap
count; the two-cycle path and its assertions in every mode, with hold at the
fast corner; the memory test through the chains on 2,048 words with the
hold in shift; the floorplan's arithmetic; the SRAM input paths of the
larger macro; the power goal; and the revision fields with the spares. The
first rows are the faults that were shown, each with its fix. The last row
holds the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - The power goal of 24.5 mW added 0.23 mW for the larger macro from
       the kit's write-through figures (156.4 against 118.1 uW/MHz), an
       operation the function never issues. On the kit's energy for each
       read and write (122.39 and 155.37 pJ against 91.83 and 110.92 pJ)
       and the workload's 33.4 M reads and 32.8 M writes a second, six
       1024x64 draw 6.70 mW and three 2048x64 9.18 mW, 2.48 mW more.
       Sign-off's figure of 0.66 mW for 2.0's macros is about a tenth of
       that, since the timer takes the macro's enable, write and read pins
       as independent when it weighs the Liberty's conditional energies.
     - medium
     - The goal stays sign-off's figure, as 2.0's did, and sign-off gives
       24.26 mW for 3.0 with 1.49 mW in the macros (2.0: 0.66 mW). The
       specification and the integration notes also give the macros'
       access power from the kit's energies (9.18 mW for 3.0, 6.70 mW for
       2.0), which the chip's budget should carry in place of sign-off's
       macro figure.
     - sign-off of ``signoff/txdfe_3_0.toml`` (``power``, ``goals``)
   * - Q2
     - The central region (0.80 mm2 between the macros and up to the
       notch) would hold about 0.53 mm2 of logic, 66.5%, if the channels
       held only the SRAM port logic (about 0.04 mm2), against 54.4% in
       2.0. The notch loop, the known critical path, sits there.
     - medium
     - No change. The placed and routed base build puts 0.070 mm2 of cells
       in channel 1 (49.5% of its area) and 0.054 mm2 in channel 2 (47.8%,
       most of it the clip engine), which leaves the central region at
       about 55%. Setup holds +1.60 ns after the flow's extraction and
       global routing overflows on 6 GCell edges by 7 tracks.
     - base build (``make rel3-base``), ``runs/013-release-3.0-floorplan.rst``
   * - Q3
     - The plan's read table said "no request" in ``R + 2``, the cycle
       that the engine's write takes at 13, 15, 19, 21 and 23 taps, where
       the forbidden request is the one in ``R + 1`` (it would reach the
       macro at ``E + 1``). The table also showed five cycles from request
       to sample at the engine, where the slot formula used six.
     - medium
     - The table gives ``R + 1`` as the cycle without a request and
       ``R + 2`` as free for one, and says that the engine's read latency
       counts from its read slot, one cycle ahead of the request. The RTL
       asserts ``mem_read |=> !(mem_read || mem_write)`` at each port,
       which is the ``R + 1`` rule.
     - sign-off ``bench`` on 3.0's RTL; ``make rel3-read-check``
   * - Q4
     - The clock gates open during reset, so an assertion that the capture
       enable is high only in the second cycle after a read fires in every
       cycle of a ``dsp_rst_n`` pulse in mid-traffic, which the testbench
       must drive.
     - medium
     - The read check starts three ``dsp_clk`` edges after ``dsp_rst_n``
       rises (when the reset synchronizer releases the buffer) and stops in
       test mode; it checks both directions (enable without a read two
       edges back, and a read without the enable).
     - ``make rel3-read-check`` (runs ``resets``, ``commit_reset`` and
       ``underruns`` drive the pulses)
   * - Q5
     - The plan's reason for the two-cycle read left out the SRAM clock's
       lead of about 1.25 ns over the flops at the slow corner, with which
       a one-cycle capture would keep about +0.55 ns, and didn't say where
       3.0's SRAM clock pins hang.
     - minor
     - The specification gives the lead, keeps the SRAM clock pins on the
       first net of the tree as in 1.0 to 2.0, and makes the read two
       cycles because the one-cycle margin would rest on one tap's
       insertion at one corner.
     - sign-off ``slack`` (setup and hold through ``A_DOUT``)
   * - Q6
     - The plan said that a write also changes ``A_DOUT``, which the
       datasheet's operation table and "SRAM accesses in test" contradict
       (only a read or a write-through does).
     - minor
     - The specification holds a write off in the cycle after a read
       because the macro's Liberty times ``A_CLK`` to ``A_DOUT`` at every
       edge, so the timer's two-cycle path matches the macro only then.
     - none
   * - Q7
     - The pass was "three cycles longer" than 2.0's at 13 taps; it is one
       (8,220 against 8,219), three a job.
     - minor
     - Corrected in the specification.
     - none
   * - Q8
     - The memory test's figures were 2.0's (1,024 words); on 2,048 words
       March C- takes 20,481 patterns and 20,482 loads.
     - minor
     - The specification and the integration notes give 3.0's figures from
       ``make rel3-memory-test``.
     - ``make rel3-memory-test`` and its self-test
   * - Q9
     - The plan gave no output pin windows. The notch's south edge borders
       the logic for only about 77 um before ``u_sram_2``'s keep-out, and
       2.0's 120 um window would put pins over the gap above ``u_sram_2``.
     - minor
     - The floorplan ends the window of ``afe_data[63:32]`` 5 um short of
       ``u_sram_2``'s keep-out (66.4 um for 32 pins, 15.4 um needed) and
       stops with a message if a smaller outline would close it; the
       specification gives every window, and the floorplan check holds the
       pins to them.
     - ``make rel3-check-floorplan`` and its self-test
   * - Q10
     - The plan didn't list where it departs from the earlier sections
       (six SRAMs, two to a buffer), and its metal revision rule ("one
       connection for each bit that it sets") is wrong for ``METAL_REV`` 1
       to 2, which moves two.
     - minor
     - The specification lists the departures as 3.0's alone and counts
       one connection for each bit that differs from the revision before.
     - none
   * - Q11
     - Cases that held. At every tap count from 13 to 25 the write lands 2
       or 3 cycles into its slot, and a job of 24,660 to 24,687 cycles
       leaves 913 to 940 cycles of the 25,600 before the drain's first
       boundary. The next pass's first read comes two cycles after the last
       write, and word 2,047 is written before the next pass reads it.
       Fill to engine and engine to drain end on a write; from drain to
       fill the capture is at ``E + 2`` and the fill's first write at
       ``E + 3`` at the earliest. The multicycle path keeps 8.8 ns of setup
       without the lead, and hold at the fast corner about 2.8 ns; shift
       and capture are single-cycle at 40 ns (9.6 ns needed). The hold in
       shift keeps ``A_DOUT`` still and test mode holds the capture gate
       open. The input setup and hold tables of the two macros agree
       within 0.5 ps. The outline estimate is 3.13 mm2 with channels of
       180.8 and 142.6 um, and channel 1 has about 430 tracks each on
       Metal3 and Metal5 for about 200 signals. ``CONFIG`` 0x0000200D
       decodes as intended, and 35 spare islands of 630 cells keep every
       logic point within 200 um.
     - none
     - none
     - sign-off of ``signoff/txdfe_3_0.toml``, ``make rel3-signoff``

Release 3.1
===========

Release 3.1 skips the engine's write-back of a word whose four corrections
are zero (specification, Release 3.1). The plan and the first patch of
``rel31/`` were read before any 3.1 layout, apart from their writing,
against the requirements, the Release 3.0 sections, the kit's Liberty of the
2048x64 and the patched sources. Eight cases were worked: bit-exactness
against the model with saturation, corrections that round to zero, every tap
count from 13 to 25 and the wrap; the port use cycle by cycle with skipped
writes; ``dsp_rst_n`` in mid-pass, shift with ECO 1's hold, the memory test
and test mode; the zero detect's timing; the power goals' arithmetic; the
capture assertion of ``rel3/05``; the planted faults; and the text against
the RTL. An engine-level testbench of the review's own ran ``symbol_buffer``
and ``cfr_engine`` against the model at each tap count. It is not part of the
project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - No check saw a word written when it could have been skipped. The
       output is the same either way, and the first patch's assertion
       looked at skipped words alone. A copy that never skips passed
       sign-off's bench on 16 of 16 items.
     - medium
     - The engine asserts that a word is written exactly when one of its
       four corrections, each taken from the correction register at its
       own cycle, is not zero. The SRAM access count on the final netlist
       must equal the reference model's count of the workload run (17,056
       writes and 41,790 reads).
     - fault ``skip_never`` of ``signoff/txdfe_3_1.toml``; ``make
       rel31-access-power`` and its self-test (one write more fails)
   * - R2
     - Neither power goal was derived, and both hold only for the
       workload's clipping. 6.70 mW allows about 2,150 engine writes a
       symbol (65% skipped); the workload leaves 1,363 (6.21 mW), but the
       testbench's cases at thresholds of 10,000 and below draw 7.2 to
       8.7 mW. Sign-off's weighting shows about a quarter of the real
       saving, through the enable and write probabilities.
     - medium
     - The specification derives both goals, states that the 6.70 mW goal
       is the workload's, and gives the threshold below which it fails.
       The access power is measured on the final netlist by the project's
       own check.
     - ``make writeback-count``; ``make rel31-access-power``; sign-off's
       ``power`` and ``goals``
   * - R3
     - The capture assertion of ``rel3/05`` fired falsely when
       ``test_mode`` and ``scan_en`` fell together while reads ran, since
       shift leaves its own bits in ``read_wait`` and ``read_done``. In the
       four-state simulator it also fired after a ``dsp_rst_n`` pulse
       shorter than a clock period just after a read. It checks
       ``read_done``, not the gate's enable pin, so a copy with the gate
       enabled by ``read_wait`` passes it.
     - minor
     - The two edges after test mode ends are left out. The testbench
       drives whole-cycle resets, so the short pulse is left as it is and
       listed. A fault in the gate's enable expression is caught by the
       testbench's data (11 of 12 runs) and by ``make rel31-read-check``,
       which binds at the gate's pins.
     - sign-off's bench with the fault ``capture_early_bench``; 3.0's
       netlist unchanged (8ae4e469...)
   * - R4
     - The assertion that a write comes only in a pair slot could never
       fail, by the slot and write registers' own equations, and the plan
       counted it as a guard.
     - minor
     - Removed, and replaced by R1's assertion.
     - none
   * - R5
     - Three places where the text and the RTL disagreed: without extra
       result stages the last lane's flag is not registered; the SRAM pin
       gates open in shift, not in test mode; the revision table had no
       3.1 row.
     - minor
     - The specification and the interface are corrected.
     - none
   * - R6
     - The six new flops join the ``dsp_clk`` chains, so 3.1's chains and
       memory test length differ from 3.0's, which the plan said were
       unchanged.
     - minor
     - The chip's test program comes from 3.1's scan description
       (``views/3.1/txdfe_scan.txt``), and the figures come from 3.1's own
       memory test run.
     - ``make rel31-memory-test``
   * - R7
     - Nothing built or signed off 3.1 in the reviewed tree, and the
       top-level testbench runs at 13 taps only, so no project run compiles
       the flag logic for 0 or 2 extra result stages.
     - minor
     - ``make rel31-*`` and ``signoff/txdfe_3_1.toml`` build and sign off
       3.1. The other tap counts stay covered only by the review's own
       engine testbench, and are listed as open.
     - ``make rel31-signoff``
   * - R8
     - Cases that held. The skip is bit for bit the model's at every tap
       count from 13 to 25, with saturation, corrections that round to
       zero, one changed lane a word, all words skipped and none, and the
       wrap (63 cases in two simulators, buffer words and each pass's write
       count equal to the model's). Job lengths match the specification's
       table, and 28 runs with ``dsp_rst_n`` in mid-pass passed. No access
       lands in the cycle after a read, the next pass's first read follows
       the last slot, and ``clip_done`` rises with the index at zero
       whether the last word is written or skipped. ``rel3/05`` adds no
       logic. The new paths keep 7.4 to 8.3 ns of setup on the synthesized
       netlist and the subtract loses 0.35 ns, off the engine's worst path.
       The planted faults fail 9 of 12 runs at the assertion and, with it
       vacuous, 9 of 12 on the data; the early capture fails 11 of 12.
     - none
     - none
     - sign-off of ``signoff/txdfe_3_1.toml``, ``make rel31-signoff``

Release 3.2
===========

Release 3.2 keeps 3.1's floorplan and netlist and adds a placement plan that
holds the clip engine, the read sample registers and buffer 2's SRAM
interface in boxes during global placement (specification, Release 3.2). The
placement plan and its description were read against the requirements and
the Release 3.0, 3.1 and 3.2 sections, and worked on the plan's one probe on
3.1's netlist, which stops at global route. We compared that probe with 3.1's
base build at the same steps (placement and global route), and with 3.1's
routed build and sign-off figures where a goal needs them. Our own probes
were the unit and density report, the mouth crossing count and the spare
grid on both placements, the worst setup paths with their cell places under
ideal clocks (placement estimates and global-route parasitics, slow corner,
functional mode), the scan chains' wire from the chain order, and the signal
wire weighted by 3.1's sign-off activity. No clock tree, detailed route,
hold analysis or sign-off was run on the plan, so hold, the route-stage
mouths, the fill margin at +20% capacitance and both power figures are
unmeasured. The fix and test columns say what was done and which run shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The fill-margin path, which the release was made to mend, gets worse.
       From ``u_port_2.issue_q[3]`` to the read samples the setup slack is
       2.389 ns on the plan's placement against 2.601 ns on 3.1's (ideal
       clocks), and 3.312 against 3.607 ns on global-route parasitics. The
       plan holds the port's named registers in channel 2 but not the
       unnamed lane-select decode, which the placer leaves west of the
       mouth. The select now runs from ``issue_q[3]`` at (1450, 96) out to
       (1297, 149) and (1313, 213), back into the channel to the lane
       multiplexers at (1754, 134), and out again to the read samples at
       (1051, 459), crossing the mouth three times. The register's
       clock-to-output rises from 0.373 to 0.564 ns on that load. The
       specification's +1.2 ns at +20% capacitance rests on no figure.
     - serious
     - Done in the plan after the review (``bc6804e``): buffer 2's region also
       takes the lane selects and multiplexers that its wrapper and port alone
       drive (255 cells), found forward from their outputs. The fill margin
       itself stays open (``fill_margin_3_2``): its last endpoints are adder
       chains with clock skew against them, not this path.
     - Attempt 2's layout (``runs/017-release-3.2-plan.rst``): from
       ``u_port_2.issue_q[3]`` the worst path keeps +2.795 ns at +20%
       capacitance on the flow's extraction (3.1: +0.647 ns), with the select
       in channel 2; ``make rel32-plan-goals`` reports the fill margin OPEN at
       +0.884 ns on the flow's extraction, and at +1.013 ns on sign-off's in
       the release run (``runs/018-release-3.2.rst``)
   * - P2
     - Buffer 2's region is exclusive, so channel 2 stands empty and the
       rest of the die fills up. The region (749.5 x 142.1 um) holds 162
       cells of 10,157 um2, 9.8% in global placement. Cell density in
       channel 2 falls from 47% to 12%, and rises elsewhere: the central
       column beside the notch from 52% to 58%, channel 1 from
       52% to 58%, and the strip under the notch's south edge (x 1,299 to
       1,376 um, y 594 to 794 um) from 52% to 59%. About 94,000 um2, 9% of
       the free area, stands idle, so the rest of the logic is placed at 57%
       of its area, and at about 59% with the routed cell area, against the
       specification's 54%. At the AFE output window
       the global route's tightest area, (1,296, 792) to (1,325, 821) at
       the inner corner, asks for 98% of what detailed routing fills with
       ease (3.1: 92%), and 25 tracks pass 115% (3.1: 16). In a 40 um strip
       under the notch's south edge Metal3 rises from 66% to 74% and Metal5
       from 42% to 50%. Channel 1's mouth goes from 53% to 64% on Metal5.
       3.1 gained 4 points between global route and the route stage (89% to
       93% on channel 2's Metal3), which the probe did not reach.
     - serious
     - Kept, with its cost stated in the specification: any other logic in
       channel 2 adds nets across its mouth. A probe without buffer 2's region
       put about 23,000 um2 of the commit, register and notch logic into the channel
       and took its mouth to Metal3 95% at global route. The rest of the logic
       stands at about 57% of its area.
     - Route stage of attempt 2: channel 2's mouth 71%, 70%, 26%, 49% and
       channel 1's 85%, 84%, 51%, 70% on Metal2 to Metal5; routed with no
       violation; the AFE window was not measured apart
   * - P3
     - The wrapper does not stand by its SRAM's pins, which is the box's
       stated reason. ``u_sram_2``'s ``A_DIN`` pins run from x = 1,384 to
       2,162 um, and its control pins lie near x = 1,770 um. In the probe
       the 64 ``din_q`` registers span only x = 1,424 to 1,802 um, 186 um
       from their pins on average and up to 420 um (``din_q[62]``), against
       55 um in 3.1. No register stands under the east 360 um of the pin
       edge. ``ren_q`` is 379 um from ``A_REN`` (3.1: 20 um), ``men_q``
       148 um (30 um) and ``wen_q`` 133 um (45 um). Only ``addr_q`` comes
       closer (236 um against 3.1's 1,741 um from channel 1). The
       registers' inputs come from the multiplexers that the plan leaves
       outside, so the placer pulls every register toward the mouth. Hold at
       the SRAM pins was not probed. With ``addr_q`` close to its pins,
       ``A_ADDR`` loses most of its wire delay and its hold comes near that
       of ``A_DIN``, which 3.1 met with 0.15 ns at the fast corner and no
       wire.
     - medium
     - Partly done: the lane multiplexers and selects now stand in the channel
       (P1), which draws the wrapper's read registers along the pin edge. No
       box per pin group was drawn.
     - Hold at the SRAM pins in the release run of 3.2 (path report of ``make
       rel32-signoff``, ``runs/018-release-3.2.rst``): the write and address
       paths into the macros keep +0.145 ns at the fast corner (3.1: +0.165
       ns), worst at ``u_sram_2``'s ``A_DIN[31]``, and sign-off's hold is met
       at every corner and mode, +0.046 ns at the fast corner over the whole
       design; the wrapper registers' distance from their pins was not
       measured again
   * - P4
     - The engine's box takes the south edge where the floorplan brings in
       AHB-Lite, ``irq``, ``hclk``, ``hresetn`` and the test and scan ports
       (x = 794.5 to 1,370.8 um, all of it inside the box's x = 789.5 to
       1,375.8 um). The logic behind those ports moves north: the centre of
       ``u_regs`` from y = 433 to 621 um, that of ``u_status`` from 381 to
       595 um, and every port net crosses 444 um of the engine's box. In
       the box the gcells at capacity grow from 544 to 818 on Metal2 and
       from 155 to 283 on Metal4, and Metal4's use from 53% to 63%.
     - medium
     - Kept: the AHB-Lite registers stand above the engine, as they stood above
       it in 3.0 and 3.1 (433 um up in 3.1), and the engine's box is now sized
       at half fill (492 um), which leaves its rows about the room that they
       had in 3.1.
     - The release run of 3.2 (path report of ``make rel32-signoff``,
       ``runs/018-release-3.2.rst``): AHB-Lite inputs +5.199 ns of setup at
       the slow corner and +0.047 ns of hold at the fast, outputs +4.154 ns
       and +0.280 ns (3.1's output setup +4.052 ns). The ``hclk`` tree grew
       from 5 to 7 levels and its registers' mean latency at the slow corner
       from 1.942 to 2.263 ns
   * - P5
     - Cells added between the two global placements join no region and
       are kept out of every region in the second. The scan-enable tree
       (665 buffers) is built by location after the first placement, and
       the timing-driven placement adds 15,680 um2 of buffers. All 1,120
       engine flops lie in the box (3.1: 771), but only 21 scan-enable
       buffers do (3.1: 193), so the engine's scan-enable nets come in from
       outside its box. Legalization then moves a cell up to 239.7 um
       (3.1: 90.6 um), against the specification's statement that the
       placed units move only as far as legalization takes them.
     - medium
     - Done (``bc6804e``): cells added between the two placements join a region
       whose cells are all their loads; 192 scan-enable buffers join the
       engine's.
     - ``make rel32-place``: the placement log lists the cells that join each
       region; the largest legalization move was not measured again
   * - P6
     - The power goal is not shown and the wire budget behind it is not
       derived. The goal leaves 0.252 mW (1.1%) over 3.1's 23.248 mW.
       Legalized HPWL rises by 7.0% (1,446,965 against 1,352,589 um). The
       signal wire of both placements, weighted by 3.1's sign-off activity
       at 0.175 fF/um and 1.2 V, gives 2.464 mW against 2.284 mW, 0.18 mW
       more on HPWL alone, before the clock tree and the routed detours. Part
       of it is the drain's samples (P7). The SRAM access power is 3.1's
       6.212 mW, since the netlist and the access count are unchanged, and
       the utilization check passes at 53.74% with the same cells.
     - medium
     - Measured: attempt 2 draws 23.427 mW in sign-off's power check (3.1:
       23.248 mW), 0.18 mW more, as the estimate said. The fill-margin ECO of
       attempt 3 was not taken into the release because it drew 23.594 mW
       (sizing alone) or 23.815 mW (with buffers).
     - ``make rel32-signoff`` (``power`` at most 23.5 mW); ``make rel32-access-
       power`` (the access count is 3.1's)
   * - P7
     - The drain's read samples are held with the engine's in the central
       box, at (1,052 to 1,113, 444 to 504 um), while the drain stays at
       the west end of channel 1 (centre of ``u_drain`` at (413, 675)).
       Every drain sample now goes from its SRAM to the centre and back,
       about 750 um each way more than in 3.1, where the registers stood at
       channel 1's mouth, by (600, 743). The box's description also puts
       it halfway between the channels' open ends. The midpoint of the two
       mouths is (1,083, 396) and the box's centre is 78 um above it.
     - minor
     - Done: the drain's samples are held in a box of their own at channel 1's
       open end (attempt 2, ``2df30df``), and the engine's sample joins the
       engine. With the drain's samples at the drain (attempt 1) the drain drew
       them to x = 244 um and buffer 2's read path kept only +0.829 ns at +20%
       capacitance.
     - Attempt 2: from ``u_port_2.issue_q[3]`` to ``drain_read_sample[8]``
       +2.795 ns at +20% capacitance
   * - P8
     - Three figures of the plan have no derivation. The engine's box is
       sized at 55% (``engine_fill``) and is 56% full after placement, and
       the spare grid's three
       sites in the box are then 86% to 98% full within 10 um of their
       centres (3.1: at most 83%). An island takes 288.5 um2, and the
       placement margin of the spare grid is 10 um. The mouth's blockage
       (``mouth_depth``, 40 um) is sized to the window that the mouth goal
       measures, so the goal partly measures the blockage. The
       read samples' box of 60 um is not derived either.
     - minor
     - Done in the specification and the plan's comments: the engine's box is
       sized at half fill, the share of its rows in 3.1's central column; the
       drain samples' box at 40 um; the mouth's blockage is the window where
       every net between the column and channel 2 crosses, and the plan places
       no other cells there. The mouth figure ahead of the open end was not
       measured.
     - ``make rel32-signoff`` (spare report: every logic cell within 200 um of
       an island)
   * - P9
     - The specification cites a run record of the plan and its probe by
       file name, and that record is not in the tree (``runs/`` ends at
       016). The hold goal and the route-stage mouth goal are stated as if
       measured, but the probe has neither.
     - minor
     - Done: ``runs/017-release-3.2-plan.rst`` holds the diagnosis, the probes,
       this review and the three attempts; the goals are given with their
       measured figures and the fill margin as open.
     - none
   * - P10
     - Cases that held. Channel 2's mouth comes from 81%, 89%, 43% and 82%
       to 70%, 68%, 26% and 45% at global route, and the nets with a guide
       in it fall from 439 to 73 on Metal3, since about a quarter of the
       engine's cell area had stood in the channel. The engine's worst path keeps 1.030 ns on the
       placement (3.1: 0.815 ns) and 1.009 ns on global routes (3.1:
       1.027 ns). From ``u_sram_2``'s read registers to the read samples the
       path keeps 4.974 ns (3.1: 4.473 ns), and the paths into the three
       wrappers' registers keep at least 3.2 ns. The scan chains keep 3.1's lengths
       (three of 592 and four of 591 on ``dsp_clk``, 429 on ``hclk``), the
       floorplan check passes every chain, and their wire falls from 123.8
       to 115.0 mm with 28 hops over 200 um against 69. The spare grid still
       reaches every logic cell (185.5 um at most), and no island centre
       falls in the mouth's blockage, the nearest being 58.6 um east of it.
     - none
     - none
     - ``make rel32-check-floorplan-place``; ``make rel32-scan-shift`` in
       sign-off's run
