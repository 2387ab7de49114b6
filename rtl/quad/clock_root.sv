// Quad clock root
module clock_root (
  input  logic pll22_clk,
  input  logic pll12_clk,
  input  logic rate_sel,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_clk,
  output logic cfg_clk,
  output logic rate_22g,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic divider_rst_n
);

  logic core_mux_clk;
  logic pll22_selected;
  logic cfg_divider;
  logic cfg_divided_clk;

  // Select the PLL
  core_clock_mux u_core_mux (
    .pll22_clk      (pll22_clk),
    .pll12_clk      (pll12_clk),
    .rate_sel       (rate_sel),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .mux_clk        (core_mux_clk),
    .pll22_selected (pll22_selected)
  );

  clock_mux u_core_test_mux (
    .clk_0   (core_mux_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // Report the running leg
  sync_bit u_rate_sync (
    .clk (core_clk),
    .d   (pll22_selected),
    .q   (rate_22g)
  );

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_divider_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (divider_rst_n)
  );

  // Divide core_clk by two
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= !cfg_divider;
    end
  end

  // The generated cfg_clk is defined on this buffer's output rather than on
  // the divider flop, because the tree builder fails on a clock that starts
  // at a register output.
  clock_buf u_cfg_clk_buf (
    .clk     (cfg_divider),
    .clk_out (cfg_divided_clk)
  );

  clock_mux u_cfg_test_mux (
    .clk_0   (cfg_divided_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clk)
  );

  // Release the cfg_clk reset on a cfg_clk edge, which is also a core_clk edge
  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (divider_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

endmodule
