===============
TXDFE interface
===============

This is what is seen at the ports and registers of ``txdfe``. The behaviour
behind them is in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``dsp_clk``
     - in
     - 1
     -
     - 105.984 MHz
   * - ``dsp_rst_n``
     - in
     - 1
     - asynchronous
     - dsp reset, low active
   * - ``hclk``
     - in
     - 1
     -
     - 62.5 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, low active, released in step with ``hclk``
   * - ``ifft_tdata``
     - in
     - 32
     - ``dsp_clk``
     - two samples, the first in bits 15:0
   * - ``ifft_tvalid``
     - in
     - 1
     - ``dsp_clk``
     - beat valid
   * - ``ifft_tuser``
     - in
     - 1
     - ``dsp_clk``
     - first beat of a symbol
   * - ``ifft_tready``
     - out
     - 1
     - ``dsp_clk``
     - beat accepted when high with ``ifft_tvalid``
   * - ``afe_data``
     - out
     - 64
     - ``dsp_clk``
     - four output samples, the oldest in bits 15:0
   * - ``afe_valid``
     - out
     - 1
     - ``dsp_clk``
     - ``afe_data`` holds a new word
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select, write, bus ready
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address in the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - transfer done, error response
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, high active
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, resets from the ports and read capture gates open, low for
       the function
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - chain inputs, chains 0 to 6 on ``dsp_clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - chain outputs, low in functional mode

Sample stream
=============

Beats are accepted while ``ifft_tvalid`` and ``ifft_tready`` are both high
at a rising edge of ``dsp_clk``. The framing rules, the cases that
``ifft_tready`` is low and the drain timing are in the specification (Input
framing, Drain schedule).
``ifft_tready`` does not depend on ``ifft_tvalid`` or ``ifft_tuser`` in the
same cycle.

``afe_valid`` is high for one cycle in three during a burst. Each valid word
holds four consecutive output samples, the oldest in ``afe_data[15:0]``.
After reset ``afe_valid`` is low and ``afe_data`` is zero.

AHB-Lite slave
==============

The slave answers in zero wait states. A transfer is taken in its address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high
(NONSEQ or SEQ). IDLE and BUSY transfers get an OKAY response and have no
effect.

* Only word transfers (``ahb_hsize`` = 2) with ``ahb_haddr[1:0]`` = 0 are
  served. Any other size or alignment gets an ERROR response and has no
  effect, also while ``PENDING``, and ``STATUS.REFUSED`` is left as it is.
* A refused write (below) gets an ERROR response.
* An ERROR response takes two cycles: ``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then both high.
* An address that the map doesn't list reads zero and ignores writes, with an
  OKAY response.
* A write to an RO register (``ID``, ``CONFIG`` and the three counts) is
  ignored with an OKAY response.
* Bits that a field does not list read zero and ignore writes.
* A write takes effect at the end of its data phase, so a read in the next
  transfer returns the new value.

Registers
=========

Offsets are byte addresses in the 4 KB window. RW registers marked staging
are copied to the dsp side by a commit.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54584446
     - 31:0 block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0000100D
     - 7:0 ``CFR_TAPS``, 11:8 ``METAL_REV``, 15:12 ``BASE_REV``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``PENDING`` (RO), 1 ``REFUSED``, 2 ``UNDERRUN``, 3 ``FRAMING``,
       4 ``DONE`` (W1C, sticky)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 4:1 enables for ``STATUS`` bits 4:1
   * - 0x010
     - ``COMMIT``
     - W, RO
     - 0
     - 0 write 1 to commit the staging registers, reads ``PENDING``
   * - 0x014
     - ``UNDERRUN_COUNT``
     - RO
     - 0
     - 15:0 underruns, saturating
   * - 0x018
     - ``FRAMING_COUNT``
     - RO
     - 0
     - 15:0 dropped beats and discarded partial symbols, saturating
   * - 0x01C
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - 15:0 symbols whose drain has started, wrapping
   * - 0x020
     - ``CLIP_THRESHOLD``
     - RW, staging
     - 0x00007FFF
     - 14:0 threshold ``T``
   * - 0x040 + 4k
     - ``CLIP_COEF_k`` (k = 0 to 12)
     - RW, staging
     - 0
     - 11:0 coefficient ``c[k]``, two's complement. Only k up to
       ``(CFR_TAPS - 1) / 2`` exist (6 here). The rest read zero and ignore
       writes, and are refused while ``PENDING`` like the others.
   * - 0x080 + 16i
     - ``NOTCH_i_CONTROL`` (i = 0 to 3)
     - RW, staging
     - 0
     - 0 enable
   * - 0x084 + 16i
     - ``NOTCH_i_A``
     - RW, staging
     - 0
     - 15:0 ``a``, two's complement
   * - 0x088 + 16i
     - ``NOTCH_i_B1``
     - RW, staging
     - 0
     - 15:0 ``b1``, two's complement
   * - 0x08C + 16i
     - ``NOTCH_i_B2``
     - RW, staging
     - 0
     - 15:0 ``b2``, two's complement

``irq`` is high while any of ``STATUS`` bits 4:1 is set with its enable.

``CONFIG.BASE_REV`` and ``CONFIG.METAL_REV`` tell firmware and the tester
which base-layer and which metal revision a die carries. They are constants
of the layout and read the same in every cycle after ``hresetn``. The reset
column above gives release 2.0's value.

.. list-table::
   :header-rows: 1

   * - Release
     - ``BASE_REV``
     - ``METAL_REV``
     - ``CONFIG``
   * - 1.0, 1.1, 1.2
     - 0
     - 0
     - 0x0000000D
   * - 1.3
     - 0
     - 1
     - 0x0000010D
   * - 2.0
     - 1
     - 0
     - 0x0000100D
   * - 3.0
     - 2
     - 0
     - 0x0000200D
   * - 3.1
     - 3
     - 0
     - 0x0000300D
   * - 3.2
     - 4
     - 0
     - 0x0000400D
   * - 3.3
     - 5
     - 0
     - 0x0000500D
   * - 3.4
     - 6
     - 0
     - 0x0000600D
   * - 2.1
     - 7
     - 0
     - 0x0000700D

In release 1.3 each ``METAL_REV`` bit comes from a tie cell of a spare-cell
island through a spare multiplexer that the ``CONFIG`` read selects. From
release 2.0 each of the eight bits comes from a revision cell, a kept
tie-high and tie-low pair of which one drives the read logic. A later metal
revision sets the next value by moving tie connections on the lower metal
masks alone (see the integration notes, Metal revisions).

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Staging or ``COMMIT`` write while ``PENDING``
     - ERROR, no effect, ``STATUS.REFUSED`` set
   * - ``COMMIT`` write of 0
     - OKAY, no effect. Refused while ``PENDING``, as above.
   * - W1C write to ``STATUS`` in the cycle that sets the same bit
     - the bit stays set
   * - Count register read while a new copy arrives
     - either the old or the new copy, whole. The order is free.
   * - ``STATUS.UNDERRUN`` or ``FRAMING`` set while ``IRQ_ENABLE`` is being
       written
     - the bit is set, and ``irq`` shows the new enable from the cycle after
       the write's data phase
   * - Staging write right after ``DONE`` is set
     - accepted, since pending has cleared
   * - ``hresetn`` while a commit waits for its load
     - commit cancelled, shadows keep the old set
   * - ``hresetn`` after the shadows have loaded
     - shadows keep the new set, ``DONE`` is lost with ``STATUS``
   * - ``dsp_rst_n`` while a commit is pending
     - the commit completes after the release with the staged values
   * - ``COMMIT`` in the first transfer after ``hresetn``
     - accepted. The request rises once the acknowledge of an earlier commit
       has fallen and four cycles have passed.
   * - Beats while ``dsp_rst_n`` is asserted
     - none accepted (``ifft_tready`` low)
   * - AHB transfers while ``hresetn`` is asserted
     - not sampled. ``ahb_hreadyout`` high, ``ahb_hresp`` low.
