// Oarfish-SNT quad top
module snt_quad (
  input  logic        pll22_clk,
  input  logic        pll12_clk,
  input  logic        rate_sel,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_clk_out,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        lane0_a_rclk,
  input  logic        lane0_a_cdr_lock,
  input  logic        lane0_a_rx_idle,
  input  logic [19:0] lane0_a_rx_word,
  output logic [19:0] lane0_a_tx_word,
  output logic        lane0_a_tx_idle,
  output logic [7:0]  lane0_a_tx_coef,
  input  logic        lane0_b_rclk,
  input  logic        lane0_b_cdr_lock,
  input  logic        lane0_b_rx_idle,
  input  logic [19:0] lane0_b_rx_word,
  output logic [19:0] lane0_b_tx_word,
  output logic        lane0_b_tx_idle,
  output logic [7:0]  lane0_b_tx_coef,
  input  logic        lane1_a_rclk,
  input  logic        lane1_a_cdr_lock,
  input  logic        lane1_a_rx_idle,
  input  logic [19:0] lane1_a_rx_word,
  output logic [19:0] lane1_a_tx_word,
  output logic        lane1_a_tx_idle,
  output logic [7:0]  lane1_a_tx_coef,
  input  logic        lane1_b_rclk,
  input  logic        lane1_b_cdr_lock,
  input  logic        lane1_b_rx_idle,
  input  logic [19:0] lane1_b_rx_word,
  output logic [19:0] lane1_b_tx_word,
  output logic        lane1_b_tx_idle,
  output logic [7:0]  lane1_b_tx_coef,
  input  logic        lane2_a_rclk,
  input  logic        lane2_a_cdr_lock,
  input  logic        lane2_a_rx_idle,
  input  logic [19:0] lane2_a_rx_word,
  output logic [19:0] lane2_a_tx_word,
  output logic        lane2_a_tx_idle,
  output logic [7:0]  lane2_a_tx_coef,
  input  logic        lane2_b_rclk,
  input  logic        lane2_b_cdr_lock,
  input  logic        lane2_b_rx_idle,
  input  logic [19:0] lane2_b_rx_word,
  output logic [19:0] lane2_b_tx_word,
  output logic        lane2_b_tx_idle,
  output logic [7:0]  lane2_b_tx_coef,
  input  logic        lane3_a_rclk,
  input  logic        lane3_a_cdr_lock,
  input  logic        lane3_a_rx_idle,
  input  logic [19:0] lane3_a_rx_word,
  output logic [19:0] lane3_a_tx_word,
  output logic        lane3_a_tx_idle,
  output logic [7:0]  lane3_a_tx_coef,
  input  logic        lane3_b_rclk,
  input  logic        lane3_b_cdr_lock,
  input  logic        lane3_b_rx_idle,
  input  logic [19:0] lane3_b_rx_word,
  output logic [19:0] lane3_b_tx_word,
  output logic        lane3_b_tx_idle,
  output logic [7:0]  lane3_b_tx_coef,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic                core_clk;
  logic                cfg_clk;
  logic                rate_22g;
  logic                core_rst_sync_n;
  logic                cfg_rst_sync_n;
  logic                divider_rst_n;
  logic [31:0]         time_count;
  logic [3:0][31:0]    lane_timestamp;
  // Each time base serves the two lanes of its own band
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0]    band01_timestamp;
  logic [31:0]         band23_count;
  logic [3:0][31:0]    band23_timestamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][140:0]   lane_ctrl;
  logic [3:0][127:0]   lane_status;
  logic [3:0]          evt_a_valid;
  logic [3:0]          evt_a_ready;
  logic [3:0][63:0]    evt_a_data;
  logic [3:0]          evt_b_valid;
  logic [3:0]          evt_b_ready;
  logic [3:0][63:0]    evt_b_data;
  logic [7:0]          log_enable;
  logic [7:0]          sram_enable;
  logic [7:0]          sram_write;
  logic [7:0][7:0]     sram_address;
  logic [7:0][63:0]    sram_write_data;
  logic [7:0][63:0]    sram_read_data;
  logic                cfg_request_open;
  logic                cfg_request_valid;
  logic                cfg_request_write;
  logic [13:0]         cfg_request_address;
  logic [31:0]         cfg_request_data;
  logic [3:0]          cfg_request_strobe;
  logic                cfg_core_ready;
  logic                core_response_valid;
  logic                core_response_error;
  logic [63:0]         core_response_data;
  logic                access_quad;
  logic [3:0]          access_lane;
  logic [3:0]          access_log;
  logic                access_write;
  logic [7:0]          access_index;
  logic                access_entry;
  logic                access_side;
  // The registers take data bits 23:0 and strobes 2:0 alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         access_data;
  logic [3:0]          access_strobe;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                quad_read_done;
  logic [31:0]         quad_read_data;
  logic [3:0]          lane_read_done;
  logic [3:0][31:0]    lane_read_data;
  logic [3:0]          log_read_done;
  logic [3:0][63:0]    log_read_data;
  logic                bridge_core_rst_n;
  logic                band01_rst_n;
  logic                band01_bridge_rst_n;
  logic                band01_quad_rst_n;
  logic                band01_timestamp_rst_n;
  logic                band01_access_rst_n;
  logic [1:0]          band01_lane_rst_n;
  logic [1:0]          band01_arbiter_rst_n;
  logic                band23_rst_n;
  logic                band23_access_rst_n;
  logic                band23_timestamp_rst_n;
  logic [1:0]          band23_lane_rst_n;
  logic [1:0]          band23_arbiter_rst_n;
  logic                band01_quad_select;
  logic [1:0]          band01_lane_select;
  logic [1:0]          band01_log_select;
  logic                band01_write;
  logic [7:0]          band01_index;
  logic                band01_entry;
  logic                band01_side;
  logic [23:0]         band01_data;
  logic [2:0]          band01_strobe;
  logic                band01_read_done;
  logic [63:0]         band01_read_data;
  logic                centre23_rst_n;
  logic [1:0]          centre23_lane_select;
  logic [1:0]          centre23_log_select;
  logic                centre23_write;
  logic [7:0]          centre23_index;
  logic                centre23_entry;
  logic                centre23_side;
  logic [23:0]         centre23_data;
  logic [2:0]          centre23_strobe;
  logic                centre23_read_done;
  logic [63:0]         centre23_read_data;
  logic [1:0]          band23_lane_select;
  logic [1:0]          band23_log_select;
  logic                band23_write;
  logic [7:0]          band23_index;
  logic                band23_entry;
  logic                band23_side;
  logic [23:0]         band23_data;
  logic [2:0]          band23_strobe;
  logic                band23_read_done;
  logic [63:0]         band23_read_data;

  // Make the clocks and resets
  clock_root u_clock_root (
    .pll22_clk       (pll22_clk),
    .pll12_clk       (pll12_clk),
    .rate_sel        (rate_sel),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rate_22g        (rate_22g),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .divider_rst_n   (divider_rst_n)
  );

  // Spread the core reset through registers
  // The synchronizer in the centre channel drives one register per band, and each band register drives one
  // register per unit, so that every reset net stays within one band or one unit.
  always_ff @(posedge core_clk) begin
    band01_rst_n <= core_rst_sync_n;
    band23_rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    band01_bridge_rst_n <= band01_rst_n;
    band01_quad_rst_n <= band01_rst_n;
    band01_timestamp_rst_n <= band01_rst_n;
    band01_access_rst_n <= band01_rst_n;
    band01_lane_rst_n <= {2{band01_rst_n}};
    band01_arbiter_rst_n <= {2{band01_rst_n}};
  end

  always_ff @(posedge core_clk) begin
    band23_access_rst_n <= band23_rst_n;
    band23_timestamp_rst_n <= band23_rst_n;
    band23_lane_rst_n <= {2{band23_rst_n}};
    band23_arbiter_rst_n <= {2{band23_rst_n}};
  end

  // Assert the bridge's core reset at once and release it with the units
  // The bridge must see the reset before it can publish a response that the reset overtakes, and must not
  // start an access while a unit is still in reset. It takes the reset into its sequencer through a
  // synchronizer of its own, since the reset falls asynchronously.
  assign bridge_core_rst_n = core_rst_sync_n & band01_bridge_rst_n;

  // Forward cfg_clk to the fabric
  assign cfg_clk_out = cfg_clk;

  // Tie off the top's own chains, which are stitched in layout
  assign scan_out[19:16] = 4'd0;

  // Place lane 0
  snt_lane u_lane0 (
    .a_rclk      (lane0_a_rclk),
    .a_cdr_lock  (lane0_a_cdr_lock),
    .a_rx_idle   (lane0_a_rx_idle),
    .a_rx_word   (lane0_a_rx_word),
    .a_tx_word   (lane0_a_tx_word),
    .a_tx_idle   (lane0_a_tx_idle),
    .a_tx_coef   (lane0_a_tx_coef),
    .b_rclk      (lane0_b_rclk),
    .b_cdr_lock  (lane0_b_cdr_lock),
    .b_rx_idle   (lane0_b_rx_idle),
    .b_rx_word   (lane0_b_rx_word),
    .b_tx_word   (lane0_b_tx_word),
    .b_tx_idle   (lane0_b_tx_idle),
    .b_tx_coef   (lane0_b_tx_coef),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rate_22g    (rate_22g),
    .timestamp   (lane_timestamp[0]),
    .lane_ctrl   (lane_ctrl[0]),
    .lane_status (lane_status[0]),
    .evt_a_valid (evt_a_valid[0]),
    .evt_a_ready (evt_a_ready[0]),
    .evt_a_data  (evt_a_data[0]),
    .evt_b_valid (evt_b_valid[0]),
    .evt_b_ready (evt_b_ready[0]),
    .evt_b_data  (evt_b_data[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  // Place lane 1
  snt_lane u_lane1 (
    .a_rclk      (lane1_a_rclk),
    .a_cdr_lock  (lane1_a_cdr_lock),
    .a_rx_idle   (lane1_a_rx_idle),
    .a_rx_word   (lane1_a_rx_word),
    .a_tx_word   (lane1_a_tx_word),
    .a_tx_idle   (lane1_a_tx_idle),
    .a_tx_coef   (lane1_a_tx_coef),
    .b_rclk      (lane1_b_rclk),
    .b_cdr_lock  (lane1_b_cdr_lock),
    .b_rx_idle   (lane1_b_rx_idle),
    .b_rx_word   (lane1_b_rx_word),
    .b_tx_word   (lane1_b_tx_word),
    .b_tx_idle   (lane1_b_tx_idle),
    .b_tx_coef   (lane1_b_tx_coef),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rate_22g    (rate_22g),
    .timestamp   (lane_timestamp[1]),
    .lane_ctrl   (lane_ctrl[1]),
    .lane_status (lane_status[1]),
    .evt_a_valid (evt_a_valid[1]),
    .evt_a_ready (evt_a_ready[1]),
    .evt_a_data  (evt_a_data[1]),
    .evt_b_valid (evt_b_valid[1]),
    .evt_b_ready (evt_b_ready[1]),
    .evt_b_data  (evt_b_data[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  // Place lane 2
  snt_lane u_lane2 (
    .a_rclk      (lane2_a_rclk),
    .a_cdr_lock  (lane2_a_cdr_lock),
    .a_rx_idle   (lane2_a_rx_idle),
    .a_rx_word   (lane2_a_rx_word),
    .a_tx_word   (lane2_a_tx_word),
    .a_tx_idle   (lane2_a_tx_idle),
    .a_tx_coef   (lane2_a_tx_coef),
    .b_rclk      (lane2_b_rclk),
    .b_cdr_lock  (lane2_b_cdr_lock),
    .b_rx_idle   (lane2_b_rx_idle),
    .b_rx_word   (lane2_b_rx_word),
    .b_tx_word   (lane2_b_tx_word),
    .b_tx_idle   (lane2_b_tx_idle),
    .b_tx_coef   (lane2_b_tx_coef),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rate_22g    (rate_22g),
    .timestamp   (lane_timestamp[2]),
    .lane_ctrl   (lane_ctrl[2]),
    .lane_status (lane_status[2]),
    .evt_a_valid (evt_a_valid[2]),
    .evt_a_ready (evt_a_ready[2]),
    .evt_a_data  (evt_a_data[2]),
    .evt_b_valid (evt_b_valid[2]),
    .evt_b_ready (evt_b_ready[2]),
    .evt_b_data  (evt_b_data[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  // Place lane 3
  snt_lane u_lane3 (
    .a_rclk      (lane3_a_rclk),
    .a_cdr_lock  (lane3_a_cdr_lock),
    .a_rx_idle   (lane3_a_rx_idle),
    .a_rx_word   (lane3_a_rx_word),
    .a_tx_word   (lane3_a_tx_word),
    .a_tx_idle   (lane3_a_tx_idle),
    .a_tx_coef   (lane3_a_tx_coef),
    .b_rclk      (lane3_b_rclk),
    .b_cdr_lock  (lane3_b_cdr_lock),
    .b_rx_idle   (lane3_b_rx_idle),
    .b_rx_word   (lane3_b_rx_word),
    .b_tx_word   (lane3_b_tx_word),
    .b_tx_idle   (lane3_b_tx_idle),
    .b_tx_coef   (lane3_b_tx_coef),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rate_22g    (rate_22g),
    .timestamp   (lane_timestamp[3]),
    .lane_ctrl   (lane_ctrl[3]),
    .lane_status (lane_status[3]),
    .evt_a_valid (evt_a_valid[3]),
    .evt_a_ready (evt_a_ready[3]),
    .evt_a_data  (evt_a_data[3]),
    .evt_b_valid (evt_b_valid[3]),
    .evt_b_ready (evt_b_ready[3]),
    .evt_b_data  (evt_b_data[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Serve the register bus
  axi_slave u_axi_slave (
    .clk                 (cfg_clk),
    .rst_n               (cfg_rst_sync_n),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .cfg_request_open    (cfg_request_open),
    .cfg_request_valid   (cfg_request_valid),
    .cfg_request_write   (cfg_request_write),
    .cfg_request_address (cfg_request_address),
    .cfg_request_data    (cfg_request_data),
    .cfg_request_strobe  (cfg_request_strobe),
    .cfg_core_ready      (cfg_core_ready),
    .core_response_valid (core_response_valid),
    .core_response_error (core_response_error),
    .core_response_data  (core_response_data)
  );

  cfg_core_bridge u_cfg_core_bridge (
    .cfg_clk             (cfg_clk),
    .core_clk            (core_clk),
    .core_rst_n          (bridge_core_rst_n),
    .divider_rst_n       (divider_rst_n),
    .cfg_request_open    (cfg_request_open),
    .cfg_request_valid   (cfg_request_valid),
    .cfg_request_write   (cfg_request_write),
    .cfg_request_address (cfg_request_address),
    .cfg_request_data    (cfg_request_data),
    .cfg_request_strobe  (cfg_request_strobe),
    .cfg_core_ready      (cfg_core_ready),
    .core_response_valid (core_response_valid),
    .core_response_error (core_response_error),
    .core_response_data  (core_response_data),
    .access_quad         (access_quad),
    .access_lane         (access_lane),
    .access_log          (access_log),
    .access_write        (access_write),
    .access_index        (access_index),
    .access_entry        (access_entry),
    .access_side         (access_side),
    .access_data         (access_data),
    .access_strobe       (access_strobe),
    .band_read_done      ({centre23_read_done, band01_read_done}),
    .band_read_data      ({centre23_read_data, band01_read_data})
  );

  // Register the access toward band01
  // Each band has its own copy, placed beside the units that it drives.
  always_ff @(posedge core_clk) begin
    if (!band01_access_rst_n) begin
      band01_quad_select <= 1'b0;
      band01_lane_select <= '0;
      band01_log_select <= '0;
    end else begin
      band01_quad_select <= access_quad;
      band01_lane_select <= access_lane[1:0];
      band01_log_select <= access_log[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    band01_write <= access_write;
    band01_index <= access_index;
    band01_entry <= access_entry;
    band01_side <= access_side;
    band01_data <= access_data[23:0];
    band01_strobe <= access_strobe[2:0];
  end

  // Return the band01 results
  // Only the addressed unit answers, and the others hold their data at zero.
  always_ff @(posedge core_clk) begin
    if (!band01_access_rst_n) begin
      band01_read_done <= 1'b0;
    end else begin
      band01_read_done <= quad_read_done | (|lane_read_done[1:0]) | (|log_read_done[1:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    band01_read_data <= {32'd0, quad_read_data | lane_read_data[0] | lane_read_data[1]}
                        | log_read_data[0] | log_read_data[1];
  end

  // Stage the band23 access in the centre channel
  // The bridge sits in band01, two lanes and the centre channel away from band23, which is more wire than one
  // core cycle covers. A register stage in the centre channel splits the way there and back, so an access to
  // lanes 2 and 3 takes two cycles more than one to band01.
  always_ff @(posedge core_clk) begin
    centre23_rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    if (!centre23_rst_n) begin
      centre23_lane_select <= '0;
      centre23_log_select <= '0;
    end else begin
      centre23_lane_select <= access_lane[3:2];
      centre23_log_select <= access_log[3:2];
    end
  end

  always_ff @(posedge core_clk) begin
    centre23_write <= access_write;
    centre23_index <= access_index;
    centre23_entry <= access_entry;
    centre23_side <= access_side;
    centre23_data <= access_data[23:0];
    centre23_strobe <= access_strobe[2:0];
  end

  // Register the access toward band23
  always_ff @(posedge core_clk) begin
    if (!band23_access_rst_n) begin
      band23_lane_select <= '0;
      band23_log_select <= '0;
    end else begin
      band23_lane_select <= centre23_lane_select;
      band23_log_select <= centre23_log_select;
    end
  end

  always_ff @(posedge core_clk) begin
    band23_write <= centre23_write;
    band23_index <= centre23_index;
    band23_entry <= centre23_entry;
    band23_side <= centre23_side;
    band23_data <= centre23_data;
    band23_strobe <= centre23_strobe;
  end

  // Return the band23 results
  always_ff @(posedge core_clk) begin
    if (!band23_access_rst_n) begin
      band23_read_done <= 1'b0;
    end else begin
      band23_read_done <= (|lane_read_done[3:2]) | (|log_read_done[3:2]);
    end
  end

  always_ff @(posedge core_clk) begin
    band23_read_data <= {32'd0, lane_read_data[2] | lane_read_data[3]} | log_read_data[2] | log_read_data[3];
  end

  // Stage the band23 results in the centre channel
  always_ff @(posedge core_clk) begin
    if (!centre23_rst_n) begin
      centre23_read_done <= 1'b0;
    end else begin
      centre23_read_done <= band23_read_done;
    end
  end

  always_ff @(posedge core_clk) begin
    centre23_read_data <= band23_read_data;
  end

  // Keep the quad registers and the time base
  quad_regs u_quad_regs (
    .clk           (core_clk),
    .rst_n         (band01_quad_rst_n),
    .rate_22g      (rate_22g),
    .timestamp     (time_count),
    .access_select (band01_quad_select),
    .access_write  (band01_write),
    .access_index  (band01_index[1:0]),
    .access_data   (band01_data[7:0]),
    .access_strobe (band01_strobe[0]),
    .log_enable    (log_enable),
    .read_done     (quad_read_done),
    .read_data     (quad_read_data)
  );

  timestamp u_timestamp (
    .clk            (core_clk),
    .rst_n          (band01_timestamp_rst_n),
    .rate_22g       (rate_22g),
    .count          (time_count),
    .lane_timestamp (band01_timestamp)
  );

  // Repeat the time base in band23
  // Both counters leave reset in the same cycle and add the same ticks, so they always agree, and lanes 2
  // and 3 take their timestamps from a register in their own band.
  timestamp u_timestamp23 (
    .clk            (core_clk),
    .rst_n          (band23_timestamp_rst_n),
    .rate_22g       (rate_22g),
    .count          (band23_count),
    .lane_timestamp (band23_timestamp)
  );

  assign lane_timestamp = {band23_timestamp[3:2], band01_timestamp[1:0]};

  // Keep lane 0's registers, events and logs
  lane_regs u_lane_regs0 (
    .clk           (core_clk),
    .rst_n         (band01_lane_rst_n[0]),
    .access_select (band01_lane_select[0]),
    .access_write  (band01_write),
    .access_index  (band01_index[3:0]),
    .access_data   ({8'd0, band01_data}),
    .access_strobe ({1'b0, band01_strobe}),
    .read_done     (lane_read_done[0]),
    .read_data     (lane_read_data[0]),
    .lane_ctrl     (lane_ctrl[0]),
    .lane_status   (lane_status[0])
  );

  event_arbiter u_event_arbiter0 (
    .clk               (core_clk),
    .rst_n             (band01_arbiter_rst_n[0]),
    .log_enable        (log_enable[1:0]),
    .evt_a_valid       (evt_a_valid[0]),
    .evt_a_ready       (evt_a_ready[0]),
    .evt_a_data        (evt_a_data[0]),
    .evt_b_valid       (evt_b_valid[0]),
    .evt_b_ready       (evt_b_ready[0]),
    .evt_b_data        (evt_b_data[0]),
    .sram_a_enable     (sram_enable[0]),
    .sram_a_write      (sram_write[0]),
    .sram_a_address    (sram_address[0]),
    .sram_a_write_data (sram_write_data[0]),
    .sram_a_read_data  (sram_read_data[0]),
    .sram_b_enable     (sram_enable[1]),
    .sram_b_write      (sram_write[1]),
    .sram_b_address    (sram_address[1]),
    .sram_b_write_data (sram_write_data[1]),
    .sram_b_read_data  (sram_read_data[1]),
    .access_select     (band01_log_select[0]),
    .access_entry      (band01_entry),
    .access_side       (band01_side),
    .access_index      (band01_index),
    .read_done         (log_read_done[0]),
    .read_data         (log_read_data[0])
  );

  sram_log u_log0 (
    .clk        (core_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  sram_log u_log1 (
    .clk        (core_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  // Keep lane 1's registers, events and logs
  lane_regs u_lane_regs1 (
    .clk           (core_clk),
    .rst_n         (band01_lane_rst_n[1]),
    .access_select (band01_lane_select[1]),
    .access_write  (band01_write),
    .access_index  (band01_index[3:0]),
    .access_data   ({8'd0, band01_data}),
    .access_strobe ({1'b0, band01_strobe}),
    .read_done     (lane_read_done[1]),
    .read_data     (lane_read_data[1]),
    .lane_ctrl     (lane_ctrl[1]),
    .lane_status   (lane_status[1])
  );

  event_arbiter u_event_arbiter1 (
    .clk               (core_clk),
    .rst_n             (band01_arbiter_rst_n[1]),
    .log_enable        (log_enable[3:2]),
    .evt_a_valid       (evt_a_valid[1]),
    .evt_a_ready       (evt_a_ready[1]),
    .evt_a_data        (evt_a_data[1]),
    .evt_b_valid       (evt_b_valid[1]),
    .evt_b_ready       (evt_b_ready[1]),
    .evt_b_data        (evt_b_data[1]),
    .sram_a_enable     (sram_enable[2]),
    .sram_a_write      (sram_write[2]),
    .sram_a_address    (sram_address[2]),
    .sram_a_write_data (sram_write_data[2]),
    .sram_a_read_data  (sram_read_data[2]),
    .sram_b_enable     (sram_enable[3]),
    .sram_b_write      (sram_write[3]),
    .sram_b_address    (sram_address[3]),
    .sram_b_write_data (sram_write_data[3]),
    .sram_b_read_data  (sram_read_data[3]),
    .access_select     (band01_log_select[1]),
    .access_entry      (band01_entry),
    .access_side       (band01_side),
    .access_index      (band01_index),
    .read_done         (log_read_done[1]),
    .read_data         (log_read_data[1])
  );

  sram_log u_log2 (
    .clk        (core_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  sram_log u_log3 (
    .clk        (core_clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  // Keep lane 2's registers, events and logs
  lane_regs u_lane_regs2 (
    .clk           (core_clk),
    .rst_n         (band23_lane_rst_n[0]),
    .access_select (band23_lane_select[0]),
    .access_write  (band23_write),
    .access_index  (band23_index[3:0]),
    .access_data   ({8'd0, band23_data}),
    .access_strobe ({1'b0, band23_strobe}),
    .read_done     (lane_read_done[2]),
    .read_data     (lane_read_data[2]),
    .lane_ctrl     (lane_ctrl[2]),
    .lane_status   (lane_status[2])
  );

  event_arbiter u_event_arbiter2 (
    .clk               (core_clk),
    .rst_n             (band23_arbiter_rst_n[0]),
    .log_enable        (log_enable[5:4]),
    .evt_a_valid       (evt_a_valid[2]),
    .evt_a_ready       (evt_a_ready[2]),
    .evt_a_data        (evt_a_data[2]),
    .evt_b_valid       (evt_b_valid[2]),
    .evt_b_ready       (evt_b_ready[2]),
    .evt_b_data        (evt_b_data[2]),
    .sram_a_enable     (sram_enable[4]),
    .sram_a_write      (sram_write[4]),
    .sram_a_address    (sram_address[4]),
    .sram_a_write_data (sram_write_data[4]),
    .sram_a_read_data  (sram_read_data[4]),
    .sram_b_enable     (sram_enable[5]),
    .sram_b_write      (sram_write[5]),
    .sram_b_address    (sram_address[5]),
    .sram_b_write_data (sram_write_data[5]),
    .sram_b_read_data  (sram_read_data[5]),
    .access_select     (band23_log_select[0]),
    .access_entry      (band23_entry),
    .access_side       (band23_side),
    .access_index      (band23_index),
    .read_done         (log_read_done[2]),
    .read_data         (log_read_data[2])
  );

  sram_log u_log4 (
    .clk        (core_clk),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data[4]),
    .read_data  (sram_read_data[4])
  );

  sram_log u_log5 (
    .clk        (core_clk),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data[5]),
    .read_data  (sram_read_data[5])
  );

  // Keep lane 3's registers, events and logs
  lane_regs u_lane_regs3 (
    .clk           (core_clk),
    .rst_n         (band23_lane_rst_n[1]),
    .access_select (band23_lane_select[1]),
    .access_write  (band23_write),
    .access_index  (band23_index[3:0]),
    .access_data   ({8'd0, band23_data}),
    .access_strobe ({1'b0, band23_strobe}),
    .read_done     (lane_read_done[3]),
    .read_data     (lane_read_data[3]),
    .lane_ctrl     (lane_ctrl[3]),
    .lane_status   (lane_status[3])
  );

  event_arbiter u_event_arbiter3 (
    .clk               (core_clk),
    .rst_n             (band23_arbiter_rst_n[1]),
    .log_enable        (log_enable[7:6]),
    .evt_a_valid       (evt_a_valid[3]),
    .evt_a_ready       (evt_a_ready[3]),
    .evt_a_data        (evt_a_data[3]),
    .evt_b_valid       (evt_b_valid[3]),
    .evt_b_ready       (evt_b_ready[3]),
    .evt_b_data        (evt_b_data[3]),
    .sram_a_enable     (sram_enable[6]),
    .sram_a_write      (sram_write[6]),
    .sram_a_address    (sram_address[6]),
    .sram_a_write_data (sram_write_data[6]),
    .sram_a_read_data  (sram_read_data[6]),
    .sram_b_enable     (sram_enable[7]),
    .sram_b_write      (sram_write[7]),
    .sram_b_address    (sram_address[7]),
    .sram_b_write_data (sram_write_data[7]),
    .sram_b_read_data  (sram_read_data[7]),
    .access_select     (band23_log_select[1]),
    .access_entry      (band23_entry),
    .access_side       (band23_side),
    .access_index      (band23_index),
    .read_done         (log_read_done[3]),
    .read_data         (log_read_data[3])
  );

  sram_log u_log6 (
    .clk        (core_clk),
    .enable     (sram_enable[6]),
    .write      (sram_write[6]),
    .address    (sram_address[6]),
    .write_data (sram_write_data[6]),
    .read_data  (sram_read_data[6])
  );

  sram_log u_log7 (
    .clk        (core_clk),
    .enable     (sram_enable[7]),
    .write      (sram_write[7]),
    .address    (sram_address[7]),
    .write_data (sram_write_data[7]),
    .read_data  (sram_read_data[7])
  );

endmodule
