module cancel (a, b, y);
 input a;
 input b;
 output y;

 wire partial;

 sg13g2_xor2_1 u_partial (.A(a), .B(b), .X(partial));
 sg13g2_xor2_1 u_y (.A(partial), .B(a), .X(y));
endmodule
