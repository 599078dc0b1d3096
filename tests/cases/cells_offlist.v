module cells_offlist (clk, rst_n, sel, a, y);
  input clk;
  input rst_n;
  input [1:0] sel;
  input [3:0] a;
  output y;
  wire pick;
  wire held;

  sg13g2_mux4_1 u_pick (.A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .S0(sel[0]), .S1(sel[1]), .X(pick));
  sg13g2_dfrbpq_1 u_hold (.CLK(clk), .RESET_B(rst_n), .D(pick), .Q(held));
  sg13g2_buf_4 u_out (.A(held), .X(y));
endmodule
