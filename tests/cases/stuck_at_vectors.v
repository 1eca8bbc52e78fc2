module vectors (a, n_in, p1, p2);
 input a;
 input n_in;
 output p1;
 output p2;

 wire n;
 wire n_delayed;

 sg13g2_buf_1 u_n (.A(n_in), .X(n));
 sg13g2_and2_1 u_and (.A(n), .B(a), .X(p1));
 sg13g2_buf_1 u_b1 (.A(n), .X(n_delayed));
 sg13g2_buf_1 u_b2 (.A(n_delayed), .X(p2));
endmodule
