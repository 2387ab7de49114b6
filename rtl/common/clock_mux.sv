// Clock test mux
module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 mux cell, so an AO22 with an inverted select stands in.
  // It is glitch-free only while select is static, which holds for test_mode.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
