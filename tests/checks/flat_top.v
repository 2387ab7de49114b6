// Two blocks in a chain for the flat timing tests

module chain (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire middle;

  leaf u_leaf0 (.clk(clk), .d(din), .q(middle));
  leaf u_leaf1 (.clk(clk), .d(middle), .q(dout));
endmodule
