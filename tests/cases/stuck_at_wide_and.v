module wide_and (a, y);
 input [15:0] a;
 output y;

 wire [3:0] group;

 sg13g2_and4_2 u_group_0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(group[0]));
 sg13g2_and4_2 u_group_1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(group[1]));
 sg13g2_and4_2 u_group_2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .X(group[2]));
 sg13g2_and4_2 u_group_3 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .X(group[3]));
 sg13g2_and4_2 u_all (.A(group[0]), .B(group[1]), .C(group[2]), .D(group[3]), .X(y));
endmodule
