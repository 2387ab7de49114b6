// Quad four-state reset simulation
`timescale 1ps/1fs

module quad_xprop_tb;

  localparam real PERIOD22_PS = 8000.0 / 9.0;
  localparam real PERIOD12_PS = 15000.0 / 9.0;
  localparam real RESET_PS = 100_000.0;
  localparam real SETTLE_PS = 200_000.0;
  localparam real RUN_PS = 1_500_000.0;
  localparam real TIME_LIMIT_PS = 20_000_000.0;
  localparam int  ACCESS_LIMIT = 100;
  localparam int  CFG_EDGES_MIN = 20;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  // Ports
  logic         pll22_clk = 1'b0;
  logic         pll12_clk = 1'b0;
  logic         rate_sel = 1'b1;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_clk_out;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [7:0]   rclk = '0;
  logic [7:0]   cdr_lock = '0;
  logic [7:0]   rx_idle = '1;
  logic [19:0]  rx_word [8] = '{default: '0};
  logic [19:0]  tx_word [8];
  logic [7:0]   tx_idle;
  logic [7:0]   tx_coef [8];
  logic         scan_clk = 1'b0;
  logic [19:0]  scan_out;

  // Ports are numbered 2 N for side A of lane N and 2 N + 1 for side B
  snt_quad dut (
    .pll22_clk        (pll22_clk),
    .pll12_clk        (pll12_clk),
    .rate_sel         (rate_sel),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_clk_out      (cfg_clk_out),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .lane0_a_rclk     (rclk[0]),
    .lane0_a_cdr_lock (cdr_lock[0]),
    .lane0_a_rx_idle  (rx_idle[0]),
    .lane0_a_rx_word  (rx_word[0]),
    .lane0_a_tx_word  (tx_word[0]),
    .lane0_a_tx_idle  (tx_idle[0]),
    .lane0_a_tx_coef  (tx_coef[0]),
    .lane0_b_rclk     (rclk[1]),
    .lane0_b_cdr_lock (cdr_lock[1]),
    .lane0_b_rx_idle  (rx_idle[1]),
    .lane0_b_rx_word  (rx_word[1]),
    .lane0_b_tx_word  (tx_word[1]),
    .lane0_b_tx_idle  (tx_idle[1]),
    .lane0_b_tx_coef  (tx_coef[1]),
    .lane1_a_rclk     (rclk[2]),
    .lane1_a_cdr_lock (cdr_lock[2]),
    .lane1_a_rx_idle  (rx_idle[2]),
    .lane1_a_rx_word  (rx_word[2]),
    .lane1_a_tx_word  (tx_word[2]),
    .lane1_a_tx_idle  (tx_idle[2]),
    .lane1_a_tx_coef  (tx_coef[2]),
    .lane1_b_rclk     (rclk[3]),
    .lane1_b_cdr_lock (cdr_lock[3]),
    .lane1_b_rx_idle  (rx_idle[3]),
    .lane1_b_rx_word  (rx_word[3]),
    .lane1_b_tx_word  (tx_word[3]),
    .lane1_b_tx_idle  (tx_idle[3]),
    .lane1_b_tx_coef  (tx_coef[3]),
    .lane2_a_rclk     (rclk[4]),
    .lane2_a_cdr_lock (cdr_lock[4]),
    .lane2_a_rx_idle  (rx_idle[4]),
    .lane2_a_rx_word  (rx_word[4]),
    .lane2_a_tx_word  (tx_word[4]),
    .lane2_a_tx_idle  (tx_idle[4]),
    .lane2_a_tx_coef  (tx_coef[4]),
    .lane2_b_rclk     (rclk[5]),
    .lane2_b_cdr_lock (cdr_lock[5]),
    .lane2_b_rx_idle  (rx_idle[5]),
    .lane2_b_rx_word  (rx_word[5]),
    .lane2_b_tx_word  (tx_word[5]),
    .lane2_b_tx_idle  (tx_idle[5]),
    .lane2_b_tx_coef  (tx_coef[5]),
    .lane3_a_rclk     (rclk[6]),
    .lane3_a_cdr_lock (cdr_lock[6]),
    .lane3_a_rx_idle  (rx_idle[6]),
    .lane3_a_rx_word  (rx_word[6]),
    .lane3_a_tx_word  (tx_word[6]),
    .lane3_a_tx_idle  (tx_idle[6]),
    .lane3_a_tx_coef  (tx_coef[6]),
    .lane3_b_rclk     (rclk[7]),
    .lane3_b_cdr_lock (cdr_lock[7]),
    .lane3_b_rx_idle  (rx_idle[7]),
    .lane3_b_rx_word  (rx_word[7]),
    .lane3_b_tx_word  (tx_word[7]),
    .lane3_b_tx_idle  (tx_idle[7]),
    .lane3_b_tx_coef  (tx_coef[7]),
    .scan_clk         (scan_clk),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  // Control outputs of each lane, seen at its own ports
  wire [3:0][1:0]   lane_evt_valid;
  wire [3:0][127:0] lane_status;

  assign lane_evt_valid[0] = {dut.u_lane0.evt_b_valid, dut.u_lane0.evt_a_valid};
  assign lane_evt_valid[1] = {dut.u_lane1.evt_b_valid, dut.u_lane1.evt_a_valid};
  assign lane_evt_valid[2] = {dut.u_lane2.evt_b_valid, dut.u_lane2.evt_a_valid};
  assign lane_evt_valid[3] = {dut.u_lane3.evt_b_valid, dut.u_lane3.evt_a_valid};
  assign lane_status[0] = dut.u_lane0.lane_status;
  assign lane_status[1] = dut.u_lane1.lane_status;
  assign lane_status[2] = dut.u_lane2.lane_status;
  assign lane_status[3] = dut.u_lane3.lane_status;

  // Stimulus state
  real rclk_half_ps [8];
  bit  rclk_run [8] = '{default: 0};
  int  seed = 1;

  // Checker state
  int     errors = 0;
  bit     checking = 1'b0;
  int     checks = 0;
  int     cfg_edges = 0;
  int     accesses = 0;
  string  reported [string];

  function automatic real random_ps(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1000000.0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("quad_xprop_tb: ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // Run the PLLs from time 0, at random phases
  initial begin
    #(random_ps(1.0, PERIOD22_PS));
    forever begin
      pll22_clk = !pll22_clk;
      #(PERIOD22_PS / 2.0);
    end
  end

  initial begin
    #(random_ps(1.0, PERIOD12_PS));
    forever begin
      pll12_clk = !pll12_clk;
      #(PERIOD12_PS / 2.0);
    end
  end

  // Run each recovered clock once it is started, with random words
  for (genvar port = 0; port < 8; port++) begin : g_port
    initial begin
      wait (rclk_run[port]);
      forever begin
        #(rclk_half_ps[port]);
        rclk[port] = !rclk[port];
      end
    end

    always @(negedge rclk[port]) begin
      rx_word[port] <= 20'($urandom);
    end
  end

  always @(posedge cfg_clk_out) begin
    cfg_edges++;
  end

  // Report the first unknown value of each output
  task automatic expect_known(string name, logic [127:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = name;
      fail($sformatf("%s is unknown (%b)", name, value));
    end
  endtask

  task automatic check_outputs();
    checks++;
    for (int port = 0; port < 8; port++) begin
      expect_known($sformatf("lane%0d_%s_tx_idle", port / 2, port % 2 ? "b" : "a"), 128'(tx_idle[port]));
      expect_known($sformatf("lane%0d_%s_tx_coef", port / 2, port % 2 ? "b" : "a"), 128'(tx_coef[port]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      expect_known($sformatf("u_lane%0d.evt_a_valid", lane), 128'(lane_evt_valid[lane][0]));
      expect_known($sformatf("u_lane%0d.evt_b_valid", lane), 128'(lane_evt_valid[lane][1]));
      expect_known($sformatf("u_lane%0d.lane_status", lane), lane_status[lane]);
    end
    expect_known("s_axi_awready", 128'(s_axi_awready));
    expect_known("s_axi_wready", 128'(s_axi_wready));
    expect_known("s_axi_arready", 128'(s_axi_arready));
    expect_known("s_axi_bvalid", 128'(s_axi_bvalid));
    expect_known("s_axi_rvalid", 128'(s_axi_rvalid));
    expect_known("s_axi_bresp", 128'(s_axi_bresp));
    expect_known("s_axi_rresp", 128'(s_axi_rresp));
    expect_known("cfg_clk_out", 128'(cfg_clk_out));
  endtask

  // Sample the outputs between clock edges while checking
  initial begin
    forever begin
      #(250.0);
      if (checking) begin
        check_outputs();
      end
    end
  end

  // cfg_clk_out must toggle in every window once reset is over
  task automatic expect_cfg_clock(string where);
    if (cfg_edges < CFG_EDGES_MIN) begin
      fail($sformatf("%s: cfg_clk_out made %0d rising edges", where, cfg_edges));
    end
    cfg_edges = 0;
  endtask

  // AXI4-Lite accesses, driven 100 ps after a cfg_clk_out edge and sampled 50 ps after one
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    @(posedge cfg_clk_out);
    #(100.0);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk_out);
      #(50.0);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < ACCESS_LIMIT);
    @(posedge cfg_clk_out);
    #(100.0);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(posedge cfg_clk_out);
      #(50.0);
      cycles++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge cfg_clk_out);
    #(100.0);
    accesses++;
    if (cycles >= ACCESS_LIMIT) begin
      fail($sformatf("read of 0x%04h not answered", address));
    end
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    int cycles;
    @(posedge cfg_clk_out);
    #(100.0);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk_out);
      #(50.0);
      cycles++;
    end while (s_axi_awready !== 1'b1 && cycles < ACCESS_LIMIT);
    @(posedge cfg_clk_out);
    #(100.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(posedge cfg_clk_out);
      #(50.0);
      cycles++;
    end
    response = s_axi_bresp;
    @(posedge cfg_clk_out);
    #(100.0);
    accesses++;
    if (cycles >= ACCESS_LIMIT) begin
      fail($sformatf("write of 0x%04h not answered", address));
    end
  endtask

  // Read the identification, the quad registers and each lane's control and status
  task automatic access_registers(string where);
    logic [31:0] data;
    logic [1:0]  response;
    logic [15:0] lane_base;
    axi_read(16'h0000, data, response);
    if (response !== RESPONSE_OKAY || data !== 32'h534E_5401) begin
      fail($sformatf("%s: ID read 0x%08h, response %b", where, data, response));
    end
    axi_write(16'h000C, 32'h0000_00FF, response);
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("%s: LOG_ENABLE write response %b", where, response));
    end
    for (int index = 1; index < 4; index++) begin
      axi_read(16'(4 * index), data, response);
      if (response !== RESPONSE_OKAY) begin
        fail($sformatf("%s: read of 0x%04h gave response %b", where, 4 * index, response));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_base = 16'h0100 + 16'(lane * 16'h40);
      axi_read(lane_base, data, response);
      if (response !== RESPONSE_OKAY || data !== 32'h0000_001C) begin
        fail($sformatf("%s: LANE_CTRL of lane %0d read 0x%08h, response %b", where, lane, data, response));
      end
      axi_read(lane_base + 16'h20, data, response);
      axi_read(lane_base + 16'h24, data, response);
    end
    $display("quad_xprop_tb: %s: %0d accesses so far", where, accesses);
  endtask

  // Apply both resets, release them in the given order, and wait for the release to spread
  task automatic reset_both(string where, bit core_first);
    checking = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_PS);
    if (core_first) begin
      core_rst_n = 1'b1;
      #(random_ps(1000.0, 20000.0));
      cfg_rst_n = 1'b1;
    end else begin
      cfg_rst_n = 1'b1;
      #(random_ps(1000.0, 20000.0));
      core_rst_n = 1'b1;
    end
    #(SETTLE_PS);
    $display("quad_xprop_tb: %s: %s released first, checking outputs", where, core_first ? "core_rst_n" : "cfg_rst_n");
    cfg_edges = 0;
    checking = 1'b1;
  endtask

  // Start the recovered clocks one by one at random phases, then lock and leave electrical idle
  task automatic start_recovered_clocks();
    for (int port = 0; port < 8; port++) begin
      rclk_half_ps[port] = PERIOD22_PS / 2.0 * random_ps(0.9975, 1.0025);
    end
    fork
      for (int port = 0; port < 8; port++) begin
        fork
          automatic int started = port;
          begin
            #(random_ps(0.0, 100000.0));
            rclk_run[started] = 1'b1;
            #(random_ps(20000.0, 200000.0));
            cdr_lock[started] = 1'b1;
            #(random_ps(0.0, 100000.0));
            rx_idle[started] = 1'b0;
          end
        join_none
      end
    join
    wait fork;
  endtask

  // Main sequence
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("quad_xprop_tb: seed %0d", seed);

    reset_both("power-up", 1'b1);
    #(SETTLE_PS);
    expect_cfg_clock("power-up");
    access_registers("no recovered clocks");

    $display("quad_xprop_tb: starting the recovered clocks");
    start_recovered_clocks();
    #(RUN_PS);
    expect_cfg_clock("recovered clocks running");
    access_registers("recovered clocks running");

    reset_both("reset with recovered clocks", 1'b0);
    #(RUN_PS);
    expect_cfg_clock("after the second reset");
    access_registers("after the second reset");
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE output_checks %0d", checks);
    $display("FIGURE axi_accesses %0d", accesses);
    $display("FIGURE unknown_outputs %0d", reported.num());
    $display("quad_xprop_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_PS);
    fail("time limit reached");
    finish_run();
  end

endmodule
