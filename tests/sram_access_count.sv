// SRAM reads and writes counted at each macro's pins for the access power estimate.
`timescale 1ns/1ps

// The macro's model takes an access from the enables as they stand at the
// rising A_CLK, before that edge's own updates. A write with A_REN high is a
// write-through, which the Liberty prices apart. An edge whose enables are
// unknown, or that has the BIST port selected, is counted apart so that the
// estimate can refuse it.
module sram_access_count (
  input wire clock,
  input wire enable,
  input wire write,
  input wire read,
  input wire bist
);

  longint writes = 0;
  longint write_throughs = 0;     // also counted in writes
  longint reads = 0;
  longint unknown_edges = 0;
  longint bist_edges = 0;

  always @(posedge clock) begin
    if (bist !== 1'b0) bist_edges++;
    if (enable === 1'b1 && write === 1'b1) begin
      writes++;
      if (read === 1'b1) write_throughs++;
      else if (read !== 1'b0) unknown_edges++;
    end else if (enable === 1'b1 && write === 1'b0) begin
      if (read === 1'b1) reads++;
      else if (read !== 1'b0) unknown_edges++;
    end else if (enable !== 1'b0) begin
      unknown_edges++;
    end
  end

  final begin
    $display("access count: %m writes %0d write-throughs %0d reads %0d unknown %0d bist %0d", writes,
             write_throughs, reads, unknown_edges, bist_edges);
  end

endmodule
