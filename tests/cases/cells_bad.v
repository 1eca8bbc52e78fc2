module cells_bad (clk, select, data, gate, out_mux, out_latch, out_flop);
  input clk;
  input [1:0] select;
  input [3:0] data;
  input gate;
  output out_mux;
  output out_latch;
  output out_flop;
  wire inverted;
  wire reset_n;

  sg13g2_tiehi tie_reset (.L_HI(reset_n));
  sg13g2_inv_1 invert (.A(data[0]), .Y(inverted));
  sg13g2_mux4_1 pick (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(out_mux));
  sg13g2_dlhq_1 hold (.D(inverted), .GATE(gate), .Q(out_latch));
  sg13g2_dfrbpq_1 store (.D(inverted), .CLK(clk), .RESET_B(reset_n), .Q(out_flop));
endmodule
