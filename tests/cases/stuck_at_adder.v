module adder (a, b, carry_in, sum, carry_out);
 input a;
 input b;
 input carry_in;
 output sum;
 output carry_out;

 wire half;
 wire generate_ab;
 wire propagate;

 sg13g2_xor2_1 u_half (.A(a), .B(b), .X(half));
 sg13g2_xor2_1 u_sum (.A(half), .B(carry_in), .X(sum));
 sg13g2_and2_1 u_generate (.A(a), .B(b), .X(generate_ab));
 sg13g2_and2_1 u_propagate (.A(half), .B(carry_in), .X(propagate));
 sg13g2_or2_1 u_carry (.A(generate_ab), .B(propagate), .X(carry_out));
endmodule
