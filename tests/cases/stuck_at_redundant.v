module consensus (a, b, c, f);
 input a;
 input b;
 input c;
 output f;

 wire a_n;
 wire term_ab;
 wire term_ac;
 wire term_bc;

 sg13g2_inv_1 u_invert (.A(a), .Y(a_n));
 sg13g2_and2_1 u_ab (.A(a), .B(b), .X(term_ab));
 sg13g2_and2_1 u_ac (.A(a_n), .B(c), .X(term_ac));
 sg13g2_and2_1 u_bc (.A(b), .B(c), .X(term_bc));
 sg13g2_or3_1 u_or (.A(term_ab), .B(term_ac), .C(term_bc), .X(f));
endmodule
