// Register-group activity counters, bound into the design for the power breakdown.

// One enable of one register group, counted at the edges of its clock while
// the clock domain is out of reset.
module activity_count #(
  parameter string GROUP = "",
  parameter string INSTANCE = "",
  parameter int    FLOPS = 0          // register bits that the enable governs
) (
  input logic clk,
  input logic active,
  input logic enable
);

  longint clock_edges = 0;
  longint enable_edges = 0;
  longint unknown_edges = 0;

  always @(posedge clk) begin
    if (active === 1'b1) begin
      clock_edges++;
      if (enable === 1'b1) begin
        enable_edges++;
      end else if (enable !== 1'b0) begin
        unknown_edges++;
      end
    end
  end

  final begin
    $display("PROBE %s %s %0d %0d %0d %0d", GROUP, INSTANCE, clock_edges, enable_edges, FLOPS, unknown_edges);
  end

endmodule

// A value of the design at the end of the run
module final_value #(
  parameter string NAME = "",
  parameter string INSTANCE = ""
) (
  input logic value
);

  final begin
    $display("PROBE_VALUE %s %s %0b", NAME, INSTANCE, value);
  end

endmodule

// One notch of the bank
module notch_probe #(
  parameter string INSTANCE = ""
) (
  input logic       clk,
  input logic       active,
  input logic       in_valid,
  input logic       load,
  input logic       held_enable,
  input logic [3:0] valid_pipe
);

  // held, sample_1, enabled_1, sample_2 and history_1
  activity_count #(.GROUP("notch_input"), .INSTANCE(INSTANCE), .FLOPS(49 + 16 + 1 + 16 + 1)) u_input (
    .clk (clk), .active (active), .enable (in_valid));

  // held takes new settings only with the load strobe
  activity_count #(.GROUP("notch_held_load"), .INSTANCE(INSTANCE), .FLOPS(49)) u_held_load (
    .clk (clk), .active (active), .enable (in_valid & load));

  // state and out_sample
  activity_count #(.GROUP("notch_output"), .INSTANCE(INSTANCE), .FLOPS(20 + 16)) u_output (
    .clk (clk), .active (active), .enable (valid_pipe[3]));

  activity_count #(.GROUP("notch_enabled"), .INSTANCE(INSTANCE), .FLOPS(0)) u_enabled (
    .clk (clk), .active (active), .enable (held_enable));

  // partial_sum_q, partial_carry_q and accumulator_q load every cycle
  activity_count #(.GROUP("notch_busy"), .INSTANCE(INSTANCE), .FLOPS(38 + 35 + 24)) u_busy (
    .clk (clk), .active (active), .enable (in_valid | (|valid_pipe)));

  final_value #(.NAME("notch_enable_at_end"), .INSTANCE(INSTANCE)) u_enable_at_end (.value (held_enable));

endmodule

// One buffer SRAM with its port
module sram_probe #(
  parameter string INSTANCE = ""
) (
  input logic        clk,
  input logic        active,
  input logic        read,
  input logic        write,
  input logic [1:0]  load,
  input logic [63:0] dout,
  input logic [63:0] rdata,
  input logic        ren_q,
  input logic        arrive,
  input logic        emit,
  input logic [1:0]  emit_lane
);

  // ACCESSES AND PIN REGISTERS
  activity_count #(.GROUP("sram_read"), .INSTANCE(INSTANCE), .FLOPS(0)) u_read (
    .clk (clk), .active (active), .enable (read));

  activity_count #(.GROUP("sram_write"), .INSTANCE(INSTANCE), .FLOPS(0)) u_write (
    .clk (clk), .active (active), .enable (write));

  activity_count #(.GROUP("sram_din_low"), .INSTANCE(INSTANCE), .FLOPS(32)) u_din_low (
    .clk (clk), .active (active), .enable (load[0]));

  activity_count #(.GROUP("sram_din_high"), .INSTANCE(INSTANCE), .FLOPS(32)) u_din_high (
    .clk (clk), .active (active), .enable (load[1]));

  activity_count #(.GROUP("sram_address"), .INSTANCE(INSTANCE), .FLOPS(10)) u_address (
    .clk (clk), .active (active), .enable (read || write));

  // rdata has no enable, so its share is that of the cycles in which it changes
  activity_count #(.GROUP("sram_rdata_change"), .INSTANCE(INSTANCE), .FLOPS(64)) u_rdata_change (
    .clk (clk), .active (active), .enable (dout !== rdata));

  // READ TIMING
  // Cycles from the cycle in which ren_q is high to the first and to the last
  // lane that the port takes from rdata. A word's lanes end before the next
  // word arrives, so the requests queue in order.
  longint edge_count = 0;
  longint requests [$];
  longint word_request = 0;
  longint reads = 0;
  longint unmatched = 0;
  longint first_least = -1;
  longint first_most = -1;
  longint last_least = -1;
  longint last_most = -1;
  longint delay;

  always @(posedge clk) begin
    if (active === 1'b1) begin
      edge_count++;
      if (arrive === 1'b1) begin
        if (requests.size() == 0) begin
          unmatched++;
        end else begin
          word_request = requests.pop_front();
          delay = edge_count - word_request;
          reads++;
          if (first_least < 0 || delay < first_least) first_least = delay;
          if (delay > first_most) first_most = delay;
        end
      end
      if (emit === 1'b1 && emit_lane == 2'd3 && reads > 0) begin
        delay = edge_count - word_request;
        if (last_least < 0 || delay < last_least) last_least = delay;
        if (delay > last_most) last_most = delay;
      end
      if (ren_q === 1'b1) begin
        requests.push_back(edge_count);
      end
    end
  end

  final begin
    $display("PROBE_READ %s %0d %0d %0d %0d %0d %0d", INSTANCE, reads, first_least, first_most, last_least, last_most,
             unmatched);
  end

endmodule

// Counters of the whole design, bound into txdfe
module power_probe (
  input logic dsp_clk,
  input logic dsp_rst_n,
  input logic hclk,
  input logic hresetn
);

  // The flop counts below are for 13 taps.
  initial begin
    if (u_engine.CFR_TAPS != 13) $error("power probe: flop counts are for 13 taps, the design has %0d", u_engine.CFR_TAPS);
  end

  // NOTCHES
  notch_probe #(.INSTANCE("u_notch.u_notch_0")) u_notch_0 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .in_valid (u_notch.u_notch_0.in_valid), .load (u_notch.u_notch_0.load),
    .held_enable (u_notch.u_notch_0.held.enable), .valid_pipe (u_notch.u_notch_0.valid_pipe));

  notch_probe #(.INSTANCE("u_notch.u_notch_1")) u_notch_1 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .in_valid (u_notch.u_notch_1.in_valid), .load (u_notch.u_notch_1.load),
    .held_enable (u_notch.u_notch_1.held.enable), .valid_pipe (u_notch.u_notch_1.valid_pipe));

  notch_probe #(.INSTANCE("u_notch.u_notch_2")) u_notch_2 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .in_valid (u_notch.u_notch_2.in_valid), .load (u_notch.u_notch_2.load),
    .held_enable (u_notch.u_notch_2.held.enable), .valid_pipe (u_notch.u_notch_2.valid_pipe));

  notch_probe #(.INSTANCE("u_notch.u_notch_3")) u_notch_3 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .in_valid (u_notch.u_notch_3.in_valid), .load (u_notch.u_notch_3.load),
    .held_enable (u_notch.u_notch_3.held.enable), .valid_pipe (u_notch.u_notch_3.valid_pipe));

  // INTERPOLATOR
  // u_phase's sum_q and carry_q load every cycle: 33 + 31 bits in the first
  // stage and 32 + 30 in the second.
  activity_count #(.GROUP("hb1_line"), .INSTANCE("u_interp.u_hb1"), .FLOPS(23 * 16)) u_hb1_line (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_interp.u_hb1.valid_2));

  activity_count #(.GROUP("hb1_out_even"), .INSTANCE("u_interp.u_hb1"), .FLOPS(16)) u_hb1_out_even (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_interp.u_hb1.valid_2));

  activity_count #(.GROUP("hb1_out_odd"), .INSTANCE("u_interp.u_hb1"), .FLOPS(16)) u_hb1_out_odd (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_interp.u_hb1.valid_3));

  activity_count #(.GROUP("hb1_busy"), .INSTANCE("u_interp.u_hb1"), .FLOPS(33 + 31)) u_hb1_busy (
    .clk (dsp_clk), .active (dsp_rst_n),
    .enable (u_interp.u_hb1.in_valid | u_interp.u_hb1.valid_1 | u_interp.u_hb1.valid_2 | u_interp.u_hb1.valid_3));

  activity_count #(.GROUP("hb2_line"), .INSTANCE("u_interp.u_hb2"), .FLOPS(7 * 16)) u_hb2_line (
    .clk (dsp_clk), .active (dsp_rst_n),
    .enable (u_interp.u_hb2.in_valid | u_interp.u_hb2.valid_1 | u_interp.u_hb2.last_2));

  activity_count #(.GROUP("hb2_out_filtered_0"), .INSTANCE("u_interp.u_hb2"), .FLOPS(16)) u_hb2_out_filtered (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_interp.u_hb2.valid_1));

  activity_count #(.GROUP("hb2_busy"), .INSTANCE("u_interp.u_hb2"), .FLOPS(32 + 30)) u_hb2_busy (
    .clk (dsp_clk), .active (dsp_rst_n),
    .enable (u_interp.u_hb2.in_valid | u_interp.u_hb2.valid_1 | u_interp.u_hb2.valid_2));

  activity_count #(.GROUP("afe_data"), .INSTANCE("u_interp"), .FLOPS(64)) u_afe_data (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_interp.quarter_valid));

  // CLIP ENGINE
  // The gated clock drives the datapath registers without an enable (line_q,
  // x_q, center_q, pre_q, center_product_q, product_q, group_q, correction_q,
  // result_q and extra_q, 819 bits at 13 taps) and the four groups below.
  activity_count #(.GROUP("engine_clock"), .INSTANCE("u_engine"), .FLOPS(819)) u_engine_clock (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_engine.start || u_engine.running_q));

  activity_count #(.GROUP("engine_settings"), .INSTANCE("u_engine"), .FLOPS(15 + 7 * 12)) u_engine_settings (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_engine.start));

  activity_count #(.GROUP("engine_wrap"), .INSTANCE("u_engine.u_datapath"), .FLOPS(6 * 16)) u_engine_wrap (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_engine.wrap_shift));

  activity_count #(.GROUP("engine_hold"), .INSTANCE("u_engine.u_datapath"), .FLOPS(16)) u_engine_hold (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_engine.hold_load));

  activity_count #(.GROUP("engine_pair"), .INSTANCE("u_engine.u_datapath"), .FLOPS(32)) u_engine_pair (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_engine.pair_load));

  // Samples 0 to 8191 of a pass reach the residue stage in these cycles; the
  // priming samples ahead of them are repeated reads and are left out.
  logic engine_sample;
  logic engine_clip;

  assign engine_sample = u_engine.running_q && u_engine.cycle_q >= u_engine.WRAP_FIRST
                         && u_engine.cycle_q < u_engine.FLUSH_FIRST;
  assign engine_clip = engine_sample && (u_engine.u_datapath.above > 17'sd0 || u_engine.u_datapath.below < 17'sd0);

  activity_count #(.GROUP("engine_sample"), .INSTANCE("u_engine.u_datapath"), .FLOPS(0)) u_engine_sample (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (engine_sample));

  activity_count #(.GROUP("engine_clip"), .INSTANCE("u_engine.u_datapath"), .FLOPS(0)) u_engine_clip (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (engine_clip));

  // SYMBOL BUFFER
  sram_probe #(.INSTANCE("u_buffer.u_sram_0")) u_sram_0 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .read (u_buffer.u_sram_0.read), .write (u_buffer.u_sram_0.write), .load (u_buffer.u_sram_0.load),
    .dout (u_buffer.u_sram_0.dout), .rdata (u_buffer.u_sram_0.rdata), .ren_q (u_buffer.u_sram_0.ren_q),
    .arrive (u_buffer.u_port_0.arrive), .emit (u_buffer.u_port_0.emit), .emit_lane (u_buffer.u_port_0.emit_lane));

  sram_probe #(.INSTANCE("u_buffer.u_sram_1")) u_sram_1 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .read (u_buffer.u_sram_1.read), .write (u_buffer.u_sram_1.write), .load (u_buffer.u_sram_1.load),
    .dout (u_buffer.u_sram_1.dout), .rdata (u_buffer.u_sram_1.rdata), .ren_q (u_buffer.u_sram_1.ren_q),
    .arrive (u_buffer.u_port_1.arrive), .emit (u_buffer.u_port_1.emit), .emit_lane (u_buffer.u_port_1.emit_lane));

  sram_probe #(.INSTANCE("u_buffer.u_sram_2")) u_sram_2 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .read (u_buffer.u_sram_2.read), .write (u_buffer.u_sram_2.write), .load (u_buffer.u_sram_2.load),
    .dout (u_buffer.u_sram_2.dout), .rdata (u_buffer.u_sram_2.rdata), .ren_q (u_buffer.u_sram_2.ren_q),
    .arrive (u_buffer.u_port_2.arrive), .emit (u_buffer.u_port_2.emit), .emit_lane (u_buffer.u_port_2.emit_lane));

  sram_probe #(.INSTANCE("u_buffer.u_sram_3")) u_sram_3 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .read (u_buffer.u_sram_3.read), .write (u_buffer.u_sram_3.write), .load (u_buffer.u_sram_3.load),
    .dout (u_buffer.u_sram_3.dout), .rdata (u_buffer.u_sram_3.rdata), .ren_q (u_buffer.u_sram_3.ren_q),
    .arrive (u_buffer.u_port_3.arrive), .emit (u_buffer.u_port_3.emit), .emit_lane (u_buffer.u_port_3.emit_lane));

  sram_probe #(.INSTANCE("u_buffer.u_sram_4")) u_sram_4 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .read (u_buffer.u_sram_4.read), .write (u_buffer.u_sram_4.write), .load (u_buffer.u_sram_4.load),
    .dout (u_buffer.u_sram_4.dout), .rdata (u_buffer.u_sram_4.rdata), .ren_q (u_buffer.u_sram_4.ren_q),
    .arrive (u_buffer.u_port_4.arrive), .emit (u_buffer.u_port_4.emit), .emit_lane (u_buffer.u_port_4.emit_lane));

  sram_probe #(.INSTANCE("u_buffer.u_sram_5")) u_sram_5 (
    .clk (dsp_clk), .active (dsp_rst_n),
    .read (u_buffer.u_sram_5.read), .write (u_buffer.u_sram_5.write), .load (u_buffer.u_sram_5.load),
    .dout (u_buffer.u_sram_5.dout), .rdata (u_buffer.u_sram_5.rdata), .ren_q (u_buffer.u_sram_5.ren_q),
    .arrive (u_buffer.u_port_5.arrive), .emit (u_buffer.u_port_5.emit), .emit_lane (u_buffer.u_port_5.emit_lane));

  // The two read return registers load every cycle; the second line of each
  // pair counts the cycles in which a port hands them a sample.
  activity_count #(.GROUP("engine_read_sample"), .INSTANCE("u_buffer"), .FLOPS(16)) u_engine_return (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (1'b1));

  activity_count #(.GROUP("engine_read_sample_used"), .INSTANCE("u_buffer"), .FLOPS(0)) u_engine_return_used (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (|u_buffer.read_engine));

  activity_count #(.GROUP("drain_read_sample"), .INSTANCE("u_buffer"), .FLOPS(16)) u_drain_return (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (1'b1));

  activity_count #(.GROUP("drain_read_sample_used"), .INSTANCE("u_buffer"), .FLOPS(0)) u_drain_return_used (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (|u_buffer.read_drain));

  // RECEIVER AND DRAIN
  activity_count #(.GROUP("fill_data"), .INSTANCE("u_ifft_rx"), .FLOPS(12 + 32)) u_fill_data (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_ifft_rx.start || u_ifft_rx.member));

  activity_count #(.GROUP("drain_sample"), .INSTANCE("u_drain"), .FLOPS(16)) u_drain_sample (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_drain.sample_now));

  // SETTINGS
  // Both register sets hold the threshold, coefficients 0 to 6 and the four notches.
  activity_count #(.GROUP("commit_hold"), .INSTANCE("u_commit"), .FLOPS(15 + 7 * 12 + 4 * 49)) u_commit_hold (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_commit.capture));

  activity_count #(.GROUP("commit_shadow"), .INSTANCE("u_commit"), .FLOPS(15 + 7 * 12 + 4 * 49)) u_commit_shadow (
    .clk (dsp_clk), .active (dsp_rst_n), .enable (u_commit.load));

  // Each staging register has its own gate on data_write and its word.
`ifndef POWER_PROBE_DROP_LINE
  activity_count #(.GROUP("register_write"), .INSTANCE("u_regs"), .FLOPS(15 + 7 * 12 + 4 * 49)) u_register_write (
    .clk (hclk), .active (hresetn), .enable (u_regs.data_write));
`endif

endmodule

bind txdfe power_probe u_power_probe (
  .dsp_clk   (dsp_clk),
  .dsp_rst_n (dsp_rst_n),
  .hclk      (hclk),
  .hresetn   (hresetn)
);
