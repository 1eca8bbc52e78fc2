==========================================
006 Hand-off closure: crossings and mouths
==========================================

A reading of the signed-off block for hand-off found the test modes'
crossings untimed for hold, channel 1's mouth near full, the short-reset
guards undriven and figures that no record held (``doc/design_review.rst``,
H1 to H6). This record covers the layout runs that settled them and the
sign-off that followed.

Crossings in the test modes (H1)
================================

The tester pulses ``dsp_clk`` and ``hclk`` from one edge in ``shift`` and
``capture``, but the constraints exempted the crossings from hold in every
mode. With the exemption limited to ``func``, the layout of 9c01c08 showed
the race at once (``make crossing-report CROSS_MODE=capture``, flow
parasitics, fast corner)::

   crossing hold: hclk to dsp_clk: 297 endpoints, worst slack -0.338 ns, 297 negative
   crossing hold: dsp_clk to hclk: 50 endpoints, worst slack 0.599 ns, 0 negative

The worst path runs from a staging register straight into the commit's hold
register, with ``hclk`` at its registers 0.384 ns after its port and
``dsp_clk`` at 0.915 ns. Hold repair in all three modes, with the trees as
they were, added 890 cells, nearly all of them on these paths. The clock
tree stage now first brings the ``hclk`` registers to the mean arrival of
the ``dsp_clk`` registers with ``sg13g2_buf_2`` at the ``hclk`` root, and then
repairs hold in func, shift and capture at both corners. On the netlist of
9c01c08 that took 13 buffers and left 53 hold cells. The fix of H3 changed
the RTL, and on its netlist the final run took 11 buffers and 301 hold cells
(67 ``dlygate4sd2_1`` and 234 buffers, none at an SRAM input). The new
layout at the fast corner, flow parasitics::

   crossing hold: hclk to dsp_clk: 297 endpoints, worst slack 0.232 ns, 0 negative
   crossing hold: dsp_clk to hclk: 55 endpoints, worst slack 0.034 ns, 0 negative

Clock latency from port to the registers' mean arrival (``make clock-skew``,
unit derates, flow parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``dsp_clk`` registers
     - SRAM clock pins
     - ``hclk`` registers
     - ``dsp_clk`` register spread
   * - slow
     - 2.027 ns
     - 0.776 ns
     - 2.077 ns
     - 0.175 ns
   * - fast
     - 0.791 ns
     - 0.295 ns
     - 0.861 ns
     - 0.061 ns

The SRAMs are clocked 1.25 ns (slow) and 0.50 ns (fast) before the
registers. Port registers lie within 0.115 ns (slow) and 0.047 ns (fast) of
their clock's mean.

Channel 1's mouth (H2)
======================

Mouth figures are the share of each layer's global-route capacity used in
the 40 um at the open end of a channel. Channel 1 was at Metal3 99% and
Metal5 91% in the route stage's global route of 9c01c08, and is at 103% and
98% in the final run. ``make mouths`` now tells which nets use a mouth. Of
the 253 nets with a Metal3 guide at channel 1's mouth in the final run,
about 115 reach registers of the ``u_sram_2`` and ``u_sram_3`` wrappers or
their ports, 107 join only flat cells (the word packing and port
multiplexers between those registers and the central region), 18 reach
``u_ifft_rx`` and 11 only the engine. The congestion map shows Metal3 and
Metal5 full along the whole length of channel 1, not only at its mouth,
while channel 2, about twice as high, carries 377 such nets at 81%.

Five layouts were tried on the same netlist; none is kept:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change
     - Channel 1 mouth, Metal2/3/4/5
     - Cost
   * - As built (9c01c08, trial global route)
     - 93, 99, 62, 87%
     - setup +1.056 ns at global route
   * - IFFT pins in the 15 um gap between ``u_sram_2`` and ``u_sram_1``,
       Metal3 and Metal5, port buffers at the gap's east end
     - 91, 95, 59, 79%; channel 0 up to 82% on Metal3
     - setup -0.130 ns (``ifft_tvalid`` to ``u_ifft_rx``)
   * - The same, with channel 1 5 um higher than channel 0
     - 89, 102, 55, 94%
     - setup -2.774 ns
   * - IFFT pins on Metal5 over ``u_sram_3``'s pin edge between its straps,
       port buffers at the mouth
     - 92, 102, 55, 99%
     - none
   * - Channel 1 12 or 20 um higher than channel 0 (route stage)
     - 92, 107, 66, 101% and 91, 101, 53, 96%
     - channel 0 up to 85% on Metal3
   * - Cell density held to 40% or 60% in the mouth's last 80 um
       (route stage)
     - 84, 103, 56, 99% and 85, 103, 57, 99%
     - none
   * - Scan chains ordered one region at a time
     - 90, 98, 59, 85%
     - none (chain links through the mouths 4, 6, 13 became 1, 5, 14)

A taller channel draws more of the placer's logic into it, a density cap
pushes cells out but sends their wires through the mouth, and the IFFT
stream is a small share of the load. The new netlist of the H3 fix moved
the figures by a few points more. The mouth stays as built and open in
``signoff/pending``. What an ECO there can still use, on the final routed
layout (``make mouths``)::

   channel 1 mouth (x 749.5 to 789.5 um): routed wire against the layer's tracks
     Metal2:     1016 um of     5605 um of track,  18%
     Metal3:     4097 um of     6406 um of track,  64%
     Metal4:     1156 um of     5605 um of track,  21%
     Metal5:     4401 um of     6406 um of track,  69%
     channel between the halos: 30977 um2 of logic cells (58% of 53100 um2), 19909 um2 of fill cells free for an ECO

The global router holds back half of Metal3's tracks (adjustment 0.5), so
its 100% is about half of the tracks in wire; the routed wires take 64%.
About 19,900 um2 of fill, room for over a thousand delay cells, is left in
channel 1.

The ECO stage now repairs hold to 0.05 ns. On the layout of the sign-off
timing run before the H3 fix, and on sign-off's parasitics of that layout,
its timer read fast hold up to 0.020 ns above sign-off's (func 0.061
against 0.041 ns), and on the flow's own extraction 0.027 ns above (0.068
ns). ``make eco`` on that layout added one cell and raised capture-mode
fast hold from 0.041 to 0.081 ns, with no router violation. It is not part
of the signed-off flow, since nothing fails.

Short resets (H3)
=================

Reset pulses swept across both handshakes at the end of four bench runs
(``doc/verification.rst``) found one case that no guard covered: a
``dsp_rst_n`` that began after the load, while the acknowledge crossed to
``hclk``, left the reset values in the shadows with ``DONE`` set. The RTL
now holds ``commit_done`` low while ``u_dsp_reset_hclk``, a reset
synchronizer on ``hclk`` cleared by ``dsp_rst_n``, reports the dsp side in
reset. The fault check applies four patches, one per guard, and each fails
its run (4 of 4). Removing the status request's low time shows at no port
and is listed, not applied.

The RTL change cost two flops and a gate, but synthesis mapped the new
netlist differently: 31,417 logic cells against 32,590 (synthesis's own
count, in ``tools/README.rst``: 32,673 cells and 2,092,175 um2 against
34,019 and 2,099,833, met by its estimate with 0.07 ns to spare against
0.00). The routed cell area is 0.633 mm2,
53.7% of the free area, against 0.637 mm2 at RTL freeze.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of e07af77, in
a folder beside the locked limits, rebuilt the block in an empty build
folder and ran the project's checks and the whole sign-off in 39 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  crossings    10 of 10 items passed, 257 s
   PASS  slack        63 of 63 items passed, 389 s
   PASS  lvs          10 of 10 items passed, 999 s
   PASS  drc          3 of 3 items passed, 2041 s
   PASS  faults       4 of 4 items passed, 65 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, record

A first clean run at efcda84, before the H3 fix, had passed every check
but ``record``, whose excepted endpoints had moved with the test-mode
crossings.

The project's own checks in the same run as above::

   SCAN SHIFT PASS: 8 chains, 5007 flops, build/flow/6_final.v
   FOUR STATE PASS
   clock skew: port registers within the limits at slow
   clock skew: port registers within the limits at fast
   PASS  utilization 53.72% with 3.0% growth (target 54 +- 2.0)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 9c01c08
     - e07af77
   * - Setup slack, slow, func
     - +1.333 ns
     - +1.455 ns
   * - Hold slack, slow / fast, worst mode
     - +0.212 / +0.032 ns
     - +0.262 / +0.057 ns
   * - Setup slack, shift and capture, slow
     - +8.14 ns
     - +22.08 ns
   * - Clock latency, clock skew, port skew (sign-off's figures)
     - 2.345, 0.213, 0.134 ns
     - 2.084, 0.178, 0.119 ns
   * - Cell area, power, static IR
     - 0.637 mm2, 33.2 mW, 0.069%
     - 0.633 mm2, 32.5 mW, 0.070%
   * - Excepted endpoints
     - 2,088
     - 706
   * - Coverage, mutants
     - 100%, 99.4%; 27/30, 19/20
     - 100%, 99.4%; 27/30, 19/20

The setup of the test modes rose because the clocks' crossings are now
ordinary 40 ns paths and no longer bounded to 9.435 ns; the excepted
endpoints fell for the same reason. The four surviving mutants are the same
as before.

Worst paths
===========

``make path-report`` times the final database on sign-off's parasitics, a
mode and corner a session. Setup at the slow corner in func (slack, start,
end)::

   dsp_clk, register to register     1.454  u_interp.u_hb1.line[273] -> u_interp.u_hb1.u_phase.sum_q[18]
   notch recursion                   1.567  u_notch.u_notch_3.partial_carry_q[3] -> u_notch.u_notch_3.accumulator_q[23]
   SRAM read                         2.079  u_buffer.u_sram_1.u_macro/A_DOUT[63] -> u_buffer.u_sram_1.rdata[63]
   SRAM write and address            6.169  u_buffer.u_sram_5.men_q -> u_buffer.u_sram_5.u_macro/A_MEN
   IFFT in                           2.013  ifft_tvalid -> u_ifft_rx.framing_count[15]
   IFFT out                          3.242  u_ifft_rx.ifft_tready -> ifft_tready
   AFE out                           4.652  u_interp.afe_data[58] -> afe_data[58]
   AHB in                            4.650  ahb_haddr[4] -> u_regs.refused
   AHB out                           3.792  u_regs.data_word[2] -> ahb_hrdata[3]
   crossing hclk to dsp_clk          8.289  u_regs.g_notch[3].b2[0] -> u_commit.hold_notch[147]  (max delay)
   crossing dsp_clk to hclk          8.581  u_status.request -> u_status.u_sync_request.meta      (max delay)

Hold at the fast corner, func (capture and shift alike, with the crossings
added)::

   AHB in                            0.057  ahb_hwdata[4] -> u_regs.g_coef[3].value[4]
   dsp_clk, register to register     0.091  u_commit.shadow_coef[75] -> u_engine.u_datapath.wrap_q[0][15]/SCD
   scan in                           0.092  scan_in[3] -> u_buffer.u_roles.role_q[2][1]/SCD
   SRAM write and address            0.129  u_buffer.u_sram_0.din_q[13] -> u_buffer.u_sram_0.u_macro/A_DIN[13]
   crossing hclk to dsp_clk          0.182  u_regs.g_notch[0].a[0] -> u_commit.hold_notch[32]          (capture)
   crossing dsp_clk to hclk          0.071  u_status.hold_framing[6] -> u_status.copy_framing[6]       (capture)

The worst path of ``shift`` and ``capture`` at the slow corner is a reset:
``dsp_rst_n`` to ``u_buffer.u_sram_2.rdata[15]/RESET_B`` at +22.08 ns. The
register names drop the synthesis suffix (``$_DFF_PP0_`` and the like).
The SRAM read path, the one the early SRAM clock helps, keeps 2.08 ns; the
tightest logic is the halfband and the notch recursion.

Pictures
========

``runs/images/006-mouths-before.png`` and ``006-mouths-after.png`` are the
congestion maps of the route stage before and after this work, drawn by
``scripts/congestion_map.py`` from the flow's ``route_congestion.tsv``. The
README picture (``make picture``) shows the routed block with each unit's
cells. The IFFT stream enters channel 1 from the west and ``u_ifft_rx`` sits
at the channel's inner end. The clip engine fills the south of the central
region and reaches into channel 2's mouth, which it shares with buffer 2's
logic. The commit, status and AHB registers sit in the middle, about 300 to
700 um north of the AHB pins, so the read data crosses the engine's area.
The output path runs north from the drain through the notches to the
interpolator, which lies against the notch's west edge beside the AFE pins.
Buffer 0's channel is the farthest from the logic.
