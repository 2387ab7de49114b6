// Lane scan shift test
`timescale 1ns/1ps

module lane_scan_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // The tester holds the core reset released and the recovered clocks low while shifting
  snt_lane dut (
    .a_rclk      (1'b0),
    .a_cdr_lock  (1'b0),
    .a_rx_idle   (1'b1),
    .a_rx_word   (20'd0),
    .a_tx_word   (),
    .a_tx_idle   (),
    .a_tx_coef   (),
    .b_rclk      (1'b0),
    .b_cdr_lock  (1'b0),
    .b_rx_idle   (1'b1),
    .b_rx_word   (20'd0),
    .b_tx_word   (),
    .b_tx_idle   (),
    .b_tx_coef   (),
    .core_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .rate_22g    (1'b1),
    .timestamp   (32'd0),
    .lane_ctrl   (141'd0),
    .lane_status (),
    .evt_a_valid (),
    .evt_a_ready (1'b1),
    .evt_a_data  (),
    .evt_b_valid (),
    .evt_b_ready (1'b1),
    .evt_b_data  (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(
    .CHAINS (4),
    .NAME   ("lane_scan_tb")
  ) u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
