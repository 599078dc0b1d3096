module cells_unparsed (a, y);
  input a;
  output y;

  sg13g2_buf_4 u_out .A(a), .X(y);
endmodule
