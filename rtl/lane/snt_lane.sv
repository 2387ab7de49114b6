// Lane partition

module snt_lane #(
  parameter int EVQ_DEPTH = 4
) (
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

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Core clock domain

  logic core_rst_sync_n;

  reset_sync u_reset_sync_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // register the inputs from the top
  logic [140:0] ctrl;
  logic [31:0]  time_now;
  logic         rate;

  always_ff @(posedge core_clk) begin
    ctrl     <= lane_ctrl;
    time_now <= timestamp;
    rate     <= rate_22g;
  end

  logic        side_a_rst;
  logic        side_b_rst;
  logic        events_a_en;
  logic        events_b_en;
  logic        mirror_en;
  logic [23:0] rcdt_limit;
  logic [23:0] sntt_limit;
  logic [23:0] snlt_limit;
  logic [15:0] oob_idle_min;
  logic [15:0] oob_idle_t1;
  logic [15:0] oob_idle_t2;
  logic [15:0] oob_idle_max;

  assign side_a_rst   = ctrl[0];
  assign side_b_rst   = ctrl[1];
  assign events_a_en  = ctrl[2];
  assign events_b_en  = ctrl[3];
  assign mirror_en    = ctrl[4];
  assign rcdt_limit   = ctrl[28:5];
  assign sntt_limit   = ctrl[52:29];
  assign snlt_limit   = ctrl[76:53];
  assign oob_idle_min = ctrl[92:77];
  assign oob_idle_t1  = ctrl[108:93];
  assign oob_idle_t2  = ctrl[124:109];
  assign oob_idle_max = ctrl[140:125];

  // Hold each side's core-clock end of the buffer and status receiver in reset
  // with its side reset bit.
  logic side_a_core_rst_n;
  logic side_b_core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      side_a_core_rst_n <= 1'b0;
      side_b_core_rst_n <= 1'b0;
    end else begin
      side_a_core_rst_n <= !side_a_rst;
      side_b_core_rst_n <= !side_b_rst;
    end
  end

  // Receive clocks and resets

  logic clk_rx_a;
  logic clk_rx_b;
  logic on_rclk_a;
  logic on_rclk_b;
  logic switch_busy_a;
  logic switch_busy_b;

  rclk_mux u_rclk_mux_a (
    .core_clk    (core_clk),
    .rclk        (a_rclk),
    .core_rst_n  (core_rst_sync_n),
    .cdr_lock    (a_cdr_lock),
    .test_mode   (test_mode),
    .clk_out     (clk_rx_a),
    .on_rclk     (on_rclk_a),
    .switch_busy (switch_busy_a)
  );

  rclk_mux u_rclk_mux_b (
    .core_clk    (core_clk),
    .rclk        (b_rclk),
    .core_rst_n  (core_rst_sync_n),
    .cdr_lock    (b_cdr_lock),
    .test_mode   (test_mode),
    .clk_out     (clk_rx_b),
    .on_rclk     (on_rclk_b),
    .switch_busy (switch_busy_b)
  );

  logic rx_a_rst_n;
  logic rx_b_rst_n;

  reset_sync u_reset_sync_a (
    .clk       (clk_rx_a),
    .rst_n_in  (core_rst_n & !side_a_rst),
    .test_mode (test_mode),
    .rst_n_out (rx_a_rst_n)
  );

  reset_sync u_reset_sync_b (
    .clk       (clk_rx_b),
    .rst_n_in  (core_rst_n & !side_b_rst),
    .test_mode (test_mode),
    .rst_n_out (rx_b_rst_n)
  );

  // synchronize the rate into the receive domains
  logic rate_rx_a;
  logic rate_rx_b;

  sync_bit #(.STAGES(2)) u_sync_rate_a (
    .clk (clk_rx_a),
    .d   (rate),
    .q   (rate_rx_a)
  );

  sync_bit #(.STAGES(2)) u_sync_rate_b (
    .clk (clk_rx_b),
    .d   (rate),
    .q   (rate_rx_b)
  );

  // synchronize the PHY flags into the core domain
  logic cdr_lock_a;
  logic cdr_lock_b;
  logic rx_idle_a;
  logic rx_idle_b;

  sync_bit #(.STAGES(2)) u_sync_cdr_lock_a (
    .clk (core_clk),
    .d   (a_cdr_lock),
    .q   (cdr_lock_a)
  );

  sync_bit #(.STAGES(2)) u_sync_cdr_lock_b (
    .clk (core_clk),
    .d   (b_cdr_lock),
    .q   (cdr_lock_b)
  );

  sync_bit #(.STAGES(2)) u_sync_rx_idle_a (
    .clk (core_clk),
    .d   (a_rx_idle),
    .q   (rx_idle_a)
  );

  sync_bit #(.STAGES(2)) u_sync_rx_idle_b (
    .clk (core_clk),
    .d   (b_rx_idle),
    .q   (rx_idle_b)
  );

  // Receive side A, transmitted on side B

  logic        wr_valid_a;
  logic [19:0] wr_word_a;
  logic        wr_unit_first_a;
  logic        wr_unit_last_a;
  logic [40:0] status_word_a;

  rx_side u_rx_side_a (
    .clk           (clk_rx_a),
    .rst_n         (rx_a_rst_n),
    .rate_22g      (rate_rx_a),
    .test_mode     (test_mode),
    .rx_word       (a_rx_word),
    .wr_valid      (wr_valid_a),
    .wr_word       (wr_word_a),
    .wr_unit_first (wr_unit_first_a),
    .wr_unit_last  (wr_unit_last_a),
    .status_word   (status_word_a)
  );

  logic [19:0] rd_word_a;
  logic        rd_valid_a;
  logic [4:0]  level_a;
  logic        recentred_a;
  logic [1:0]  recentre_cause_a;

  elastic_buffer u_elastic_buffer_a (
    .wr_clk        (clk_rx_a),
    .wr_rst_n      (rx_a_rst_n),
    .wr_valid      (wr_valid_a),
    .wr_word       (wr_word_a),
    .wr_unit_first (wr_unit_first_a),
    .wr_unit_last  (wr_unit_last_a),
    .test_mode     (test_mode),
    .clk           (core_clk),
    .rst_n         (side_a_core_rst_n),
    .rate_22g      (rate),
    .on_rclk       (on_rclk_a),
    .switch_busy   (switch_busy_a),
    .rd_word       (rd_word_a),
    .rd_valid      (rd_valid_a),
    .level         (level_a),
    .recentred     (recentred_a),
    .recentre_cause (recentre_cause_a)
  );

  tx_out u_tx_out_a (
    .clk       (core_clk),
    .rst_n     (side_a_core_rst_n),
    .test_mode (test_mode),
    .rate_22g  (rate),
    .on_rclk   (on_rclk_a),
    .rd_word   (rd_word_a),
    .rd_valid  (rd_valid_a),
    .rx_idle   (rx_idle_a),
    .tx_word   (b_tx_word),
    .tx_idle   (b_tx_idle)
  );

  // The core copy is {fec_failed, fec_corrected, coef_request, align_lock}.
  logic [40:0] status_a;

  status_sync #(.WIDTH(41)) u_status_sync_a (
    .src_clk    (clk_rx_a),
    .src_rst_n  (rx_a_rst_n),
    .src_word   (status_word_a),
    .dst_clk    (core_clk),
    .dst_rst_n  (side_a_core_rst_n),
    .dst_word   (status_a),
    .dst_update ()
  );

  coef_mirror u_coef_mirror_a (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .mirror_en (mirror_en),
    .request   (status_a[8:1]),
    .tx_coef   (b_tx_coef)
  );

  logic       oob_detected_a;
  logic [1:0] oob_class_a;

  oob_detect u_oob_detect_a (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .rate_22g   (rate),
    .rx_idle    (rx_idle_a),
    .idle_min   (oob_idle_min),
    .idle_t1    (oob_idle_t1),
    .idle_t2    (oob_idle_t2),
    .idle_max   (oob_idle_max),
    .detected   (oob_detected_a),
    .last_class (oob_class_a)
  );

  logic [1:0] sn_state_a;
  logic [3:0] window_a;
  logic       window_end_a;
  logic [4:0] window_result_a;

  sn_timers u_sn_timers_a (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rate_22g      (rate),
    .oob_detected  (oob_detected_a),
    .oob_class     (oob_class_a),
    .align_lock    (status_a[0]),
    .rcdt_limit    (rcdt_limit),
    .sntt_limit    (sntt_limit),
    .snlt_limit    (snlt_limit),
    .state         (sn_state_a),
    .window        (window_a),
    .window_end    (window_end_a),
    .window_result (window_result_a)
  );

  logic [6:0] dropped_a;

  event_queue #(.DEPTH(EVQ_DEPTH)) u_event_queue_a (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .status_rst_n  (side_a_core_rst_n),
    .events_en     (events_a_en),
    .rate_22g      (rate),
    .timestamp     (time_now),
    .oob_detected  (oob_detected_a),
    .oob_class     (oob_class_a),
    .window_end    (window_end_a),
    .window_result (window_result_a),
    .cdr_lock      (cdr_lock_a),
    .align_lock    (status_a[0]),
    .request       (status_a[8:1]),
    .recentred     (recentred_a),
    .recentre_cause (recentre_cause_a),
    .evt_valid     (evt_a_valid),
    .evt_ready     (evt_a_ready),
    .evt_data      (evt_a_data),
    .dropped       (dropped_a)
  );

  // Receive side B, transmitted on side A

  logic        wr_valid_b;
  logic [19:0] wr_word_b;
  logic        wr_unit_first_b;
  logic        wr_unit_last_b;
  logic [40:0] status_word_b;

  rx_side u_rx_side_b (
    .clk           (clk_rx_b),
    .rst_n         (rx_b_rst_n),
    .rate_22g      (rate_rx_b),
    .test_mode     (test_mode),
    .rx_word       (b_rx_word),
    .wr_valid      (wr_valid_b),
    .wr_word       (wr_word_b),
    .wr_unit_first (wr_unit_first_b),
    .wr_unit_last  (wr_unit_last_b),
    .status_word   (status_word_b)
  );

  logic [19:0] rd_word_b;
  logic        rd_valid_b;
  logic [4:0]  level_b;
  logic        recentred_b;
  logic [1:0]  recentre_cause_b;

  elastic_buffer u_elastic_buffer_b (
    .wr_clk        (clk_rx_b),
    .wr_rst_n      (rx_b_rst_n),
    .wr_valid      (wr_valid_b),
    .wr_word       (wr_word_b),
    .wr_unit_first (wr_unit_first_b),
    .wr_unit_last  (wr_unit_last_b),
    .test_mode     (test_mode),
    .clk           (core_clk),
    .rst_n         (side_b_core_rst_n),
    .rate_22g      (rate),
    .on_rclk       (on_rclk_b),
    .switch_busy   (switch_busy_b),
    .rd_word       (rd_word_b),
    .rd_valid      (rd_valid_b),
    .level         (level_b),
    .recentred     (recentred_b),
    .recentre_cause (recentre_cause_b)
  );

  tx_out u_tx_out_b (
    .clk       (core_clk),
    .rst_n     (side_b_core_rst_n),
    .test_mode (test_mode),
    .rate_22g  (rate),
    .on_rclk   (on_rclk_b),
    .rd_word   (rd_word_b),
    .rd_valid  (rd_valid_b),
    .rx_idle   (rx_idle_b),
    .tx_word   (a_tx_word),
    .tx_idle   (a_tx_idle)
  );

  logic [40:0] status_b;

  status_sync #(.WIDTH(41)) u_status_sync_b (
    .src_clk    (clk_rx_b),
    .src_rst_n  (rx_b_rst_n),
    .src_word   (status_word_b),
    .dst_clk    (core_clk),
    .dst_rst_n  (side_b_core_rst_n),
    .dst_word   (status_b),
    .dst_update ()
  );

  coef_mirror u_coef_mirror_b (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .mirror_en (mirror_en),
    .request   (status_b[8:1]),
    .tx_coef   (a_tx_coef)
  );

  logic       oob_detected_b;
  logic [1:0] oob_class_b;

  oob_detect u_oob_detect_b (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .rate_22g   (rate),
    .rx_idle    (rx_idle_b),
    .idle_min   (oob_idle_min),
    .idle_t1    (oob_idle_t1),
    .idle_t2    (oob_idle_t2),
    .idle_max   (oob_idle_max),
    .detected   (oob_detected_b),
    .last_class (oob_class_b)
  );

  logic [1:0] sn_state_b;
  logic [3:0] window_b;
  logic       window_end_b;
  logic [4:0] window_result_b;

  sn_timers u_sn_timers_b (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rate_22g      (rate),
    .oob_detected  (oob_detected_b),
    .oob_class     (oob_class_b),
    .align_lock    (status_b[0]),
    .rcdt_limit    (rcdt_limit),
    .sntt_limit    (sntt_limit),
    .snlt_limit    (snlt_limit),
    .state         (sn_state_b),
    .window        (window_b),
    .window_end    (window_end_b),
    .window_result (window_result_b)
  );

  logic [6:0] dropped_b;

  event_queue #(.DEPTH(EVQ_DEPTH)) u_event_queue_b (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .status_rst_n  (side_b_core_rst_n),
    .events_en     (events_b_en),
    .rate_22g      (rate),
    .timestamp     (time_now),
    .oob_detected  (oob_detected_b),
    .oob_class     (oob_class_b),
    .window_end    (window_end_b),
    .window_result (window_result_b),
    .cdr_lock      (cdr_lock_b),
    .align_lock    (status_b[0]),
    .request       (status_b[8:1]),
    .recentred     (recentred_b),
    .recentre_cause (recentre_cause_b),
    .evt_valid     (evt_b_valid),
    .evt_ready     (evt_b_ready),
    .evt_data      (evt_b_data),
    .dropped       (dropped_b)
  );

  // Status

  logic [31:0] status_reg_a;
  logic [31:0] status_reg_b;

  assign status_reg_a = {level_a, dropped_a, status_a[8:1], window_a, sn_state_a, oob_class_a,
                         rx_idle_a, status_a[0], on_rclk_a, cdr_lock_a};
  assign status_reg_b = {level_b, dropped_b, status_b[8:1], window_b, sn_state_b, oob_class_b,
                         rx_idle_b, status_b[0], on_rclk_b, cdr_lock_b};

  always_ff @(posedge core_clk) begin
    lane_status <= {status_b[40:9], status_a[40:9], status_reg_b, status_reg_a};
  end

endmodule
