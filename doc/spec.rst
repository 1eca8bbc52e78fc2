=========================
TXDFE block specification
=========================

The TXDFE is the transmit digital front end of one VDSL2 line (profile 17a).
It takes real time-domain symbols from the IFFT, reduces their crest factor by
clipping and filtering, removes four amateur bands with programmable notches,
interpolates by four and hands four samples at a time to the AFE interface.
The chip carries four copies, so the block is hardened once as ``txdfe`` on
IHP SG13G2 and handed over as a macro. Ports and registers are listed in the
interface document (TXDFE interface). This document gives the behaviour, the number formats and
the physical plan.

Rates
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``dsp_clk``
     - 105.984 MHz, period 9.435 ns
   * - ``hclk``
     - 62.5 MHz, asynchronous to ``dsp_clk``
   * - Sample rate into the notches
     - 35.328 MS/s, one sample every third ``dsp_clk`` cycle
   * - Symbol
     - 8,192 samples plus a 640-sample cyclic prefix, 8,832 samples
   * - Symbol period
     - 8,832 x 3 = 26,496 cycles (4,000 symbols per second)
   * - Output
     - 141.312 MS/s, one 64-bit word of four samples every third cycle

Every sample in the buffers, the engine and the notches is 16-bit two's
complement. ``sat16(v)`` limits an integer to -32,768 to 32,767 and
``satN(v)`` to the N-bit two's complement range. ``>>`` is an arithmetic
shift right (rounding towards minus infinity), so ``(v + 2^(k-1)) >> k``
rounds half up.

Data path
=========

::

   ifft_* -> ifft_rx -> symbol_buffer (3 x 2 SRAM) <-> cfr_engine
                              |
                              +-> ce_drain -> notch_bank -> interp -> afe_*
   ahb_* -> ahb_regs (hclk) -> config_commit -> shadows (dsp_clk)

Input framing
-------------

Each accepted beat (``ifft_tvalid`` and ``ifft_tready`` high) carries two
samples, the first in ``ifft_tdata[15:0]``. A symbol is a beat with
``ifft_tuser`` high followed by exactly 4,095 beats with ``ifft_tuser`` low.
Sample ``2m`` of the symbol is the first sample of beat ``m``.

* A beat with ``ifft_tuser`` high always starts a new symbol. If the previous
  symbol had fewer than 4,096 beats, its partial data is discarded and the
  new symbol fills the same buffer from sample 0.
* A beat with ``ifft_tuser`` low that is not part of a symbol (before the
  first start, or after a symbol's 4,096th beat) is accepted and dropped.
* Each discarded partial symbol and each dropped beat adds one to the
  framing count (``FRAMING_COUNT``, 16 bits, saturating).

``ifft_tready`` is low while ``dsp_rst_n`` is asserted and for at most five
``dsp_clk`` cycles after its release, and while no buffer is free to fill. It
is otherwise high, also for beats that will be dropped.

Symbol buffer
-------------

There are three buffers. Buffer ``k`` is SRAMs ``2k`` and ``2k+1``. SRAM
``2k`` holds samples 0 to 4,095 and SRAM ``2k+1`` samples 4,096 to 8,191,
four samples to a 64-bit word: word ``w`` holds samples ``4w`` to ``4w+3``,
sample ``4w`` in bits 15:0. The fill writes one word every two beats.

Each buffer is in one of the roles free, filling, ready to clip, clipping,
ready to drain and draining. Roles change on events only:

#. A free buffer becomes the filling buffer when none is filling. Buffers are
   taken in the order 0, 1, 2, 0 after reset.
#. The filling buffer becomes ready to clip when the symbol's last word has
   been written. This is the fill completion of that symbol.
#. The engine takes the oldest buffer that is ready to clip whenever it is
   idle.
#. A clipped buffer becomes ready to drain when the third pass's last word has
   been written.
#. The drain takes the oldest buffer that is ready to drain at a drain
   boundary only.
#. A drained buffer becomes free when its last read has been issued.

Every hand-over waits until the previous owner's last access has passed the
SRAM's input registers, so the new owner never sees a stale word.

Drain schedule
--------------

The drain is the only timed role. It is stopped after reset. When a symbol's
fill completes while the drain is stopped, the drain starts exactly 25,600
cycles later (its first boundary). While it runs, boundaries follow every
26,496 cycles. At each boundary:

* If a buffer is ready to drain, the drain sends its symbol during the next
  26,496 cycles.
* Otherwise, if a later symbol is filling (at least one of its beats has been
  accepted) or is ready to clip or clipping, this is an underrun. The drain
  sends the flush (below), then nothing for the rest of the period, and adds
  one to ``UNDERRUN_COUNT`` (16 bits, saturating). The next boundary follows
  26,496 cycles later.
* Otherwise the pipeline is empty. The drain sends the flush and stops, and
  nothing is counted. The next fill completion starts it again as above. The
  drain counts as stopped from this boundary on, while its flush is still
  being sent.

The 25,600 cycles leave about 860 cycles of slack for a late IFFT and for the
clip job, which takes at most 3 x (8,192 + 2h + 30) cycles, 24,738 at 25
taps and 24,702 at 13.

From release 3.0 on, a burst's first valid word comes 25,637 ``dsp_clk``
cycles after the last accepted beat of its first symbol (release 2.0:
25,636). The first word of every later symbol or flush comes a whole number
of 26,496-cycle periods after it, flushes that start a burst included.

Cyclic extension and drain order
--------------------------------

The drain sends one sample every third cycle: samples 7,552 to 8,191 of the
symbol (the 640-sample cyclic prefix), then samples 0 to 8,191. The prefix
starts on a word boundary (7,552 = 4 x 1,888). The first sample sent of each
symbol carries the symbol-start flag.

Flush
-----

When the drain has no symbol to send at a boundary (underrun or empty
pipeline), it sends 64 zero samples at the same pace, so that the last
symbol leaves the halfbands whole (their delay is 14 samples and their span
31). Their output words are valid. A notch with poles near the unit circle
rings for longer than the flush, and its tail is cut when the state clears
(to 27% of its level at a pole radius of 0.98). After the flush every notch and halfband state is cleared to zero, and
``afe_valid`` stays low until the next symbol. The symbols sent between two
flushes form a burst. Each burst starts from zero filter
state, so its output depends only on its own symbols and settings. A burst
ends with every flush, after an underrun too.

Clip-and-filter engine
----------------------

A job clips one buffer in three passes. At job start the engine copies the
threshold ``T`` and the coefficients ``c[0..h]`` from the shadows, with
``h = (CFR_TAPS - 1) / 2``, so a symbol is never clipped with two settings.
``CFR_TAPS`` is a parameter, odd, 13 to 25. It is 13 in this design, the
value whose first synthesis came nearest the planned 32,000 logic cells
(32,596 at 13, 32,645 at 15 and 33,841 at 17, buffers and ties aside).

Each pass computes, for every ``n`` from 0 to 8,191, from the pass's input
``x``:

::

   clip(v)  = min(max(v, -T), T)
   r[n]     = x[n] - clip(x[n])                                    (17 bits)
   f[n]     = (c[0] r[n] + sum_{k=1..h} c[k] (r[(n-k) mod 8192] + r[(n+k) mod 8192]) + 1024) >> 11
   x'[n]    = sat16(x[n] - f[n])

``T`` is unsigned, 0 to 32,767. Each ``c[k]`` is 12-bit two's complement in
units of 2^-11. The sum is exact. The output of pass 1 is the input of pass
2, and so on, and the third pass's output is written back for the drain. With
the reset settings (``T`` = 32,767, every ``c[k]`` zero) a job leaves every
sample unchanged.

The pass reads and writes the buffer in place at one sample per cycle. It
first reads the last ``h`` samples to prime the residue line, and keeps
``r[0]`` to ``r[h-1]`` in registers to flush the line after sample 8,191, so
the circular wrap costs no extra SRAM traffic. A pass starts only after the
previous pass has written its last word. One pass takes at most
8,192 + 2h + 30 cycles.

Notch bank
----------

Four notches ``notch[0]`` to ``notch[3]`` are in cascade, ``notch[0]``
first, each with an enable ``e`` and three coefficients ``a``, ``b1`` and
``b2`` (16-bit two's complement in units of 2^-14). An enabled notch computes

::

   acc  = ((x[n] + x[n-2]) << 18) + ((a x[n-1]) << 4) - b1 Y[n-1] - b2 Y[n-2]
   Y[n] = sat20((acc + 2^13) >> 14)
   y[n] = sat16((Y[n] + 8) >> 4)

``Y`` is the recursion state, 20-bit two's complement in units of 2^-4 of an
output LSB. The four fraction bits hold the zero-input limit cycle to a
fraction of an output LSB, where a 16-bit state left ±5 LSB. The loop
multiply is therefore 16 by 20 bits. The saturation of ``Y`` and ``y`` stops
a notch whose gain exceeds 1 away from its band from wrapping and ringing on.

A disabled notch passes ``y[n] = x[n]`` and holds its state (``x[n-1]``,
``x[n-2]``, ``Y[n-1]``, ``Y[n-2]``) at zero, so a notch that is enabled
again starts from zero history. Each notch takes its enable and
coefficients from the shadows when the symbol-start flag reaches it, so the
new settings apply from the first sample of that symbol. The state is kept
across a change of coefficients.

A sample arrives every third cycle, so the loop through ``Y[n-1]`` has three
cycles and is pipelined over them. The ``b2 Y[n-2]`` and feed-forward terms
are formed a sample early.

Interpolator
------------

Two fixed halfband stages, each interpolating by two. For an input ``u[j]``
a stage with odd-phase coefficients ``d[0..L-1]`` (units of 2^-15) emits two
samples per input, in this order:

::

   v[2j]   = u[j - L]
   v[2j+1] = sat16((sum_{k=0..L-1} d[k] (u[j-L-k] + u[j-L+1+k]) + 2^14) >> 15)

.. list-table::
   :header-rows: 1

   * - Stage
     - Taps
     - L
     - d[0..L-1]
   * - ``halfband1`` (35.328 to 70.656 MS/s)
     - 47
     - 12
     - 20799, -6728, 3799, -2473, 1695, -1177, 811, -545, 352, -213, 116, -52
   * - ``halfband2`` (70.656 to 141.312 MS/s)
     - 15
     - 4
     - 20106, -4991, 1532, -263

Each odd phase sums to 2^15 / 2, so the DC gain is 1. The coefficients come
from a Kaiser-windowed sinc (beta 4.5 and 4.0), rounded so that the phase sums
exactly. Computed from these integers (``model/design_halfbands.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Passband edge
     - 15.0 MHz (tone 3,478)
   * - Passband ripple of ``halfband1``, of both stages
     - 0.039 dB, 0.052 dB
   * - Image rejection of ``halfband1`` above 20.33 MHz
     - 49.7 dB
   * - Image rejection of ``halfband2`` above 55.66 MHz
     - 52.9 dB
   * - Highest tone that the IFFT may load
     - 3,478 (15.0 MHz)

Any halfband passes the image of a tone at 17.664 MHz at the tone's own
level, since ``H(f) + H(35.328 MHz - f) = 1``. Tones above 3,478 are therefore
not supported, since their images would need about 190 taps for 40 dB of
rejection. The odd phase of ``halfband1`` has an absolute coefficient sum of
2.37, and that of ``halfband2`` 1.64, so both stages saturate.

``halfband1`` takes one notch output ``x[j]`` every third cycle and emits two
samples, each of which enters ``halfband2``, so every drained sample gives
four output samples. They form one output word, the oldest in
``afe_data[15:0]``. Counted in drained samples, the chain delays by 12
(``halfband1``) plus 2 (``halfband2``) samples.

Output
------

``afe_data`` and ``afe_valid`` are registered at the port. ``afe_valid`` is
high for one cycle in three while a burst is sent, with one word for each
drained sample, the flush included. A burst of ``S`` symbols gives
``8,832 S + 64`` valid words, and valid words are never more than three
cycles apart within it. ``afe_data`` holds its last value while
``afe_valid`` is low. There is no backpressure.

Control
=======

Settings
--------

Firmware writes staging registers on ``hclk`` and then writes ``COMMIT``. The
commit copies every staging register into a shadow register in ``dsp_clk``
(threshold, coefficients and the four notch settings together). Shadows take
effect as follows:

* The shadows load in the first cycle in which the engine and the drain are
  both idle, or at a drain boundary, whichever comes first.
* The engine takes the clip settings at its next job start after the load.
  The first symbol clipped with them is the first whose job starts after the
  load.
* The notches take their settings with the next symbol-start flag after the
  load. The first symbol that carries them is the one sent from the boundary
  of the load, or, when the drain was stopped, the first symbol sent after
  the load.

Commit handshake
----------------

A four-phase request and acknowledge carries the commit into ``dsp_clk``.

#. A ``COMMIT`` write sets the pending state. The request rises once the
   synchronized acknowledge is low and the request has been low for at least
   four ``hclk`` cycles. ``STATUS.PENDING`` reads 1 from the write until the
   commit's decision (step 5).
#. When the synchronized request rises, the dsp side copies the staging bus
   into a hold register. It keeps the copy only if the synchronized request
   is still high three cycles later, and otherwise returns to idle.
#. It then waits for the load time above. If the synchronized request falls
   while it waits, the commit is cancelled and the dsp side returns to idle
   without loading.
#. The shadows load from the hold register and the acknowledge rises.
#. The hclk side decides the commit at the first edge that sees the
   synchronized acknowledge while the dsp side runs. From that edge
   ``PENDING`` reads 0 and ``STATUS.DONE`` reads 1. The request falls at
   the same edge, or in releases 2.1, 3.3 and 3.4 at the next, where one
   flop holds the decision and the request, the pending flag and ``DONE``'s
   register load from it. In 3.3 ``PENDING`` and ``DONE`` read those
   registers, a cycle after the decision (Release 3.3, Open). The dsp side
   drops the acknowledge when it sees the request low.

When the engine and the drain are idle, the shadows load at once, and
``PENDING`` then clears within 16 ``hclk`` cycles of the ``COMMIT`` write's
data phase.

While ``PENDING`` reads 1, a write to any staging register or to ``COMMIT`` is refused:
it answers ERROR, changes nothing and sets ``STATUS.REFUSED``. The staging
bus is therefore stable whenever the dsp side samples it.

Status handshake
----------------

``UNDERRUN_COUNT``, ``FRAMING_COUNT`` and ``SYMBOL_COUNT`` cross into
``hclk`` by the same four-phase scheme in the other direction. The dsp side
copies the three counters into a hold register and raises its request. The
hclk side copies the hold register when its synchronized request rises, keeps
the copy only if the request is still high three cycles later, updates the
count registers and acknowledges. The dsp side then drops its request, waits
for the acknowledge to fall and starts again. A count read on AHB is a whole
copy taken at most 20 ``hclk`` cycles (320 ns) earlier, once both resets
have been released for that long. In releases 2.1, 3.3 and 3.4 the counts
read 0 after ``hresetn`` until the first copy taken after the release,
because the hclk side acknowledges without a copy a request that is already
high when its synchronizer first carries the port. In the others the first
copies after ``hresetn`` can date from before the reset (Release 2.0,
Open).

``SYMBOL_COUNT`` counts symbols whose drain has started (16 bits, wrapping).
When the copied ``UNDERRUN_COUNT`` or ``FRAMING_COUNT`` differs from the one
it replaces, ``STATUS.UNDERRUN`` or ``STATUS.FRAMING`` is set. This includes
the first copy after ``hresetn`` (which cleared the copy) when the dsp count
is not zero, and the copy that returns a count to zero after ``dsp_rst_n``,
so firmware sees that counts were lost or are pending.

Resets
======

``dsp_rst_n`` is asserted asynchronously and released through a reset
synchronizer. ``hresetn`` is released by the fabric in step with ``hclk``, so
it clears the AHB logic directly and its release is timed against ``hclk``.
It reaches the dsp side only through a synchronizer. A reset of one domain
alone leaves the other running. In ``test_mode`` the reset ports drive the
registers' resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``dsp_rst_n``
     - every buffer role (all free), the engine, the drain, the notch and
       halfband states, the shadows (to the reset values), the dsp counters
       and the dsp halves of both handshakes
     - the staging registers, ``STATUS``, ``IRQ_ENABLE`` and the counts last
       copied to ``hclk``
   * - ``hresetn``
     - the staging registers (to the reset values), ``STATUS``,
       ``IRQ_ENABLE``, the copied counts, and the hclk halves of both
       handshakes
     - the shadows and everything in ``dsp_clk``, including the traffic

What a reset does to a commit:

* ``dsp_rst_n`` during a commit: the request stays high. After the release
  the dsp side sees it with its acknowledge low, takes it as a new request,
  copies the staging bus (still the committed values) and loads the shadows
  at once, since the engine and drain are idle. This holds also where the
  dsp side had loaded and its acknowledge was still crossing to ``hclk``. A
  reset synchronizer of the ``hclk`` side, cleared by ``dsp_rst_n``, stops
  the ``hclk`` side taking any acknowledge from the moment the reset asserts
  until two ``hclk`` cycles after its release. In releases 2.1, 3.3 and 3.4
  its output enters the decision flop alone, so pending, the request and
  ``STATUS.DONE`` never take different values at the edge where the reset
  asserts. In 2.1 and 3.4 ``PENDING`` reads 0 from the decision's edge, so
  a commit whose ``PENDING`` read 1 after the reset asserted always loads
  after the release. In 3.3 a reset in the cycle after the decision clears
  shadows that have loaded while ``PENDING`` still reads 1, and the commit
  is lost (Release 3.3, Open).
* ``hresetn`` during a commit: the request falls with the reset. A dsp side
  that has copied but not yet loaded cancels the commit, so the shadows keep
  the whole old set. A dsp side that has already loaded keeps the new set and
  drops its acknowledge. In both cases the shadows hold one whole set, never
  a mix. After the release a new commit waits until the synchronized
  acknowledge is low and the request has been low for four cycles.

No port accepts a transfer while the logic behind it is in reset.
``ifft_tready`` is low as stated above. During ``hresetn`` the AHB slave
samples no transfer and drives ``ahb_hreadyout`` high and ``ahb_hresp`` low.
A transfer whose address phase is in the first ``hclk`` cycle after the
release is served normally.

Clocks, modes and test
======================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``dsp_clk``
     - ``hclk``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 9.435 ns
     - 16 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - ``capture``
     - 40 ns
     - 40 ns
     - 1
     - 0

Every flop is a scan flop. Eight chains are stitched after placement, seven on
``dsp_clk`` and one on ``hclk``. A chain never mixes clocks, since the
approved cells hold no latch for a lockup, and no chain ends on a
synchronizer's first stage. The clock gates (``sg13g2_slgcp_1``) take
``scan_en`` as their test enable. They gate the staging registers, the hold
and shadow registers, and the clip engine between jobs.

In ``shift`` and ``capture`` the tester drives ``dsp_clk`` and ``hclk`` from
one edge, and both clocks pulse in every shift cycle and every capture
cycle. The crossings between them are then ordinary paths and are timed for
setup and hold in both modes. They hold only while the two clocks reach the
block's ports together. The asynchronous bound of one ``dsp_clk`` period and
the hold exemption apply in ``func`` alone. One clock per capture pulse was
not taken, because clock groups would remove the crossings' bound, which
sign-off requires in every mode.

To meet hold at a common edge, the ``hclk`` tree is brought to the mean
arrival of the ``dsp_clk`` registers by buffers at its root. Hold repair then
has little left to do on the crossings.

SRAM accesses in test
---------------------

Each SRAM's ``A_CLK`` is the ``dsp_clk`` tree, and its pin registers
(``men_q``, ``wen_q``, ``ren_q``, ``addr_q``, ``din_q``) are scan flops, so
every shift edge clocks the SRAMs while the chains move arbitrary bits
through those registers. From ECO 1 on, the SRAM wrapper drives the macro's
memory enable as ``A_MEN = men_q and not scan_en``.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - Edge of ``dsp_clk``
     - SRAM access at that edge
   * - 0 (``func``)
     - every edge
     - as in release 1.0, from ``men_q``, ``wen_q`` and ``ren_q``
   * - 1 (``shift``)
     - every shift edge, the last one included
     - none, whatever the pin registers hold
   * - 0 (``capture``)
     - the capture pulse
     - exactly the one that ``men_q``, ``wen_q``, ``ren_q``, ``addr_q`` and
       ``din_q`` hold before the pulse
   * - 1 to 0 or 0 to 1
     - none
     - none; ``scan_en`` changes while both clocks are low, at least half a
       period ahead of the next edge, as the scan flops need anyway

``func`` ties ``scan_en`` low, so the function is that of release 1.0, and
its timing differs only by one gate delay at the six ``A_MEN`` pins. The macro's data output ``A_DOUT`` changes only at a read (or at
a write with ``A_REN`` high, which the function never issues) and holds
otherwise. A shift therefore leaves the memory contents and ``A_DOUT``
unchanged. ``dsp_rst_n`` and ``hresetn`` do not reach the memory array, but
in ``test_mode`` ``dsp_rst_n`` low clears every ``dsp_clk`` flop directly,
the pin registers and the read capture registers among them:

* Both resets stay high through every shift. A ``dsp_rst_n`` pulse during a
  load clears the flops that the load has already filled, so the capture
  makes a partly loaded access, which can write a word at another address.
  The memory test must then start again from its first pattern.
* A pulse in a capture cycle that ends before the capture edge clears the
  pin registers, so that pattern makes no access and must be loaded again.
* A pulse after the capture edge leaves that pattern's access done and
  clears ``rdata``, so the read of the pattern before it is lost and must be
  repeated.

``hresetn`` alone clears only ``hclk`` flops and touches no SRAM path.

Memory test through scan
------------------------

The six SRAMs are tested in parallel by a March C- pattern set that the
chains apply. Each pattern is one load and one capture pulse:

#. With ``test_mode`` = 1, both resets high and ``scan_en`` = 1, shift 654
   cycles of both clocks (the ``dsp_clk`` chains' length). The load puts one
   operation into the pin registers of every SRAM: a write sets ``men_q`` =
   1, ``wen_q`` = 1, ``ren_q`` = 0, ``addr_q`` and ``din_q``; a read sets
   ``men_q`` = 1, ``ren_q`` = 1, ``wen_q`` = 0 and ``addr_q``; an idle
   pattern sets ``men_q`` = 0. Every other flop takes a don't-care value.
#. Set ``scan_en`` = 0 and pulse both clocks once. Each SRAM performs its
   operation at that edge. A read's word is on ``A_DOUT`` about 7.6 ns after
   the edge at the slow corner.
#. Set ``scan_en`` = 1 for the next pattern.

The read capture register ``rdata`` of each SRAM takes ``A_DOUT`` at every
capture pulse, before the pulse's own access changes it. The word read by
pattern ``k`` is therefore in ``rdata`` after the capture pulse of pattern
``k+1``, and leaves ``scan_out`` during the load of pattern ``k+2``. Only
the ``rdata`` bits of a read two patterns back are compared in an unload,
and every other unloaded bit is masked.

The set runs the six elements of March C- over addresses 0 to 1,023 with
solid backgrounds (``w0`` writes the all-zeros word, ``w1`` the all-ones
word): up (``w0``), up (``r0``, ``w1``), up (``r1``, ``w0``), down (``r0``,
``w1``), down (``r1``, ``w0``), up (``r0``). Each operation is one pattern,
the same for all six SRAMs. One idle pattern follows, whose capture puts the
last read into ``rdata``, and a last unload shifts it out. The set holds
10,241 patterns and 10,242 loads or unloads.

March C- with solid backgrounds detects stuck-at and transition faults of
every cell, address decoder faults, and inversion, idempotent and state
coupling faults between cells of different words. It does not detect
coupling between bits of one word, which needs further data backgrounds,
data retention faults, since no pattern pauses, or faults that show only at
the mission clock, since the SRAM is accessed at most once per load of 26 us.

Memories
========

Six ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um) stand behind
the ``sram_1024x64`` wrapper. Their BIST inputs are tied low, ``A_DLY`` high
and ``A_BM`` to all ones, so every write is a whole word. The read path binds
at the slow corner (clock to ``A_DOUT`` 7.27 to 7.58 ns, about 7.9 ns with
the 5% derate), so the capture flops stand at the pin edge with no logic
ahead of them. Hold into ``A_DIN`` and ``A_ADDR`` needs 0.84 to 0.89 ns of
delay at the slow corner, which takes two of the longest approved delay cells
a pin, about 900 cells in all.

From ECO 1 on, one gate stands between ``men_q`` and ``A_MEN`` and holds the
memory enable low while ``scan_en`` is high (SRAM accesses in test).

Access rates are low. A clip pass reads one word and writes one word every
four cycles, the fill writes one word every two beats, and the drain reads
one word every twelve cycles. Each port sees at most one request in a cycle.

Cell list
=========

Product qualification approved a subset of the SG13G2 core library. The
approved set drops every stand-alone latch, every four-input multiplexer, the
smallest drive of each four-input NAND, NOR, AND and OR, the largest
inverters and buffers, and the shortest delay cell. Clock gates, scan flops,
ties, fillers, decaps and antenna diodes stay. The flow derives the list from
the installed Liberty and LEF at build time, and every netlist it writes must
hold zero instances outside it.

Floorplan
=========

The outline is a 1.5:1 rectangle whose northeast corner (40% of the width by
45% of the height) belongs to the line's AFE interface block. It is sized so
that the final standard-cell area fills 54% of the area left by the macros,
their halos and the notch, counted as the union of the macro and halo
rectangles clipped to the die. The RTL was frozen at 13 taps, and the routed
design held 0.637 mm2 of cells (fill aside), which gives the outline below
(``flow/floorplan.py``, run ``runs/003-first-route.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,274.72 x 1,515.36 um (3.447 mm2 rectangle, 2.825 mm2 without the
       notch)
   * - Notch
     - 910.08 x 683.76 um, from (1,364.64, 831.60) to the northeast corner
   * - Area left by macros, halos and notch
     - 1.180 mm2
   * - Final cell area and utilization
     - 0.637 mm2, 54.0%
   * - West channels 0 and 1, channel 2 under the notch
     - 77.3 um, 77.3 um, 138.7 um

Six 784 um SRAM strips don't fit beside the ports along one edge, so they
stand at the rim in three face-to-face pairs. Each pair's pin edges face a
channel that holds their edge registers, word packing and hold cells, and
only sample streams leave a channel. The central region stays whole for the
engine, the notches and the interpolator.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Buffer
     - Orientation
     - Lower left corner (um)
     - Pins face
   * - ``u_sram_0``
     - 0
     - R0
     - (0, 1,178.90)
     - channel 0
   * - ``u_sram_1``
     - 0
     - MX
     - (0, 765.18)
     - channel 0
   * - ``u_sram_2``
     - 1
     - R0
     - (0, 413.72)
     - channel 1
   * - ``u_sram_3``
     - 1
     - MX
     - (0, 0)
     - channel 1
   * - ``u_sram_4``
     - 2
     - R0
     - (1,490.24, 475.14)
     - channel 2
   * - ``u_sram_5``
     - 2
     - MX
     - (1,490.24, 0)
     - channel 2

The west column holds 4 x 336.46 um of SRAM plus 15 um between ``u_sram_1``
and ``u_sram_2``, so channels 0 and 1 share the 154.5 um that is left of the
height. Each SRAM has a 5 um halo. The notch carries placement and routing
blockages on Metal1 to TopMetal1.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``ifft_*``, ``dsp_clk``, ``dsp_rst_n``
     - west edge, in the mouth of channel 1 (y = 346 to 404 um), Metal3
   * - ``ahb_*``, ``irq``, ``hclk``, ``hresetn``, test and scan ports
     - south edge between ``u_sram_3`` and ``u_sram_5`` (x = 794 to 1,480 um),
       Metal4
   * - ``afe_data[31:0]``, ``afe_valid``
     - notch west edge, within 200 um of the inner corner, Metal3
   * - ``afe_data[63:32]``
     - notch south edge, within 120 um of the inner corner, Metal4

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
over each SRAM at a 24 um pitch that cross its Metal4 supplies, and 5 um
TopMetal1 straps at a 100 um pitch per net, which are also the supply pins.
VDDARRAY joins VDD. TopMetal2 is left to the chip. The static drop is judged
with the supply fed where the chip's TopMetal2 straps are taken to cross the
block's TopMetal1 straps, one strap of each net every 200 um of height. A hand
estimate at 120 mW with local hot spots at three times the mean gives 2.2 mV
(0.19%) per rail against the 3% limit (``flow/grid_budget.py``).

Clock tree
==========

Each clock has its own tree of approved buffers with at most eight loads a
buffer. The tree builder gets a skew bound of 0.15 ns. It does not reach that
bound across all ``dsp_clk`` registers at the slow corner, where sign-off
measures 0.18 ns of skew (``runs/006-hand-off.rst``). The wider
spread stands because the registers on port paths, where skew eats the port
budgets, show 0.12 ns of port skew in sign-off, inside its clock check's
bound, and every register-to-register path meets setup and hold at both
corners.

The SRAM clock pins hang on the first net of the ``dsp_clk`` tree, so the
SRAMs are clocked about 1.25 ns before the registers at the slow corner and
0.50 ns at the fast one (``runs/006-hand-off.rst``). The SRAM inputs give that time up for setup and the
read path gains it. Hold into ``A_DIN`` and ``A_ADDR`` is met with no delay
cell, where the same design with the SRAMs at the leaves needed 784 of them
(``runs/003-first-route.rst``).

The ``hclk`` tree carries 11 buffers at its root (see the test modes above),
so both clocks reach their registers about 2.1 ns after their ports at the
slow corner and about 0.85 ns at the fast one.

RTL freeze
==========

The RTL is frozen at ``CFR_TAPS`` = 13 with the outline above. A later RTL
change needs a reason from a report, a review or a failing test. One such
change came from the hand-off review (Design review, finding H3): the ``hclk`` side takes no commit acknowledge
while the dsp side is in reset.

ECO 1
=====

Release 1.0 let every shift edge start a random access in all six SRAMs
(SRAM accesses in test). ECO 1 holds ``A_MEN`` low while ``scan_en`` is
high. It is made as an ECO, so the released RTL, testbench and scripts stay
as they are and ``make`` still rebuilds the 1.0 database bit for bit.

* The RTL change is a patch in ``eco/`` that adds a ``scan_en`` input to
  ``sram_1024x64`` and ``symbol_buffer`` and drives ``A_MEN`` from
  ``men_q`` and ``scan_en``. ``make`` applies it to a copy of the released
  sources and synthesizes the copy. That netlist is the reference of the
  ECO's equivalence check.
* The layout change is a scripted stage on the routed 1.0 database. For
  each SRAM it finds the net on ``A_MEN`` and places one
  ``sg13g2_nor2b_1`` (``Y = B_N and not A``) in the free sites nearest the
  pin, with ``B_N`` on that net and ``A`` on ``scan_en``.
* ``scan_en`` comes from the leaf of its buffer tree nearest the gate. Every
  leaf near the SRAMs already drives eight loads, the fanout limit, so one
  ``sg13g2_buf_1`` on that leaf takes over the leaf's load nearest the gate
  and drives it and the gate. The leaf keeps eight loads.
* Existing cells are locked while the new ones are legalized. The filler
  cells are taken out and put back, so fill changes only where a new cell
  stands. The changed nets are rerouted incrementally. Clock tree, pins,
  outline and the placement of every other cell stay as in 1.0.
* The integration notes' test and memory sections, the views of release 1.1
  and the scan description follow the change.

The ECO's own sign-off configuration holds the result to these figures of
its ``[frozen]`` check against the 1.0 database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 12
     - six gates and at most six tap buffers
   * - ``cells_removed``, ``cells_moved``
     - 0
     - no 1.0 cell is removed or moved (the check leaves filler cells out)
   * - ``nets_rerouted``
     - 48
     - four nets an SRAM are edited (the old ``A_MEN`` net, the gate's
       output, the leaf and the tap buffer's output), 24 in all, and as many
       again for neighbours that the router moves

scan_en is constant in every mode (case analysis), so the new cells add no
timed path from ``scan_en``. The path from ``men_q`` to ``A_MEN`` gains one
gate delay at setup, against the SRAM clock that arrives about 1.25 ns early
at the slow corner.


Spare cells
===========

Release 1.2 adds spare cells to the routed release 1.1 database, so that a
later fix can be made on the metal masks alone in all four instances of the
block. The cells are grouped in islands spread over the standard-cell area.
They are added as an all-layer ECO into free sites. Every cell of 1.1 keeps
its place, and the wires that the router moves to make room for the tie nets
are counted in the frozen bounds below.

Island content
--------------

Each island holds the cells below, all from the approved list. Gates take
drive 2 where the list has it, so that a spare can drive a wire of its full
reach. The flops are the block's own scan flop with reset.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs held low
     - Inputs held high
   * - ``nand2``
     - ``sg13g2_nand2_2``
     - 2
     - A, B
     -
   * - ``nor2``
     - ``sg13g2_nor2_2``
     - 2
     - A, B
     -
   * - ``inv``
     - ``sg13g2_inv_2``
     - 2
     - A
     -
   * - ``aoi21``
     - ``sg13g2_a21oi_2``
     - 1
     - A1, A2, B1
     -
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - A1, A2, B1
     -
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - 1
     - A0, A1, S
     -
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - A, B
     -
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - A
     -
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - D, SCD, SCE, CLK
     - RESET_B
   * - ``tielo``
     - ``sg13g2_tielo``
     - 4
     -
     -
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - 1
     -
     -

An island has 30 inputs to hold low and two to hold high. The Liberty limits
every net to eight loads, tie nets included, so one tie-low cell can't hold
them all. Four tie-low cells take eight, eight, eight and six inputs, and one
tie-high cell holds both resets. An island then has 18 cells in 76.32 um of
row (288.49 um2). The flops' clock pins are tied low, so the clock tree is
left as it is and the flops never capture. Outputs are left open. Spares are
``dont_touch`` and stitched into no scan chain, and the scan description
lists the spare flops as unstitched spares.

Cells are named ``spare_iNN_KIND_K`` after their island and kind (for
example ``spare_i07_nand2_1``), and tie nets ``spare_iNN_lo_K`` and
``spare_iNN_hi_0``, so that a script finds them by name.

Island grid
-----------

Every logic cell's centre must lie within 200 um (Manhattan) of an island's
centre. The standard-cell area is taken as five rectangles: the two parts of
the central region, split at the notch's lower edge, and the three SRAM
channels, without the halos. Each rectangle is cut into the fewest equal
tiles whose width plus height is at most 380 um, and an island stands at the
centre of each tile. A tile's centre is then within 190 um of every point of
the tile, and the remaining 10 um allow for the spread of an island's cells
around its grid point. ``scripts/spare_plan.py`` derives the grid from the
floorplan and checks it against the logic cells of the 1.1 database.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Tiles
     - Tile (um)
   * - Central region, south of the notch's lower edge
     - 695.76 x 829.92
     - 3 x 6
     - 231.9 x 138.3
   * - Central region, west of the notch
     - 575.16 x 682.08
     - 3 x 4
     - 191.7 x 170.5
   * - Channel 0
     - 789.00 x 67.26
     - 3 x 1
     - 263.0 x 67.3
   * - Channel 1
     - 789.00 x 67.26
     - 3 x 1
     - 263.0 x 67.3
   * - Channel 2
     - 789.00 x 128.68
     - 4 x 1
     - 197.2 x 128.7

This gives 40 islands and 720 spare cells. The farthest logic cell of 1.1 is
184.3 um from its nearest grid point.

An island's cells are placed widest first, each into the run of free sites
that puts its centre nearest the grid point, so that an island spreads over
neighbouring rows where one gap is too short. Free sites are those of the
start's filler cells. The flops need 16.8 um gaps, which are rare in the
densest rows, and may stand up to about 80 um from the grid point. On the
built layout every logic cell lies within 183.8 um of an island's centre,
and within 191.4 um of a spare of each gate kind, but the nearest spare flop
can be 200.9 um away (``make spare-report``).

Area
----

The outline was sized at RTL freeze so that the standard cells fill 54% of
the 1.180 mm2 left by the macros, their halos and the notch. The figures below
are sign-off's cell area of release 1.1 (fill excluded) and the spares'
area from the island content.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
     - Utilization
   * - Cells of release 1.1
     - 0.6336 mm2
     - 53.7%
   * - Spare cells, 40 islands
     - 0.0115 mm2 (1.82% of 1.1's cells)
     -
   * - Cells of release 1.2
     - 0.6451 mm2
     - 54.7%

The logic stays within the floorplan check's 0.5 point of the 54% target.
The spares come on top of it and take the total to 54.7%, which the check
would fail if it counted them as logic. Two flops an island are a full
point of utilization. Fewer spares would have kept the total within the
target's tolerance, at the cost of the kinds that a fix most often needs,
so the spares are counted apart (``make eco2-check-floorplan``).

ECO 2
-----

ECO 2 is a scripted stage on the routed ECO 1 database (``flow/eco2.tcl``).
It creates each island's cells and tie nets, places them into free sites at
the grid points, locks every start cell while the legalizer runs, puts back
each filler of the start that no spare covers, routes the new nets
incrementally and judges DRC and antennas on the routed wires. There is no
RTL or testbench change, so the reference of the equivalence check is the
synthesized RTL of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 720
     - 40 islands of 18 cells
   * - ``cells_removed``, ``cells_moved``
     - 0
     - no start cell is removed or moved (the check leaves filler cells out)
   * - ``nets_rerouted``
     - 400
     - five tie nets an island, 200 in all, and as many again for neighbours
       that the router moves

The router moves start wires next to the new tie nets. The first build
moved 182 start nets, among them 7 ``dsp_clk`` leaf nets and 8 nets behind
clock gates, by a few micrometres each. The clock tree's cells, places and
sinks stay as they were.

The frozen check counts each added flop as a change of the clock tree. The
spare flops are excepted there by name, because their clock pins are tied
low and no clock net changes.

Every spare input is a constant, so the spares add no timed path and no
toggling in any mode. Their stuck-at faults can't be detected, since the
inputs are tied and the outputs are open, and they are counted as a class
of their own.

Metal-only changes
------------------

A later change is written as a change list for ``flow/metal_eco.tcl``, which
runs on the routed database of the release being fixed:

.. code-block:: text

   hold LAYER ...            masks that the change must leave as they are
   spare KIND X Y LABEL      the free spare of KIND nearest (X, Y) um
   spare KIND CELL LABEL     the free spare of KIND nearest the centre of CELL
   unusable CELL ...         spares that the search passes over
   connect CELL/PIN TARGET   the pin leaves its net for TARGET: tie_high,
                             tie_low (the spare's own island), CELL/PIN or a net
   disconnect CELL/PIN       the pin is left open

A spare is free while its output is open and its inputs are on its own
island's tie nets.

A spare flop needs a clock and a reset. Nearly every ``dsp_clk`` leaf
already drives eight loads, the Liberty's fanout limit, so a leaf can't take
the flop directly. The island's spare buffer becomes a tap on the nearest
leaf and drives the flop and one load that it takes over from the leaf, as
ECO 1's tap buffers do. The register that moves to the tap is timed with the
change, and the change's configuration excepts the flop and the tap from the
frozen clock-tree check with that reason. The flop's ``RESET_B`` leaves the
tie-high for the reset net of its neighbours. The stage adds, removes and moves no cell, reroutes only
the nets whose pins changed, and fails if any cell's master, place or
orientation differs at the end. A change is then judged by its own sign-off
configuration whose ``[frozen]`` check keeps ``base_layers`` against the
database it started from, beside the usual equivalence check against the
changed RTL.

The trial (``eco/metal_trial.changes``) makes two changes that keep the
function. It moves input A of the spare NAND2 nearest (1,100, 600) um from
its tie-low to its island's tie-high. It also clocks a spare flop of island
25 by the rule above: the island's spare buffer joins the nearest
``dsp_clk`` leaf, takes over the leaf's nearest register and clocks the
flop, whose reset joins a neighbouring reset net with room for a load. It
runs in ``make signoff-1.2`` under ``signoff/txdfe_metal_trial.toml`` and is no
release.

With ``hold``, a spare counts as free only while its tie nets have no wire
on a held layer, and the stage fails if a net that the change touches has
such wire. The touched nets then leave the stage without wire. A second
session (``flow/metal_route.tcl``) reads that layout from DEF, makes every
other net special with its wire as fixed shapes, and routes the touched nets
on the free layers alone. A third (``flow/metal_splice.tcl``) writes their
new wire into the edited database, whose other wires are the start's, fails
on any shape on a held layer, and checks antennas and the route.

ECO 3
-----

ECO 3 gives ``CONFIG`` a 4-bit metal revision field, ``METAL_REV`` in bits
11:8, on release 1.2's routed database with the metal masks alone. Releases
1.0 to 1.2 read 0 there and release 1.3 reads 1, so that ``CONFIG`` reads
0x0000010D. The RTL models the field as a constant (``eco/eco3_metal_rev.patch``).

In the layout, the read data of bits 8 to 11 runs from the read multiplexer
through a buffer near the registers to an output buffer at the south edge.
Each bit gets a spare MUX2 in front of the first buffer:

.. list-table::
   :header-rows: 1

   * - Pin
     - Net
   * - ``S``
     - ``_00576_``, high exactly while ``data_word`` is ``CONFIG``'s word
   * - ``A0``
     - the bit's read data, as before
   * - ``A1``
     - a tie of the multiplexer's own island: tie-high for bit 8, the
       tie-low that it already has for bits 9 to 11
   * - ``X``
     - the buffer's input

The select net is the output of a NOR2 of the read multiplexer, which
decodes ``CONFIG``'s word for bits 0 and 3 already, so the field follows the
same data phase as the rest of the register, in every mode and after an
ERROR response too. Bits 8 to 11 read 0
for ``CONFIG`` before the change, so ``A0`` is 0 whenever ``S`` is high and
no other register's read changes.

The change list is ``eco/eco3_metal_rev.changes``. Its ``hold`` line keeps
every mask above Metal3. The read data nets ahead of the buffers and the
select net have wire on Metal1 to Metal3 only, while the nets from the
buffers to the south edge use Metal4 and Metal5, which is why the
multiplexers go in front of the first buffers. The island chosen for each
bit is the nearest whose multiplexer's tie net, and at least one tie-high
and one tie-low net, have wire on Metal1 to Metal3 alone, so that the next
revision can move the tie on those layers too. Islands 4, 8 and 13 fail
that, since the router took some of their tie nets onto Metal4 in ECO 2.
Held Metal2 wire covers the output pins of the multiplexers of islands 9 and
16, which the change list lists as unusable.

.. list-table::
   :header-rows: 1

   * - Bit
     - Multiplexer
     - Distance from the bit's buffer
     - ``A1``
   * - 8
     - ``spare_i10_mux2_0``
     - 109.1 um
     - ``spare_i10_hi_0``
   * - 9
     - ``spare_i07_mux2_0``
     - 101.4 um
     - ``spare_i07_lo_2``
   * - 10
     - ``spare_i06_mux2_0``
     - 213.7 um
     - ``spare_i06_lo_2``
   * - 11
     - ``spare_i05_mux2_0``
     - 457.6 um
     - ``spare_i05_lo_2``

Masks
~~~~~

.. list-table::
   :header-rows: 1

   * - Masks
     - ECO 3
   * - Activ, GatPoly, implants, wells, Cont
     - held (no cell is added, removed, moved or resized)
   * - Metal1, Via1, Metal2, Via2, Metal3
     - changed
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - held

Metal1 changes where Via1's landing pads and the old wires of the touched
nets lie. The sign-off configuration (``signoff/txdfe_eco3.toml``) keeps
the held layers by its frozen check, with the base layers and the clock
tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - 14
     - the select net, four read data nets, four multiplexer outputs, the
       tie-low net that each multiplexer leaves and bit 8's tie-high net. The
       routing session holds every other net.

The next metal revision
~~~~~~~~~~~~~~~~~~~~~~~

A later revision changes ``METAL_REV`` by the ``A1`` connections of the
four multiplexers alone, in a change list with the same ``hold`` line and
``connect`` lines with ``tie_high`` or ``tie_low``. For ``METAL_REV`` = 2,
bit 8's ``A1`` goes to a tie-low of its island and bit 9's to its island's
tie-high. That touches four tie nets inside two islands, on Metal1 to
Metal3 and their vias. ECO 3's own wires stay as they are.


Release 2.0
===========

The chip carries four copies of this block, so every milliwatt of one line
counts four times in the chip's power budget. Release 1.3 draws 32.52 mW on
the workload at the typical corner. Release 2.0 is the next base-layer
revision. It is built anew on every mask and must draw no more than
27.6 mW (85% of 1.3) on the same workload at the same corner, while it stays
a drop-in for 1.3: the same outline, pins and abstract, the same function and
every limit of this specification. No function is removed, and the workload
is the released testbench's.

Where the power goes
--------------------

The breakdown of release 1.3 (``runs/011-power-breakdown.rst``) sums
sign-off's instance power by unit and by group, and a probe in the RTL counts
how often each register group loads over the workload. The figures that
decide the plan:

- Flops draw 18.3 of the 32.5 mW, the clock tree 6.2 mW, logic 7.3 mW and the
  SRAMs 0.7 mW. A flop whose clock runs in every cycle and whose data never
  changes (the notch settings ``held``) still draws 4.27 uW, all of it at its
  clock pin, and every ``dsp_clk`` leaf buffer 9.2 uW for eight flops. The
  2,900 or so ``dsp_clk`` flops that no gate stops draw about 13 mW, and
  their leaves about 3.4 mW, whether the flops load or not.
- Most register groups load in few cycles. The notches and the interpolator
  take a sample in 27% of the cycles, and the notch settings change five
  times in the run. The engine's copied settings load once per job and its
  wrap registers in 0.1% of the cycles. Each SRAM's write data, read capture
  and address registers load in 2.5 to 10% of the cycles. Only the engine's
  datapath (75%, already gated between jobs), the notch and halfband
  accumulators (every cycle of a sample) and the control registers load in
  most cycles.
- The configuration held through a symbol (the commit's hold and shadow
  registers, and the AHB staging registers) is gated already and draws
  0.2 mW in all.
- The clip engine clips 1.65% of its samples, so its residue line and
  products rarely change, and its logic draws 0.24 mW. The notch multipliers
  draw 3.9 mW but work in each of the three cycles of a sample.

Changes
-------

Each register group below gets a clock gate of its own, behind the
``clock_gate`` wrapper, in place of the multiplexer that held its value. The
enable is the load condition that the RTL had, so every register takes the
same values in the same cycles. Each gate also opens during reset, as the
existing gates do, and takes ``scan_en`` as its test enable. The expected
saving counts 4.27 uW of clock pin and 1.15 uW of leaf buffer per flop, for
the cycles in which the group's clock ran and its enable is low.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Enable
     - Loads in
     - Breakdown row
     - Expected saving
   * - Notch settings (``held``)
     - 196
     - a sample that carries the load strobe
     - 5 cycles
     - notches, flop internal
     - 1.06 mW
   * - Notch input history
     - 136
     - ``in_valid``
     - 27.0%
     - notches, flop internal
     - 0.54 mW
   * - Notch state and output
     - 144
     - ``valid_pipe[3]``
     - 27.0%
     - notches, flop internal
     - 0.57 mW
   * - First halfband line and even output
     - 384
     - ``valid_2``
     - 27.0%
     - interpolator, flop internal
     - 1.52 mW
   * - First halfband odd output
     - 16
     - ``valid_3``
     - 27.0%
     - interpolator, flop internal
     - 0.06 mW
   * - Second halfband line
     - 112
     - ``in_valid``, ``valid_1`` or ``last_2``
     - 54.0%
     - interpolator, flop internal
     - 0.28 mW
   * - Second halfband first output
     - 16
     - ``valid_1``
     - 27.0%
     - interpolator, flop internal
     - 0.06 mW
   * - AFE data register
     - 64
     - ``quarter_valid``
     - 27.0%
     - interpolator, flop internal
     - 0.25 mW
   * - Engine settings
     - 99
     - ``start``
     - 5 cycles
     - clip engine, flop internal
     - 0.40 mW
   * - Engine wrap registers
     - 96
     - ``wrap_shift`` during a job
     - 0.11%
     - clip engine, flop internal
     - 0.39 mW
   * - SRAM address registers
     - 60
     - ``read`` or ``write``
     - 5.0 to 10.2%
     - symbol buffers, flop internal
     - 0.30 mW
   * - SRAM write data, each half
     - 384
     - ``load[0]``, ``load[1]``
     - 2.5 to 5.0%
     - symbol buffers, flop internal
     - 1.99 mW
   * - SRAM read capture
     - 384
     - ``read_done``, ``ren_q`` a cycle later
     - 2.5 to 5.2%
     - symbol buffers, flop internal
     - 1.99 mW
   * - IFFT bus registers
     - 44
     - an accepted beat
     - 12.5%
     - IFFT receiver, flop internal
     - 0.21 mW

The 44 new gates draw about 0.12 mW of their own, so the expected saving is
9.5 mW, which would put 2.0 at about 23 mW. Sign-off measures 2.0 at about
24 mW (``runs/012-release-2.0.rst`` gives the figure of the release run and
the saving of each group). The expected saving counts each group's whole
clock pin power as gone in its idle cycles, which overstates it by about
1 mW against the measured groups.

The read capture register used to take ``A_DOUT`` in every cycle. It now
loads at the edge after the macro's read, and holds the word through the
lanes, up to eleven cycles after ``ren_q``. The lanes read it only in that
window, so the samples that leave the buffer are the same. A one-bit
``read_done`` register per SRAM gives the gate an enable that leaves a
register, because the macro's clock-to-output leaves no time for logic ahead
of the capture register. In test mode that gate stays open, so that the
capture register takes ``A_DOUT`` at every capture pulse as in 1.3, and the
memory test through the chains (Memory test through scan) runs unchanged. The second halfband's line clears in the cycle of
``last_2`` as before, now as the gated load's value when neither input is
valid.

Candidates that the breakdown did not support were not tried:

- holding the multipliers' operands while their sample is not due, since
  the notch multipliers work in every cycle of a sample and the engine's
  operands are mostly zero (1.65% of samples clip);
- a clock tree built for power, because the gates stop most leaves for
  three cycles in four and the goal was met without it;
- downsizing and fewer hold buffers, since repair and hold buffers draw
  1.3 mW in all.

Costs
~~~~~

- Timing: each gate's enable is a setup check at the gate, a clock cycle
  from a register or, for the IFFT bus, from the stream's inputs after their
  3.8 ns budget. The gated branches are balanced by the tree builder with
  the rest, and hold is repaired at both corners as before.
- Area: 44 gates and six ``read_done`` flops are added, and about 2,100
  hold multiplexers go. The logic's cell area falls from 0.634 to about
  0.606 mm2, so it fills about 51.3% of the free area that the frozen
  outline leaves, against the 54% that sized the outline. The outline stays,
  since 2.0 is a drop-in for 1.3, and no cell is added to reach the figure.
- Test: the ``dsp_clk`` chains grow by the six ``read_done`` flops, to 655
  flops on six chains and 654 on the seventh.
- Test: in ``shift`` every gate is open by its test enable, so the chains
  shift as before. In ``capture`` the gates follow their functional enables,
  which scan loads, so the enable logic is tested through the gated
  registers. The stuck-at report counts the new gates and their enables
  with the rest.

Revision fields
---------------

``CONFIG[15:12]`` is ``BASE_REV`` and ``CONFIG[11:8]`` is ``METAL_REV``.
Release 2.0 reads ``BASE_REV`` = 1 and ``METAL_REV`` = 0, so ``CONFIG`` reads
0x0000100D. Releases 1.0 to 1.3 read 0 in ``BASE_REV``.

Each of the eight bits is a revision cell (``revision_bit``): a tie-high and
a tie-low that synthesis keeps, of which one drives the bit into the read
multiplexer. The placement stage puts each pair at the read logic of its
bit. Before routing, the used tie goes into the row above the cell that it
drives and the other tie into the row below, each with its output pin over
the reader's input pin. After the spare islands, the eight nets are routed
again on Metal1 and Metal2 alone, in a session that holds every other net
(as ECO 3's held-layer routing does). A metal revision of 2.0 changes a bit
by moving the reader's pin from one tie of the pair to the other, a Metal2
wire of about 4 um and its two Via1 cuts, and takes no spare cell.

Carried in
----------

- ECO 1's ``A_MEN`` hold in shift, as the first patch of the series.
- ECO 2's spare-cell islands, placed on 2.0's routed database by the same
  plan (``scripts/spare_plan.py``) and stage (``flow/eco2.tcl``), with an
  island centre within 200 um of every point of the logic area.
- The floorplan, pins, macro strips, power grid and feed points of 1.x, and
  every flow setting. The 2.0 sources are 1.0's with the patch series in
  ``rel2/``, which ``make`` applies to a copy.

Release 3.0
===========

Release 3.0 is a derivative for the next chip. It keeps the function, the
clocks, the modes and the port budgets of 2.0, and holds each symbol buffer
in one ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` (784.48 x 626.70 um) in place of
two ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. One 2048x64 macro takes
491,634 um2 against 527,892 um2 for the two 1024x64 that hold a symbol today
(the area line of each macro's datasheet), and three macros leave two
channels where 2.0 has three. The outline is derived anew at the
specification's 54%, so 3.0 is not a drop-in for 2.0: it has its own
outline, pins and abstract, and the chip integrator places it anew.

The sources are 2.0's with the patch series in ``rel3/``, which ``make``
applies to a copy. Where this section departs from the rest of the
specification (three SRAMs in place of six, one SRAM to a buffer in place of
two, the read latency, the pass length and the floorplan), it holds for 3.0
alone, and releases 1.0 to 2.0 stay as the earlier sections describe them.
``CONFIG`` reads 0x0000200D (``BASE_REV`` = 2, ``METAL_REV`` = 0, 13 taps)
from revision cells built as in 2.0. ``ID`` is unchanged.

Memory organisation
-------------------

Buffer ``k`` is SRAM ``k`` (``u_buffer.u_sram_k``, ``k`` = 0 to 2). Word
``w`` (0 to 2,047) holds samples ``4w`` to ``4w+3``, sample ``4w`` in bits
15:0. The fill, the engine and the drain keep their traffic, and the roles,
the hand-overs and the buffer order of the symbol buffer section stand as
they are. Each buffer has one port (``buffer_port``), which takes at most
one request a cycle from its owner.

Two-cycle read
--------------

The macro's clock to ``A_DOUT`` is 8.88 to 9.13 ns at the slow corner
(1.08 V, 125 C), which the datasheet's timing table gives as 9.05 ns. With
the 5% derate that is about 9.59 ns, more than the 9.435 ns period less
0.28 ns of uncertainty and the capture flop's setup. The SRAM clock pins hang
on the first net of the tree, as in 1.0 to 2.0, about 1.25 ns ahead of the
flops at the slow corner, and with that lead a one-cycle capture would keep
about +0.55 ns. That margin would rest on one tap's insertion delay at one
corner, so the read is made a two-cycle path, which leaves
2 x 9.435 - 0.28 - 9.59 - 0.2 = 8.8 ns without the lead.

The read is therefore a two-cycle path in functional mode:

- The read's edge ``E`` is the edge at which the macro sees ``A_MEN`` and
  ``A_REN`` high.
- The read capture register (``rdata``) loads at ``E + 2``, on a clock that a
  gate passes when the read's ``ren_q`` has come through two more flops
  (``read_wait``, then ``read_done``). The gate's enable is a register, so
  nothing stands between ``A_DOUT`` and the capture flops.
- The port takes no access at ``E + 1``, so ``A_DOUT`` holds from shortly
  after ``E`` until after ``E + 2``. The datasheet's operation table changes
  ``A_DOUT`` only at a read or a write-through, but the macro's Liberty times
  ``A_CLK`` to ``A_DOUT`` at every edge, so a write at ``E + 1`` is held off
  too, and the timer's two-cycle path then matches what the macro does.
- The constraints set a multicycle path of two for setup through every
  ``A_DOUT`` pin in functional mode, with the hold check on the read's own
  edge. In shift and capture at 40 ns the path is single-cycle, and test
  mode holds the capture gate open, so every capture pulse takes ``A_DOUT``.
- The testbench asserts, on the RTL and on both netlists, that no access
  follows a read at the next edge and that the capture gate's enable is high
  in functional mode in exactly the cycle that ends at ``E + 2``.

Cycle by cycle, for a read requested in cycle ``R`` (``mem_read`` high):

.. list-table::
   :header-rows: 1

   * - Cycle
     - At the port
   * - ``R``
     - request; address and ``ren_q`` load at its end
   * - ``R + 1``
     - pin registers hold the read; the macro reads at its end (``E``); no
       request, since it would reach the macro at ``E + 1``
   * - ``R + 2``
     - ``read_wait`` high; ``A_DOUT`` settles; a request may come, and
       reaches the macro at ``E + 2``, after the capture has sampled
   * - ``R + 3``
     - ``read_done`` high, capture gate open; ``rdata`` loads at its end
       (``E + 2``)
   * - ``R + 4``
     - the word is in ``rdata``; the lane sequencer emits sample 0
   * - ``R + 5``
     - sample 0 reaches its owner

A read word reaches ``rdata`` four cycles after its request, one cycle later
than in 2.0. The engine's read latency counts from its read slot, one cycle
ahead of the request, to the sample at the engine, so it is six cycles
(2.0: five), and the drain's samples return one cycle later.

Engine slot plan and pass
-------------------------

A pass requests one read every four cycles, in phase 1 of its four-cycle
slot (``cycle mod 4`` = 1), and one write every four cycles. A word's write
request follows its read request by ``D = (h + 6 + 6 + e - 1) mod 4``
cycles of the slot, where six is the read latency, six the filter latency
and ``e`` the number of extra result stages. ``e`` is chosen so that ``D``
is 2 or 3. A read request, the free cycle after it and a write request then
take three of every four cycles, and no write request falls on a read
request's cycle or the cycle after it:

.. list-table::
   :header-rows: 1

   * - Taps
     - ``h``
     - Prime
     - ``e``
     - ``D``
     - Pass (cycles)
     - Job (cycles)
   * - 13
     - 6
     - 8
     - 1
     - 2
     - 8,220
     - 24,660
   * - 15
     - 7
     - 8
     - 0
     - 2
     - 8,220
     - 24,660
   * - 17
     - 8
     - 8
     - 0
     - 3
     - 8,221
     - 24,663
   * - 19
     - 9
     - 12
     - 2
     - 2
     - 8,228
     - 24,684
   * - 21
     - 10
     - 12
     - 1
     - 2
     - 8,228
     - 24,684
   * - 23
     - 11
     - 12
     - 0
     - 2
     - 8,228
     - 24,684
   * - 25
     - 12
     - 12
     - 0
     - 3
     - 8,229
     - 24,687

A pass takes ``prime + h + 8,192 + 6 + 6 + 1 + e`` cycles, one cycle
longer than 2.0's at 13 taps (8,219) and three a job, and within the clip-and-filter
engine's bound of 8,192 + 2h + 30 at every tap count. The job is three
passes, so it ends ahead of the drain's first boundary, 25,600 cycles after
a fill completion, and the symbol period of 26,496 cycles holds.

- Prime: the pass first reads the ``prime / 4`` words ahead of word 0
  (words 2,048 - ``prime / 4`` to 2,047, the circular wrap), in the same read
  slots, and then words 0 to 2,047. Reads end with that word.
- Pass boundary: the last write request of a pass is in its last cycle, and
  the first read request of the next pass comes two cycles later (cycle 1 of
  the new pass), so a write always precedes the next pass's first read and
  no access lands in the cycle after a read.
- The third pass's last write has passed the pin registers when the buffer
  becomes ready to drain.

A symbol's lateness is counted from one symbol period (26,496 cycles) after
the previous symbol's last accepted beat to its own last accepted beat. At
13 taps a symbol is still sent at its boundary when it is up to 938 cycles
late (2.0: 941). That is two cycles less than the 940 that the job's 24,660
cycles leave of 25,600, because the fill completion and the hand-over take
two.

Fill and drain
--------------

The fill writes one word every two beats and never reads, so the free cycle
doesn't touch it. The drain reads one word every twelve cycles: the request
is at count 1 of every twelve, and the word's four samples reach the drain at
counts 6, 9, 12 and 15 (2.0: 5, 8, 11 and 14). The first sample of a period
leaves the drain at count 6, and the last word's last two samples run into
the next period's counts 0 and 3. The drain's boundaries and its 25,600 and
26,496-cycle rules are unchanged, and its output moves one cycle later
against them (Drain schedule).

The drain releases its buffer in the cycle after its last read request, so
the buffer is free from ``R + 2`` and filling from ``R + 3``. The fill's
first write request comes at ``R + 3`` at the earliest and reaches the macro
at the end of ``R + 4``, that is at ``E + 3`` of the last read, after the
capture at ``E + 2``.

Floorplan
---------

The floorplan rules are the specification's: a 1.5:1 rectangle, the AFE
interface's notch at the northeast (40% of the width by 45% of the height),
the IFFT stream on the west edge, AHB-Lite on the south edge, the output bus
on the notch's two inner edges, signals on Metal1 to Metal5 and the grid on
Metal5 and TopMetal1.

Two macros stand on the west arm and one under the notch, each with its pin
edge toward the logic:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Place
     - Orientation
     - Pins face
   * - ``u_sram_0``
     - west edge, top
     - R0
     - channel 1 (south)
   * - ``u_sram_1``
     - west edge, bottom
     - MX
     - channel 1 (north)
   * - ``u_sram_2``
     - east edge, 20 um below the notch
     - R0
     - channel 2 (south)

Channel 1 lies between ``u_sram_0`` and ``u_sram_1`` and takes the IFFT
stream at its west end, where the fill's words are built. Channel 2 is the
strip under ``u_sram_2``, open to the central region on its west side. The
central region, between the west macros and ``u_sram_2`` and up to the
notch, holds the engine, the notches and the interpolator, and the output
bus leaves it at the notch's inner corner. Each macro has a 5 um halo, and
the gap between ``u_sram_2`` and the notch is kept free.

The outline is sized so that the final cell area fills 54% of the area left
by the macros, their halos and the notch. At the plan, 2.0's 0.606 mm2 less
three SRAM port sets gave about 0.57 mm2 and an outline of about 3.1 mm2.
The RTL was then frozen with the ``rel3/`` series. A first build on an
outline from 2.0's growth between synthesis and layout routed 0.5673 mm2 of
cells, 1.5% under that estimate, and the outline was frozen at that area
(``runs/013-release-3.0-floorplan.rst``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,165.28 x 1,443.54 um (3.126 mm2 rectangle, 2.563 mm2 without the
       notch)
   * - Notch
     - 865.92 x 649.74 um, from (1,299.36, 793.80) to the northeast corner
   * - Area left by macros, halos and notch
     - 1.051 mm2
   * - Final cell area and utilization
     - 0.567 mm2, 54.0% (the routed build: 0.5667 mm2, 53.91%)
   * - Channel 1, channel 2
     - 190.1 um, 147.1 um
   * - ``u_sram_0``, ``u_sram_1``, ``u_sram_2`` lower left corners
     - (0, 816.84), (0, 0) in MX, (1,380.80, 147.10)

The pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``ifft_*``, ``dsp_clk``, ``dsp_rst_n``
     - west edge, in channel 1 (y = 636.7 to 806.8 um), Metal3
   * - ``ahb_*``, ``irq``, ``hclk``, ``hresetn``, test and scan ports
     - south edge between ``u_sram_1`` and channel 2 (x = 794.5 to
       1,370.8 um), Metal4
   * - ``afe_data[31:0]``, ``afe_valid``
     - notch west edge, within 200 um of the inner corner, Metal3
   * - ``afe_data[63:32]``
     - notch south edge, from 5 um east of the inner corner to 5 um short of
       ``u_sram_2``'s keep-out (66.4 um), Metal4

The grid is 2.0's, with Metal5 straps over each macro and TopMetal1 straps
at a 100 um pitch per net, and the feed points follow the outline (one
strap of each net every 200 um of height, ``make rel3-feeds``).

Test
----

ECO 1's hold of ``A_MEN`` in shift, 2.0's clock gates (with the SRAM pin
gates on three ports) and the scan structure are carried in: seven chains on
``dsp_clk`` and one on ``hclk``, balanced (4,563 flops: 591 or 590 in each
``dsp_clk`` chain, 429 on ``hclk``). The memory test runs March C- through
the chains on 2,048 words of each of the three SRAMs, as in "Memory test
through scan": 20,481 patterns, 20,482 loads and unloads and 12,104,862
shift cycles, 485.0 ms at 25 MHz (2.0: 10,241 patterns, 268.8 ms). The
two-cycle read doesn't touch it, since test mode holds the capture gate
open and every capture pulse takes ``A_DOUT``.

Power
-----

The goal is at most 24.5 mW on the workload at the typical corner, in
sign-off's figure: 2.0's 24.00 mW plus what the kit's power table gives for
the larger macro, 156.4 against 118.1 uW/MHz typical, about 0.2 mW on the
workload's accesses. Sign-off gives 24.26 mW, with 1.49 mW in the three
macros (2.0: 0.66 mW in six).

Sign-off weighs the macro's conditional energies with its enable, write and
read pins taken as independent, which puts the macros at about a tenth of
what the kit's energy for each access gives. On those energies (122.39 pJ a
read and 155.37 pJ a write for the 2048x64, 91.83 and 110.92 pJ for the
1024x64) and the workload's 33.4 M reads and 32.8 M writes a second, three
2048x64 draw 9.18 mW and six 1024x64 6.70 mW, 2.48 mW more. The chip's
budget should take the macros from these figures.

Spare cells and revision
------------------------

ECO 2's spare islands are placed on 3.0's routed database by the same plan
and stage, with an island centre within 200 um of every point of the logic
area. The revision cells are placed and routed as in 2.0, so a metal
revision of 3.0 moves one connection for each bit that differs from the
revision before it (``METAL_REV`` 1 to 2 moves two).

Release 3.1
===========

Release 3.1 is a base-layer revision of 3.0 that draws less SRAM access
power. It keeps 3.0's function, outline, pins and pin order, macro places
and orientations, grid and feed points, so the chip takes it in place of 3.0
without placing it anew. It is a new build on every mask. The sources are
3.0's with the patch series in ``rel31/``, applied after ``rel3/``.
``CONFIG`` reads 0x0000300D (``BASE_REV`` = 3, ``METAL_REV`` = 0, 13 taps)
and ``ID`` is unchanged.

Why
---

On the kit's energy for each access, 3.0's three 2048x64 macros draw
9.18 mW a copy on the workload, against 6.70 mW for 2.0's six 1024x64
(Release 3.0, Power). Of the 8,192 writes a symbol, the fill makes 2,048 and
the engine 6,144, three passes of 2,048 write-backs. Away from the clipped
peaks the filtered residue is zero, and such a write-back puts back the word
as it was read. 3.1 skips those writes. The goal is at most 6.70 mW of SRAM
access power a copy on the kit's energies, and at most 24.0 mW in
sign-off's figure (3.0: 24.255 mW).

Skipped write-backs
-------------------

The engine skips the write-back of a word whose four corrections are all
zero. A 16-bit sample less a zero correction is the sample itself, with no
saturation, so the word that would be written equals the word that was read.
A clipped sample whose correction rounds to zero is skipped the same way,
since the pass writes ``x - c`` and never the clipped value itself.

- The pass schedule, its slots, its length and ``clip_done`` are 3.0's. A
  skipped word leaves its write slot idle, and no other access takes it.
- The hand-overs, the drain's 25,600-cycle start, the prime and the wrap are
  unchanged, and the output is 3.0's bit for bit at every tap count.
- The SRAM wrapper's write data and address registers load only for a word
  that is written, since their gates open on ``load`` and ``write``.

Each correction gets a zero flag, detected on the correction register and
registered beside the subtract and its saturation, so the flag adds no logic
to the engine's worst path. The flags of a word's four samples are complete
two cycles ahead of its write request ``W`` at every tap count: the last
sample's correction is registered ``2 + e`` cycles ahead of ``W``, where
``e`` is the number of extra result stages (0 to 2). Where ``e`` is 0 (15,
17, 23 and 25 taps), the last sample's flag comes straight from the detect
into the skip decision, a path of its own from the correction register. The
word's two pair slots are then placed as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - 3.0
     - 3.1
   * - ``W - 2``
     - low pair to the SRAM wrapper
     - the four flags are known; skip decided
   * - ``W - 1``
     - none
     - low pair to the SRAM wrapper, unless skipped
   * - ``W``
     - high pair and write request
     - high pair and write request, unless skipped

The low pair load is not an access, so moving it by one cycle leaves the
port's use unchanged: ``W - 1`` is the cycle after a read request when
``D`` = 2, where the port takes no access, or the cycle ahead of ``W`` when
``D`` = 3. The pair register keeps the low pair through ``W - 1``, because the
high pair loads at its end. The write index steps in both pair slots whether
the word is written or skipped, so every later word keeps its address and
slot, and the index is back at zero when ``clip_done`` rises.

Two RTL assertions guard the change. The engine asserts that a word is
written exactly when one of its four corrections, each taken from the
correction register at its own cycle, is not zero, and that a skipped word's
two pairs equal the four samples that it read for that word. The first
catches a write that could have been skipped, which no output sample shows.
The SRAM access count on the final netlist must also equal the reference
model's count of the workload run.

Port use
--------

A skipped word removes a write request and makes none, so every rule of
Release 3.0 holds: no access in the cycle after a read, a write always ahead
of the next pass's first read, and the third pass's last write past the pin
registers before the buffer is ready to drain. Where the last word of a pass
is skipped, the buffer is idle in the pass's last cycle, and ``clip_done``
still rises in the cycle after it.

In reset, shift and capture nothing changes from 3.0. ``dsp_rst_n`` clears
the pair slots and the write index with the rest of the engine, ECO 1's hold
keeps the macros idle in shift, the memory test's accesses come through the
chains as in 3.0, and ``scan_en`` opens the SRAM pin gates in shift as
before. The six new flops join the ``dsp_clk`` chains, so the chains and the
memory test's shift cycles come from 3.1's own scan description.

The capture assertion
---------------------

The SRAM wrapper asserts, from the reset's release and outside test mode,
that the capture gate's enable is high at exactly the second edge after each
read of the macro. The two edges after test mode ends are left out, because
shift leaves its own bits in the two flops that carry the read to the gate. The assertion is added to 3.0's wrapper as ``rel3/05``,
after its released series, so 3.0's testbench runs it in sign-off. It adds
no logic: 3.0's netlist and GDS rebuild to their listed bytes with it.

Power
-----

On the kit's energies a read costs 122.39 pJ and a write 155.37 pJ. On the
workload, a symbol takes 8,358 reads (6,150 by the engine and 2,208 by the
drain) and 2,048 fill writes whatever the engine does, 5.365 mW at 4,000
symbols a second. 2.0's 6.70 mW then leaves room for 2,156 engine writes a
symbol, so at least 65% of the 6,144 write-backs must be skipped. The
reference model counts 1,363 left on the workload (22%), 6.21 mW
(``runs/015-release-3.1-count.rst``). The goal holds for the workload's
clipping, threshold 12,000 on symbols of RMS 5,000: below a threshold of
about 10,900 more words change than the goal allows, and the testbench's
low-threshold cases draw up to 9 mW on this count.

Sign-off weighs the macro's conditional energies with its enable, write and
read pins taken as independent, so fewer writes lower its figure through
both the write and the enable probability. On 3.0's run the macros' share
is 1.49 mW. With 22% of the engine writes left, the same weighting puts it
near 0.65 mW, and the write data registers of skipped words stop loading, so
3.1 should come near 23.5 mW. The goal of 24.0 mW asks for at least 0.25 mW
less than 3.0, about a third of that estimate.

The residue datapath is not held while its window is zero: its registers
keep their 3.0 clocks, and the saving comes from the SRAM accesses and the
write data registers alone.

Release 3.2
===========

Release 3.2 is a base-layer revision of 3.1 that places the clip engine and
buffer 2's SRAM interface by a plan drawn from the data flow. It keeps 3.1's
function, outline, pins and pin order, macro places and orientations, grid
and feed points, so the chip takes it in place of 3.1 without placing it
anew. It is a new build on every mask. The sources are 3.1's with the patch
series in ``rel32/``, which sets ``BASE_REV`` to 4, so ``CONFIG`` reads
0x0000400D (``METAL_REV`` = 0, 13 taps). The synthesized netlist differs
from 3.1's only in the revision ties.

Why
---

3.1 kept 3.0's floorplan, but its placement moved with a netlist change of
about 1%, and two figures fell with it (``runs/017-release-3.2-plan.rst``):

- Channel 2's mouth. About a quarter of the engine's cell area stands in
  channel 2, along the south edge, and the engine's nets cross the mouth on
  Metal3. The mouth's Metal3 reaches 93% of global-route capacity in the
  route stage (3.0: 85%), against the aim of 90%.
- The fill margin. At +20% capacitance, setup at the slow corner fell from
  +1.574 ns to +0.647 ns. The path starts at buffer 2's port sequencer, which
  the placer put in the central column, runs to the lane selects by
  ``u_sram_2``'s read registers in channel 2 and back across the die to the
  read sample registers at channel 1's mouth.

Neither depends on the RTL. A production floorplan should not depend on where
the placer happens to put a unit, so 3.2 holds them by a plan.

Placement plan
--------------

The plan (``flow/place_plan.tcl``) draws its boxes from the floorplan's
geometry: channel 1 opens to the east at x = 789.48 um, channel 2 opens to
the west at x = 1,375.80 um, and the central column lies between them. It
finds each unit's cells by name and by logic. For the engine, an unnamed cell
belongs to it when every load of its outputs is one of the engine's cells,
scan inputs aside. For buffer 2, an unnamed cell belongs to it when every
input comes from buffer 2's cells or a tie.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells held
     - Box
     - Reason
   * - Clip engine
     - ``u_engine.*``, the logic that serves it alone, and its read sample
       register ``u_buffer.engine_read_sample*``
     - central column, from the south edge to the height at which the
       engine's cells fill half of the box (492 um)
     - it reads samples from all three buffers and writes corrections to
       all three, so it stands between both channels' open ends, next to
       channel 2's and out of both channels; at half fill its wires keep
       about the room that its rows had in 3.1
   * - Drain's read samples
     - ``u_buffer.drain_read_sample*``
     - 40 x 40 um at channel 1's open end, mid-height
     - each takes a 16-bit lane from any SRAM in one cycle; there SRAM 0's
       and 1's lanes leave the channel and SRAM 2's come in
   * - Buffer 2
     - ``u_buffer.u_sram_2.*``, ``u_buffer.u_port_2.*`` and the lane selects
       and multiplexers that they alone drive
     - channel 2, from 40 um past its open end to the east edge
     - the wrapper, the port sequencer and the lane selects stand by their
       SRAM's pins, as buffers 0 and 1 stand in channel 1; other logic is
       kept out, since channel 2 is open only at its mouth; the wrapper's
       input multiplexers stay outside, where fewer nets cross the mouth
   * - Channel 2's mouth
     - none
     - the first 40 um of channel 2
     - every net between the central column and channel 2 crosses it, and
       the channel is 142 um high there

The boxes are regions in both global placements, the one that orders the
scan chains and the timing-driven one. Global placement keeps every other
cell out of a region. Cells that are added between the two placements (the
scan enable's buffers) join a region when every load of theirs is in it.
The regions are lifted once global placement is done, so buffering,
legalization, the clock tree and repair place their cells freely. The
mouth's placement blockage stays through the flow.

Keeping other logic out of channel 2 leaves about 0.09 mm2 of it to fill
cells, so the rest of the logic stands at about 57% of its area where the
outline gives 54% on average. The AHB-Lite registers stand above the
engine's box, as they stood above the engine in 3.0 and 3.1, and their port
paths keep over 3 ns of setup.

Goals
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 3.1
   * - Both channel mouths, route stage global route, Metal2 to Metal5
     - under 90% each
     - channel 2 Metal3 93%
   * - Fill margin, setup at +20% capacitance, slow corner
     - at least +1.2 ns
     - +0.647 ns
   * - Hold, both corners, every mode
     - met
     - +0.048 ns fast, +0.248 ns slow
   * - SRAM access power on the kit's energies, workload, final netlist
     - at most 6.70 mW
     - 6.212 mW
   * - Sign-off power
     - at most 23.5 mW
     - 23.248 mW
   * - Utilization of the area left by macros, halos and notch
     - 54% +- 0.5
     - 53.94%
   * - Die area
     - at most 3,125,669 um2
     - 3,125,668 um2

The power goal allows about 1% for the wires, which is what a placement
change may move; the netlist's cells are 3.1's.

Release 3.3
===========

Release 3.3 is a base-layer revision of 3.2 that mends two faults of the
handshakes between the clocks and stops the RTL's assertions firing in test
mode. Releases 1.0 to 2.0 and 3.0 to 3.2 carry all three. It keeps 3.2's
function otherwise, its outline, pins and pin order, macro places and
orientations, grid, feed points and placement plan, so the chip takes it in
place of 3.2 without placing it anew. It is a new build on every mask. The
sources are 3.2's with the patch series in ``rel33/``, which sets
``BASE_REV`` to 5, so ``CONFIG`` reads 0x0000500D.

Changes
-------

- Status handshake after ``hresetn``. The reset clears the hclk half of the
  handshake alone. A dsp side that raised its request before or during the
  reset keeps it high, with the counts of that moment in its hold register,
  and up to 3.2 the hclk side took it as a new request after the release and
  copied those counts. In 3.3 the hclk side waits after the release until its
  request synchronizer carries the port, three ``hclk`` cycles, and
  acknowledges a request that is high then without copying it. The dsp side
  takes new counts for its next request.
- Commit decision. Up to 3.2 a commit completed at the edge where the
  request, the synchronized acknowledge and ``dsp_running`` (the output of
  the hclk side's dsp reset synchronizer) were all high, and that term loaded
  pending, the request and ``STATUS.DONE`` at once. ``dsp_running`` falls
  asynchronously, so at that edge the three could take different values:
  pending clear with the request still high, after which a staging write
  could reach the shadows beside the old set, or ``DONE`` set while
  ``PENDING`` reads 1. In 3.3 one ``hclk`` flop takes the decision and the
  three load from it a cycle later, so ``PENDING`` clears one cycle later
  than in 3.2. No other register of ``hclk`` takes ``dsp_running`` as data
  (``make rel33-reset-data``).
- Assertions in test mode. Every assertion that guards the function is
  disabled while ``test_mode`` is high, as the SRAM wrapper's were. In shift,
  ``scan_en`` opens the clock gates, so registers such as the engine's copied
  settings load with no job start. No netlist changes with it.

The reverse case of the first fault does not occur in the commit handshake.
After ``dsp_rst_n`` alone the dsp side copies the staging bus anew, and
staging writes are refused while the request stands, so it loads the
committed set. After ``hresetn`` alone the request falls with the reset.

Count age
---------

From one copy to the update that replaces it, the status loop takes six
``hclk`` cycles from the request to the update (two synchronizer stages, one
cycle to the copy and three to the check), three ``dsp_clk`` cycles until the
request falls, three ``hclk`` cycles until the acknowledge falls, three
``dsp_clk`` cycles until the next copy and its six ``hclk`` cycles, where each
synchronizer takes its input at the first edge. That is 15 ``hclk`` and 6
``dsp_clk`` periods, 296.6 ns. The specification's bound of 20 ``hclk``
cycles leaves room for a synchronizer whose first stage resolves an edge
late. After ``hresetn``, a request that stood through the reset is
acknowledged three cycles after the release, and the first new copy reaches
the counts after 12 ``hclk`` and 6 ``dsp_clk`` periods, 248.6 ns.

Netlist and layout
------------------

The netlist is 3.2's synthesized netlist, with the logic of the changed
registers redrawn. A synthesis of 3.3's sources is the target of a logic edit
that keeps every cell whose logic still gives its register the new signal:
two flops (the decision and the status handshake's settled flag) and 12 gates
come, and 7 cells go. The equivalence proof of the edited netlist with 3.3's
RTL passes. The layout is 3.2's flow under the same placement plan, and 3.2's
goals hold for it.

Release 3.4
===========

Release 3.4 is a base-layer revision of 3.3 that mends a fault of 3.3's
commit decision. It keeps 3.3's function otherwise, its outline, pins and
pin order, macro places and orientations, grid, feed points and placement
plan, so the chip takes it in place of 3.3. It is a new build on every mask.
The sources are 3.3's with the patch series in ``rel34/``, which sets
``BASE_REV`` to 6, so ``CONFIG`` reads 0x0000600D.

Change
------

In 3.3 the decision flop rises at the edge that sees the acknowledge, and the
pending flag, the request and ``status_done`` load from it at the next edge.
In the cycle between, the dsp side has loaded and the decision is taken,
while ``PENDING`` still reads 1 and the request is still high. A
``dsp_rst_n`` in that cycle clears the loaded shadows, and the request then
falls, so the dsp side never loads again. In 3.4 the ports follow the
decision from its own edge. ``PENDING`` in ``STATUS`` and ``COMMIT``, and the
refusal of staging and ``COMMIT`` writes, take the pending flag while the
decision flop is low, and ``STATUS.DONE``, and so ``irq``, reads
``status_done`` or the decision flop. The three registers still load from
the one flop, which alone takes ``dsp_running`` as data
(``make rel34-reset-data``). ``PENDING`` and ``DONE`` therefore change at the
edge where they changed in 3.2.

A staging write whose address phase lies in the cycle after the decision is
accepted. The dsp side has copied the staging bus before its acknowledge
rose, and the request falls at the end of that cycle, before the write's
data reaches the register.

Netlist and layout
------------------

The netlist is 3.3's with the revision readers moved and the logic of the
changed ports redrawn toward a synthesis of 3.4's sources: seven gates and two
tie cells come and two gates go. The equivalence proof of the edited netlist
with 3.4's RTL passes. The layout is 3.3's flow under the same placement
plan, with the fill-margin ECO sizing 15 cells so that setup at +20%
capacitance keeps 3.2's goal of +1.2 ns, and 3.3's goals hold for it.

Release 2.1
===========

Release 2.1 is a base-layer revision of 2.0 for the chip that takes 2.0. It
carries the mends of releases 3.3 and 3.4 and keeps 2.0's function otherwise,
its outline, pins and pin order, macro places and orientations, grid and feed
points, so the chip takes it in place of 2.0. It is a new build on every
mask through 2.0's flow, from a synthesis of its own sources. The sources
are 2.0's with the patch series in ``rel21/``, which sets ``BASE_REV`` to 7,
so ``CONFIG`` reads 0x0000700D.

Changes
-------

- Status handshake after ``hresetn``, as in 3.3 (``04``). The counts read 0
  after ``hresetn`` until the first copy taken after the release, and the
  count-age derivation of 3.3 holds, since 2.0's handshake is 3.3's in every
  other respect.
- Commit decision in one ``hclk`` flop, as in 3.3 (``05``), with the ports
  following it from its own edge, as in 3.4 (``06``). ``PENDING`` and
  ``DONE`` change at the edge where they changed in 2.0, and the request
  falls a cycle later.
- Assertions in test mode, as in 3.3 (``07``). 2.0's symbol buffer has six
  SRAM ports, and all six port units take ``test_mode``. No netlist changes
  with it.
