// Quad scan shift test
`timescale 1ns/1ps

module quad_scan_tb;

  logic        scan_clk;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  // The tester holds both resets released and the PLL and recovered clocks low while shifting
  snt_quad dut (
    .pll22_clk        (1'b0),
    .pll12_clk        (1'b0),
    .rate_sel         (1'b1),
    .core_rst_n       (1'b1),
    .cfg_rst_n        (1'b1),
    .cfg_clk_out      (),
    .s_axi_awaddr     (16'd0),
    .s_axi_awvalid    (1'b0),
    .s_axi_awready    (),
    .s_axi_wdata      (32'd0),
    .s_axi_wstrb      (4'd0),
    .s_axi_wvalid     (1'b0),
    .s_axi_wready     (),
    .s_axi_bresp      (),
    .s_axi_bvalid     (),
    .s_axi_bready     (1'b0),
    .s_axi_araddr     (16'd0),
    .s_axi_arvalid    (1'b0),
    .s_axi_arready    (),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .s_axi_rvalid     (),
    .s_axi_rready     (1'b0),
    .lane0_a_rclk     (1'b0),
    .lane0_a_cdr_lock (1'b0),
    .lane0_a_rx_idle  (1'b1),
    .lane0_a_rx_word  (20'd0),
    .lane0_a_tx_word  (),
    .lane0_a_tx_idle  (),
    .lane0_a_tx_coef  (),
    .lane0_b_rclk     (1'b0),
    .lane0_b_cdr_lock (1'b0),
    .lane0_b_rx_idle  (1'b1),
    .lane0_b_rx_word  (20'd0),
    .lane0_b_tx_word  (),
    .lane0_b_tx_idle  (),
    .lane0_b_tx_coef  (),
    .lane1_a_rclk     (1'b0),
    .lane1_a_cdr_lock (1'b0),
    .lane1_a_rx_idle  (1'b1),
    .lane1_a_rx_word  (20'd0),
    .lane1_a_tx_word  (),
    .lane1_a_tx_idle  (),
    .lane1_a_tx_coef  (),
    .lane1_b_rclk     (1'b0),
    .lane1_b_cdr_lock (1'b0),
    .lane1_b_rx_idle  (1'b1),
    .lane1_b_rx_word  (20'd0),
    .lane1_b_tx_word  (),
    .lane1_b_tx_idle  (),
    .lane1_b_tx_coef  (),
    .lane2_a_rclk     (1'b0),
    .lane2_a_cdr_lock (1'b0),
    .lane2_a_rx_idle  (1'b1),
    .lane2_a_rx_word  (20'd0),
    .lane2_a_tx_word  (),
    .lane2_a_tx_idle  (),
    .lane2_a_tx_coef  (),
    .lane2_b_rclk     (1'b0),
    .lane2_b_cdr_lock (1'b0),
    .lane2_b_rx_idle  (1'b1),
    .lane2_b_rx_word  (20'd0),
    .lane2_b_tx_word  (),
    .lane2_b_tx_idle  (),
    .lane2_b_tx_coef  (),
    .lane3_a_rclk     (1'b0),
    .lane3_a_cdr_lock (1'b0),
    .lane3_a_rx_idle  (1'b1),
    .lane3_a_rx_word  (20'd0),
    .lane3_a_tx_word  (),
    .lane3_a_tx_idle  (),
    .lane3_a_tx_coef  (),
    .lane3_b_rclk     (1'b0),
    .lane3_b_cdr_lock (1'b0),
    .lane3_b_rx_idle  (1'b1),
    .lane3_b_rx_word  (20'd0),
    .lane3_b_tx_word  (),
    .lane3_b_tx_idle  (),
    .lane3_b_tx_coef  (),
    .scan_clk         (scan_clk),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift #(
    .CHAINS (20),
    .NAME   ("quad_scan_tb")
  ) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
