// Lane stand-in for the quad netlist
module snt_lane (
  input  logic         a_rclk,
  input  logic         a_cdr_lock,
  input  logic         a_rx_idle,
  input  logic [19:0]  a_rx_word,
  output logic [19:0]  a_tx_word,
  output logic         a_tx_idle,
  output logic [7:0]   a_tx_coef,
  input  logic         b_rclk,
  input  logic         b_cdr_lock,
  input  logic         b_rx_idle,
  input  logic [19:0]  b_rx_word,
  output logic [19:0]  b_tx_word,
  output logic         b_tx_idle,
  output logic [7:0]   b_tx_coef,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rate_22g,
  input  logic [31:0]  timestamp,
  input  logic [140:0] lane_ctrl,
  output logic [127:0] lane_status,
  output logic         evt_a_valid,
  input  logic         evt_a_ready,
  output logic [63:0]  evt_a_data,
  output logic         evt_b_valid,
  input  logic         evt_b_ready,
  output logic [63:0]  evt_b_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Hold every output idle, so that the top's own logic runs alone
  assign a_tx_word = '0;
  assign a_tx_idle = 1'b1;
  assign a_tx_coef = '0;
  assign b_tx_word = '0;
  assign b_tx_idle = 1'b1;
  assign b_tx_coef = '0;
  assign lane_status = '0;
  assign evt_a_valid = 1'b0;
  assign evt_a_data = '0;
  assign evt_b_valid = 1'b0;
  assign evt_b_data = '0;
  assign scan_out = '0;

endmodule
