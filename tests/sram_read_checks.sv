// Two-cycle read of release 3.0's buffer SRAMs, checked at the macro pins and capture gates of the design.
`timescale 1ns/1ps

// SHARED STATE
package sram_read_checks;

  bit       checking = 1'b0;                  // functional mode, dsp side out of reset
  bit [1:0] reads [3] = '{default: 2'b00};    // reads at the last two macro edges, newest in bit 0
  int       checked_reads [3] = '{default: 0};
  int       checked_captures [3] = '{default: 0};
  bit [2:0] macros_bound = 3'b000;
  bit [2:0] gates_bound = 3'b000;

  // A netlist flattens the path into one escaped name, so the SRAM number is
  // read from the path as text (u_buffer.u_sram_K.UNIT).
  function automatic int sram_number(string path, string unit);
    string prefix;
    string tail;
    int after;
    prefix = "u_buffer.u_sram_";
    tail = {".", unit};
    for (int i = 0; i + prefix.len() + tail.len() < path.len(); i++) begin
      after = i + prefix.len() + 1 + tail.len();
      if (path.substr(i, i + prefix.len() - 1) == prefix && path[i + prefix.len()] inside {"0", "1", "2"} &&
          path.substr(i + prefix.len() + 1, after - 1) == tail &&
          (after == path.len() || path[after] inside {".", " "}))
        return path[i + prefix.len()] - "0";
    end
    return -1;
  endfunction

endpackage

// MODE
// The checks run from the third dsp_clk edge after dsp_rst_n rises, the first
// after the reset synchronizer has released the buffer, and stop in test
// mode. The capture gates are held open in reset.
module sram_read_mode (
  input wire dsp_clk,
  input wire dsp_rst_n,
  input wire test_mode
);

  int edges_out_of_reset = 0;

  always @(posedge dsp_clk or negedge dsp_rst_n) begin
    if (!dsp_rst_n) edges_out_of_reset <= 0;
    else if (edges_out_of_reset < 2) edges_out_of_reset <= edges_out_of_reset + 1;
  end

  always @* sram_read_checks::checking = edges_out_of_reset == 2 && test_mode === 1'b0;

  final begin
    for (int k = 0; k < 3; k++)
      $display("read check: SRAM %0d macro %0b capture gate %0b reads %0d captures %0d", k,
               sram_read_checks::macros_bound[k], sram_read_checks::gates_bound[k],
               sram_read_checks::checked_reads[k], sram_read_checks::checked_captures[k]);
  end

endmodule

// MACRO PINS
module sram_read_pins (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_REN
);

  int sram = -1;

  initial begin
    sram = sram_read_checks::sram_number($sformatf("%m"), "u_macro");
    if (sram >= 0) sram_read_checks::macros_bound[sram] = 1'b1;
  end

  always @(posedge A_CLK) begin
    if (sram >= 0) begin
      sram_read_checks::reads[sram] <= {sram_read_checks::reads[sram][0], A_MEN === 1'b1 && A_REN === 1'b1};
      if (sram_read_checks::checking && A_MEN === 1'b1 && A_REN === 1'b1) sram_read_checks::checked_reads[sram]++;
    end
  end

  // A_DOUT must hold until the capture edge, two edges after the read. The
  // mode goes into the antecedent rather than disable iff, so that it is
  // sampled with the pins and not seen after the edge's own updates.
  assert property (@(posedge A_CLK) sram >= 0 && sram_read_checks::checking && A_MEN && A_REN |=> !A_MEN)
    else $error("read check: SRAM %0d accessed in the cycle after a read", sram);

endmodule

// CAPTURE GATE
module sram_read_capture (
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  int sram = -1;

  initial begin
    sram = sram_read_checks::sram_number($sformatf("%m"), "u_gate_capture");
    if (sram >= 0) sram_read_checks::gates_bound[sram] = 1'b1;
  end

  always @(posedge CLK) begin
    if (sram >= 0 && sram_read_checks::checking && (GATE || SCE) === 1'b1)
      sram_read_checks::checked_captures[sram]++;
  end

  // The gate opens for exactly the second edge after each read, so an early
  // capture and a late or missing one both fail.
  assert property (@(posedge CLK) sram >= 0 && sram_read_checks::checking |->
                   (GATE || SCE) == sram_read_checks::reads[sram][1])
    else $error("read check: SRAM %0d capture enable is %0b, the read two edges before was %0b", sram,
                $sampled(GATE || SCE), $sampled(sram_read_checks::reads[sram][1]));

endmodule

bind txdfe sram_read_mode u_sram_read_mode (.dsp_clk, .dsp_rst_n, .test_mode);
bind RM_IHPSG13_1P_2048x64_c2_bm_bist sram_read_pins u_sram_read_pins (.A_CLK, .A_MEN, .A_REN);
bind sg13g2_slgcp_1 sram_read_capture u_sram_read_capture (.CLK, .GATE, .SCE);
