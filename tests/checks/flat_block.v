// Small block for the flat timing tests

module leaf (clk, d, q);
  input clk;
  input d;
  output q;

  wire inverted;

  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(inverted));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(inverted), .QN(q));
endmodule
