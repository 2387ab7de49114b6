// Clock buffer
module clock_buf (
  input  logic clk,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_buf (
    .A (clk),
    .Y (clk_out)
  );

endmodule
