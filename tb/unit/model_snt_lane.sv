// Simulation model of the lane partition's north edge
// Events come from queues that the testbench fills, and the status words from a value that it sets.
module snt_lane (
  input  logic        a_rclk,
  input  logic        a_cdr_lock,
  input  logic        a_rx_idle,
  input  logic [19:0] a_rx_word,
  output logic [19:0] a_tx_word,
  output logic        a_tx_idle,
  output logic [7:0]  a_tx_coef,
  input  logic        b_rclk,
  input  logic        b_cdr_lock,
  input  logic        b_rx_idle,
  input  logic [19:0] b_rx_word,
  output logic [19:0] b_tx_word,
  output logic        b_tx_idle,
  output logic [7:0]  b_tx_coef,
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

  logic [63:0]  queue_a [$];
  logic [63:0]  queue_b [$];
  logic [127:0] status_value;

  initial begin
    status_value = '0;
    evt_a_valid = 1'b0;
    evt_b_valid = 1'b0;
    evt_a_data = '0;
    evt_b_data = '0;
  end

  // Queue events from the testbench
  function automatic void push_event(input bit side, input logic [63:0] data);
    if (side) begin
      queue_b.push_back(data);
    end else begin
      queue_a.push_back(data);
    end
  endfunction

  function automatic int queued(input bit side);
    if (side) begin
      return queue_b.size() + int'(evt_b_valid);
    end
    return queue_a.size() + int'(evt_a_valid);
  endfunction

  // Offer the queued events with valid and ready
  always @(posedge core_clk) begin
    if (!evt_a_valid || evt_a_ready) begin
      if (queue_a.size() > 0) begin
        evt_a_valid <= 1'b1;
        evt_a_data <= queue_a.pop_front();
      end else begin
        evt_a_valid <= 1'b0;
      end
    end
    if (!evt_b_valid || evt_b_ready) begin
      if (queue_b.size() > 0) begin
        evt_b_valid <= 1'b1;
        evt_b_data <= queue_b.pop_front();
      end else begin
        evt_b_valid <= 1'b0;
      end
    end
  end

  // Register the status words
  always @(posedge core_clk) begin
    lane_status <= status_value;
  end

  assign a_tx_word = '0;
  assign a_tx_idle = 1'b1;
  assign a_tx_coef = '0;
  assign b_tx_word = '0;
  assign b_tx_idle = 1'b1;
  assign b_tx_coef = '0;
  assign scan_out = '0;

endmodule
