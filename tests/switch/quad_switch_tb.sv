// Quad clock switch simulation
`timescale 1ps/1fs

`ifndef CORE_CLK_ROOT
`define CORE_CLK_ROOT dut.\u_clock_root.u_core_test_mux.u_mux .Y
`endif
`ifndef CFG_CLK_ROOT
`define CFG_CLK_ROOT dut.\u_clock_root.u_cfg_test_mux.u_mux .Y
`endif

module quad_switch_tb;

  localparam real    PERIOD22_PS = 8000.0 / 9.0;
  localparam real    PERIOD12_PS = 15000.0 / 9.0;
  localparam real    PLL_PPM = 30.0;
  localparam longint MIN_PULSE_FS = 400_000;
  localparam longint NO_PULSE_FS = 1_000_000_000;
  localparam longint CORE_STUCK_FS = 40_000_000;
  localparam longint CFG_STUCK_FS = 60_000_000;
  localparam longint CFG_RESTART_FS = 30_000_000;
  localparam longint RECENT_EDGE_FS = 10_000_000;
  localparam longint LAG_LIMIT_FS = 700_000;
  localparam longint LAG_TOLERANCE_FS = 2_000;
  localparam real    SETTLE_PS = 80_000.0;
  localparam real    TIME_LIMIT_PS = 4.0e9;
  localparam int     STEP_TARGET = 1000;
  localparam int     ACCESS_LIMIT = 300;
  localparam real    LOSS_LIMIT_TICKS = 108.0;
  localparam real    GAIN_LIMIT_TICKS = 14.0;
  localparam int     EDGE_RING = 4096;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_QUAD_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_TIMESTAMP = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h534E_5401;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;

  localparam int CORE_OUT = 0;
  localparam int CFG_OUT = 1;
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_22 = 1;
  localparam int SOURCE_12 = 2;

  // Ports
  logic        pll22_clk = 1'b0;
  logic        pll12_clk = 1'b0;
  logic        rate_sel = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_clk_out;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [19:0] scan_out;
  wire  [1:0]  root_clk;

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
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  // Watch the core and cfg clock roots
  assign root_clk[CORE_OUT] = `CORE_CLK_ROOT;
  assign root_clk[CFG_OUT] = `CFG_CLK_ROOT;

  // Stimulus state
  real    pll22_half_ps = PERIOD22_PS / 2.0;
  real    pll12_half_ps = PERIOD12_PS / 2.0;
  longint core_release_fs = 0;
  longint cfg_release_fs = 0;
  int     seed = 1;

  // Checker state
  int     errors = 0;
  int     error_limit = 0;
  bit     stopped = 1'b0;
  bit     checking = 1'b0;
  longint pll22_rise_fs = -1;
  longint pll12_rise_fs = -1;
  longint pll22_fall_fs = -1;
  longint pll12_fall_fs = -1;
  longint pll22_lag_fs = -1;
  longint pll12_lag_fs = -1;
  longint pll22_fall_lag_fs = -1;
  longint pll12_fall_lag_fs = -1;
  bit     rise_pending = 1'b0;
  int     pending_slot = 0;
  int     named_at_fall = 0;
  longint cfg_lag_fs [2] = '{-1, -1};
  longint last_change_fs [2] = '{-1, -1};
  logic   last_level [2] = '{1'bx, 1'bx};
  longint last_rise_fs [2] = '{0, 0};
  longint shortest_fs [2][2] = '{'{NO_PULSE_FS, NO_PULSE_FS}, '{NO_PULSE_FS, NO_PULSE_FS}};
  longint longest_gap_fs [2] = '{0, 0};
  bit     stuck_reported [2] = '{0, 0};
  int     pulses [2] = '{0, 0};
  int     source = SOURCE_NONE;
  int     steps = 0;
  int     steps_to_12 = 0;
  int     steps_to_22 = 0;
  int     rate_toggles = 0;
  int     core_resets = 0;
  int     cfg_resets = 0;
  int     reads = 0;

  // Every core_clk rising edge, kept for the time base check
  longint edge_count = 0;
  longint edge_time_fs [EDGE_RING];
  int     edge_steps [EDGE_RING];
  int     edge_source [EDGE_RING];

  // Time base check state
  int     read_latency = -1;
  int     calibrations = 0;
  bit     base_valid = 1'b0;
  longint base_fs = 0;
  logic [31:0] base_count = '0;
  int     base_steps = 0;
  int     intervals = 0;
  int     step_intervals [3] = '{0, 0, 0};
  real    loss_max [3] = '{-1.0e9, -1.0e9, -1.0e9};
  real    loss_min [3] = '{1.0e9, 1.0e9, 1.0e9};

  function automatic longint now_fs();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic real random_ps(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1000000.0;
  endfunction

  function automatic string output_name(int index);
    return index == CORE_OUT ? "core_clk" : "cfg_clk";
  endfunction

  // End the run at +error_limit errors, where a run is meant to fail
  task automatic fail(string message);
    errors++;
    if (errors <= 50) begin
      $display("quad_switch_tb: ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    end
    if (errors == error_limit) begin
      $display("quad_switch_tb: stopping at %0d errors", errors);
      stopped = 1'b1;
      finish_run();
    end
  endtask

  // Run the PLLs from random phases, a few ppm apart so that their phase walks
  initial begin
    #(random_ps(1.0, 2000.0));
    forever begin
      #(pll22_half_ps);
      pll22_clk = !pll22_clk;
    end
  end

  initial begin
    #(random_ps(1.0, 2000.0));
    forever begin
      #(pll12_half_ps);
      pll12_clk = !pll12_clk;
    end
  end

  always @(posedge pll22_clk) begin
    pll22_rise_fs = now_fs();
  end

  always @(posedge pll12_clk) begin
    pll12_rise_fs = now_fs();
  end

  always @(negedge pll22_clk) begin
    pll22_fall_fs = now_fs();
  end

  always @(negedge pll12_clk) begin
    pll12_fall_fs = now_fs();
  end

  // Measure every pulse at the roots
  task automatic check_pulse(int index, logic level);
    longint time_fs;
    longint width_fs;
    if (level === last_level[index]) begin
      return;
    end
    time_fs = now_fs();
    width_fs = time_fs - last_change_fs[index];
    if (checking && $isunknown(level)) begin
      fail($sformatf("%s is unknown", output_name(index)));
    end
    if (checking && last_change_fs[index] >= 0 && !$isunknown(last_level[index]) && !$isunknown(level)) begin
      pulses[index]++;
      if (width_fs < shortest_fs[index][last_level[index]]) begin
        shortest_fs[index][last_level[index]] = width_fs;
      end
      if (width_fs < MIN_PULSE_FS) begin
        fail($sformatf("%s %s pulse of %0d fs", output_name(index), last_level[index] ? "high" : "low", width_fs));
      end
    end
    last_level[index] = level;
    last_change_fs[index] = time_fs;
  endtask

  always @(root_clk[CORE_OUT]) begin
    check_pulse(CORE_OUT, root_clk[CORE_OUT]);
  end

  always @(root_clk[CFG_OUT]) begin
    check_pulse(CFG_OUT, root_clk[CFG_OUT]);
  end

  // Name the PLL behind each core_clk edge, count the rate steps and keep the edge
  // An edge comes from a PLL when it follows that PLL's last edge in the same direction by the same lag as
  // before, within a few ps for the cells' state-dependent delays. The mux runs on pll22_clk during reset,
  // which gives the first lag, and the pll12_clk lag comes from the first edge that pll22_clk did not make.
  // Where both PLLs rose at their lags, the falling edge names the PLL, because their half periods differ
  // by 389 ps.
  always @(posedge root_clk[CORE_OUT]) begin
    record_core_edge();
  end

  always @(negedge root_clk[CORE_OUT]) begin
    name_edge_at_fall();
  end

  task automatic take_source(int from);
    if (from == SOURCE_22 && source != SOURCE_22) begin
      steps_to_22 += int'(source == SOURCE_12);
      source = SOURCE_22;
    end else if (from == SOURCE_12 && source != SOURCE_12) begin
      steps_to_12 += int'(source == SOURCE_22);
      source = SOURCE_12;
    end
    steps = steps_to_22 + steps_to_12;
  endtask

  function automatic bit lag_matches(longint lag, longint kept);
    return kept >= 0 && lag >= kept - LAG_TOLERANCE_FS && lag <= kept + LAG_TOLERANCE_FS;
  endfunction

  task automatic learn_lag(string what, longint lag, output longint kept);
    kept = -1;
    if (lag < 0 || lag > LAG_LIMIT_FS) begin
      fail($sformatf("%s edge %0d fs after its source, beyond the %0d fs limit", what, lag, LAG_LIMIT_FS));
    end else begin
      kept = lag;
      $display("quad_switch_tb: %s follows its source by %0.3f ps", what, real'(lag) / 1000.0);
    end
  endtask

  task automatic record_core_edge();
    longint time_fs;
    bit     from_22;
    bit     from_12;
    int     slot;
    time_fs = now_fs();
    last_rise_fs[CORE_OUT] = time_fs;
    #0.001;
    if (checking && pll22_lag_fs < 0 && pll22_rise_fs >= 0 && root_clk[CORE_OUT] === 1'b1) begin
      learn_lag("core_clk on pll22_clk", time_fs - pll22_rise_fs, pll22_lag_fs);
    end
    from_22 = lag_matches(time_fs - pll22_rise_fs, pll22_lag_fs);
    if (checking && pll12_lag_fs < 0 && pll22_lag_fs >= 0 && !from_22 && pll12_rise_fs >= 0
        && root_clk[CORE_OUT] === 1'b1) begin
      learn_lag("core_clk on pll12_clk", time_fs - pll12_rise_fs, pll12_lag_fs);
    end
    from_12 = lag_matches(time_fs - pll12_rise_fs, pll12_lag_fs);
    if (checking && !from_22 && !from_12) begin
      fail("core_clk edge from neither PLL");
    end
    rise_pending = from_22 && from_12;
    if (from_22 && !from_12) begin
      take_source(SOURCE_22);
    end else if (from_12 && !from_22) begin
      take_source(SOURCE_12);
    end
    slot = int'(edge_count % EDGE_RING);
    pending_slot = slot;
    edge_time_fs[slot] = time_fs;
    edge_steps[slot] = steps;
    edge_source[slot] = source;
    edge_count++;
  endtask

  // Learn each PLL's falling lag after a rise that it alone made, or name the PLL of an open rise
  task automatic name_edge_at_fall();
    longint time_fs;
    bit     from_22;
    bit     from_12;
    time_fs = now_fs();
    #0.001;
    if (!checking || root_clk[CORE_OUT] !== 1'b0) begin
      return;
    end
    if (!rise_pending) begin
      if (source == SOURCE_22 && pll22_fall_lag_fs < 0) begin
        learn_lag("core_clk fall on pll22_clk", time_fs - pll22_fall_fs, pll22_fall_lag_fs);
      end else if (source == SOURCE_12 && pll12_fall_lag_fs < 0) begin
        learn_lag("core_clk fall on pll12_clk", time_fs - pll12_fall_fs, pll12_fall_lag_fs);
      end
      return;
    end
    rise_pending = 1'b0;
    from_22 = lag_matches(time_fs - pll22_fall_fs, pll22_fall_lag_fs);
    from_12 = lag_matches(time_fs - pll12_fall_fs, pll12_fall_lag_fs);
    if (from_22 == from_12) begin
      fail($sformatf("core_clk pulse from %s PLL at both its edges", from_22 ? "either" : "neither"));
      return;
    end
    take_source(from_22 ? SOURCE_22 : SOURCE_12);
    edge_steps[pending_slot] = steps;
    edge_source[pending_slot] = source;
    named_at_fall++;
  endtask

  // cfg_clk is core_clk divided by two, so each of its edges follows a rising core_clk edge
  // The lag, learned for each direction as for the PLLs, includes the divider's clock tree.
  always @(posedge root_clk[CFG_OUT] or negedge root_clk[CFG_OUT]) begin
    check_cfg_edge();
  end

  task automatic check_cfg_edge();
    longint time_fs;
    logic   level;
    bit     matched;
    time_fs = now_fs();
    level = root_clk[CFG_OUT];
    if (level === 1'b1) begin
      last_rise_fs[CFG_OUT] = time_fs;
    end
    #0.002;
    if (!checking || $isunknown(level)) begin
      return;
    end
    if (cfg_lag_fs[level] < 0) begin
      learn_lag($sformatf("cfg_clk %s", level ? "rise" : "fall"), time_fs - last_rise_fs[CORE_OUT], cfg_lag_fs[level]);
    end
    matched = 1'b0;
    for (longint index = edge_count - 1; index >= 0 && index > edge_count - 4; index--) begin
      matched |= lag_matches(time_fs - edge_time_fs[int'(index % EDGE_RING)], cfg_lag_fs[level]);
    end
    if (!matched) begin
      fail($sformatf("cfg_clk %s without a core_clk edge before it", level ? "rise" : "fall"));
    end
  endtask

  // Look for a root that stops where it should run
  initial begin
    longint gap_fs;
    longint limit_fs;
    forever begin
      #1000.0;
      for (int index = 0; index < 2; index++) begin
        gap_fs = now_fs() - last_rise_fs[index];
        limit_fs = index == CORE_OUT ? CORE_STUCK_FS : CFG_STUCK_FS;
        // cfg_clk stops while its reset is asserted
        if (index == CFG_OUT && (!cfg_rst_n || now_fs() - cfg_release_fs < CFG_RESTART_FS)) begin
          gap_fs = 0;
        end
        if (checking && gap_fs > longest_gap_fs[index]) begin
          longest_gap_fs[index] = gap_fs;
        end
        if (gap_fs <= limit_fs) begin
          stuck_reported[index] = 1'b0;
        end else if (checking && !stuck_reported[index]) begin
          stuck_reported[index] = 1'b1;
          fail($sformatf("%s stuck for %0d ns", output_name(index), gap_fs / 1_000_000));
        end
      end
    end
  end

  // Find the core_clk edge that made a cfg_clk_out edge, the last one at or before it
  function automatic longint find_edge(longint time_fs);
    int slot;
    for (longint index = edge_count - 1; index >= 0 && index > edge_count - 256; index--) begin
      slot = int'(index % EDGE_RING);
      if (edge_time_fs[slot] <= time_fs) begin
        return time_fs - edge_time_fs[slot] <= LAG_LIMIT_FS ? index : -1;
      end
    end
    return -1;
  endfunction

  function automatic longint first_edge_after(longint time_fs);
    longint found;
    found = -1;
    for (longint index = edge_count - 1; index >= 0 && index > edge_count - EDGE_RING; index--) begin
      if (edge_time_fs[int'(index % EDGE_RING)] > time_fs) begin
        found = index;
      end else begin
        break;
      end
    end
    return found;
  endfunction

  // AXI4-Lite read, driven 100 ps after a cfg_clk_out edge
  // Outputs are looked at on the falling edge, by which time the 980 ps output budget has them settled.
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint handshake_index, output longint response_index);
    longint handshake_fs;
    longint response_fs;
    int     cycles;
    @(posedge cfg_clk_out);
    #(100.0);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk_out);
      @(negedge cfg_clk_out);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < ACCESS_LIMIT);
    @(posedge cfg_clk_out);
    handshake_fs = now_fs();
    #(100.0);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(posedge cfg_clk_out);
      @(negedge cfg_clk_out);
      cycles++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge cfg_clk_out);
    response_fs = now_fs();
    #(100.0);
    handshake_index = find_edge(handshake_fs);
    response_index = find_edge(response_fs);
    if (cycles >= ACCESS_LIMIT) begin
      fail($sformatf("read of 0x%04h not answered", address));
      response = 2'bxx;
    end
    reads++;
  endtask

  // Find the read latency from the first read after a core reset
  // The time base is 0 until two core_clk edges after the release of core_rst_n, and then counts 8 a cycle at
  // 22.5G. The count that a read returns therefore names the edge that made it.
  task automatic calibrate();
    logic [31:0] data;
    logic [1:0]  response;
    longint      handshake_index;
    longint      response_index;
    longint      first_index;
    longint      sample_index;
    int          latency;
    int          attempts;
    attempts = 0;
    do begin
      axi_read(ADDRESS_TIMESTAMP, data, response, handshake_index, response_index);
      attempts++;
    end while (response !== RESPONSE_OKAY && attempts < 20);
    first_index = first_edge_after(core_release_fs);
    if (response !== RESPONSE_OKAY || first_index < 0 || handshake_index < 0 || data[2:0] != 3'd0) begin
      fail($sformatf("time base calibration read gave 0x%08h, response %b", data, response));
      return;
    end
    sample_index = first_index + longint'(data / 8) + 1;
    if (edge_steps[int'(sample_index % EDGE_RING)] != edge_steps[int'(first_index % EDGE_RING)]) begin
      return;
    end
    latency = int'(sample_index - handshake_index);
    if (latency < 0 || sample_index > response_index) begin
      fail($sformatf("time base calibration gave a read latency of %0d edges", latency));
    end else if (read_latency >= 0 && latency != read_latency) begin
      fail($sformatf("read latency changed from %0d to %0d core edges", read_latency, latency));
    end else begin
      if (read_latency < 0) begin
        $display("quad_switch_tb: read latency %0d core edges", latency);
      end
      read_latency = latency;
      calibrations++;
    end
  endtask

  // Read the time base and hold its loss since the last read to the bound
  // Each rate step may lose the switch's dead time and the two cycles that rate_22g lags, at most 108 ticks,
  // and may gain at most those two cycles at the wrong rate (14 ticks).
  task automatic check_time_base(string where);
    logic [31:0] data;
    logic [31:0] counted;
    logic [1:0]  response;
    longint      handshake_index;
    longint      response_index;
    longint      sample_index;
    int          slot;
    int          step_count;
    real         ticks;
    real         loss;
    real         tolerance;
    axi_read(ADDRESS_TIMESTAMP, data, response, handshake_index, response_index);
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("%s: TIMESTAMP read gave response %b", where, response));
      return;
    end
    if (read_latency < 0 || handshake_index < 0) begin
      return;
    end
    sample_index = handshake_index + read_latency;
    slot = int'(sample_index % EDGE_RING);
    if (base_valid) begin
      ticks = real'(edge_time_fs[slot] - base_fs) * 9.0 / 1.0e6;
      counted = data - base_count;
      loss = ticks - real'(counted);
      step_count = edge_steps[slot] - base_steps;
      tolerance = 1.0 + ticks * 2.0 * PLL_PPM * 1.0e-6;
      intervals++;
      if (step_count <= 1) begin
        step_intervals[step_count == 0 ? 0 : edge_source[slot]]++;
        if (loss > loss_max[step_count == 0 ? 0 : edge_source[slot]]) begin
          loss_max[step_count == 0 ? 0 : edge_source[slot]] = loss;
        end
        if (loss < loss_min[step_count == 0 ? 0 : edge_source[slot]]) begin
          loss_min[step_count == 0 ? 0 : edge_source[slot]] = loss;
        end
      end
      if (loss > LOSS_LIMIT_TICKS * step_count + tolerance) begin
        fail($sformatf("%s: time base lost %0.1f ticks over %0d rate steps", where, loss, step_count));
      end
      if (loss < -GAIN_LIMIT_TICKS * step_count - tolerance) begin
        fail($sformatf("%s: time base gained %0.1f ticks over %0d rate steps", where, -loss, step_count));
      end
    end
    base_valid = 1'b1;
    base_fs = edge_time_fs[slot];
    base_count = data;
    base_steps = edge_steps[slot];
  endtask

  // Check the root and the reported rate once a step has settled
  task automatic check_settled(string where);
    logic [31:0] data;
    logic [1:0]  response;
    longint      handshake_index;
    longint      response_index;
    int          want;
    want = rate_sel ? SOURCE_22 : SOURCE_12;
    if (source != want || now_fs() - last_rise_fs[CORE_OUT] > RECENT_EDGE_FS) begin
      fail($sformatf("%s: core_clk runs from %s with rate_sel %b", where,
                     source == SOURCE_22 ? "pll22_clk" : "pll12_clk", rate_sel));
    end
    axi_read(ADDRESS_QUAD_STATUS, data, response, handshake_index, response_index);
    if (response !== RESPONSE_OKAY || data !== {31'd0, rate_sel}) begin
      fail($sformatf("%s: QUAD_STATUS 0x%08h, response %b, with rate_sel %b", where, data, response, rate_sel));
    end
    check_time_base(where);
  endtask

  task automatic toggle_rate();
    rate_sel = !rate_sel;
    rate_toggles++;
  endtask

  // Release core_rst_n, half a period after a core_clk edge where the read latency is to be found
  // The time base starts at the first edge that the reset synchronizer sees, and the clock tree puts that
  // edge behind the one at the root. Half a period keeps it the first root edge after the release.
  task automatic release_core_reset(bit calibrating);
    if (calibrating) begin
      @(posedge root_clk[CORE_OUT]);
      #(PERIOD22_PS / 2.0);
    end
    core_rst_n = 1'b1;
    core_release_fs = now_fs();
  endtask

  // Core reset, half of them with rate_sel held at 1 so that the read latency is found again
  task automatic core_reset_round();
    bit calibrating;
    calibrating = 1'($urandom_range(0, 1));
    if (calibrating && !rate_sel) begin
      toggle_rate();
      #(random_ps(0.0, 30000.0));
    end
    base_valid = 1'b0;
    core_rst_n = 1'b0;
    core_resets++;
    if (!calibrating && $urandom_range(0, 1) == 1) begin
      #(random_ps(0.0, 20000.0));
      toggle_rate();
    end
    #(random_ps(calibrating ? 40000.0 : 5000.0, 60000.0));
    release_core_reset(calibrating);
    if (calibrating) begin
      calibrate();
    end
    #(SETTLE_PS);
    check_settled("after a core reset");
  endtask

  // cfg reset, which stops cfg_clk but leaves the time base running
  task automatic cfg_reset_round();
    cfg_rst_n = 1'b0;
    cfg_resets++;
    if ($urandom_range(0, 1) == 1) begin
      #(random_ps(0.0, 20000.0));
      toggle_rate();
    end
    #(random_ps(5000.0, 60000.0));
    cfg_rst_n = 1'b1;
    cfg_release_fs = now_fs();
    #(SETTLE_PS);
    check_settled("after a cfg reset");
  endtask

  // Main sequence
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    longint      handshake_index;
    longint      response_index;
    int          kind;
    int          round;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    pll22_half_ps = PERIOD22_PS / 2.0 * (1.0 + random_ps(-PLL_PPM, PLL_PPM) * 1.0e-6);
    pll12_half_ps = PERIOD12_PS / 2.0 * (1.0 + random_ps(-PLL_PPM, PLL_PPM) * 1.0e-6);
    $display("quad_switch_tb: seed %0d, PLL half periods %0.4f and %0.4f ps", seed, pll22_half_ps, pll12_half_ps);

    // Power up with both resets asserted, then release them in either order
    #(20000.0);
    checking = 1'b1;
    #(random_ps(10000.0, 80000.0));
    fork
      begin
        #(random_ps(0.0, 10000.0));
        cfg_rst_n = 1'b1;
        cfg_release_fs = now_fs();
      end
      begin
        #(random_ps(0.0, 10000.0));
        release_core_reset(1'b1);
      end
    join
    calibrate();
    if (read_latency < 0) begin
      fail("no read latency after power-up");
    end
    axi_read(ADDRESS_ID, data, response, handshake_index, response_index);
    if (response !== RESPONSE_OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID read 0x%08h, response %b", data, response));
    end
    check_settled("power-up");

    // Rate steps at random phase, with reversals, bursts and resets between them
    round = 0;
    while (steps < STEP_TARGET) begin
      kind = $urandom_range(0, 99);
      if (kind < 70) begin
        #(random_ps(0.0, 5000.0));
        toggle_rate();
        #(SETTLE_PS);
        check_settled("rate step");
      end else if (kind < 82) begin
        toggle_rate();
        #(random_ps(500.0, 20000.0));
        toggle_rate();
        #(SETTLE_PS);
        check_settled("reversed step");
      end else if (kind < 88) begin
        repeat ($urandom_range(3, 6)) begin
          toggle_rate();
          #(random_ps(1000.0, 10000.0));
        end
        #(SETTLE_PS);
        check_settled("burst of steps");
      end else if (kind < 94) begin
        core_reset_round();
      end else begin
        cfg_reset_round();
      end
      round++;
      if (round % 100 == 0) begin
        $display("quad_switch_tb: %0d rounds, %0d rate steps, %0d time base intervals", round, steps, intervals);
      end
    end
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE core_clk_rate_steps %0d", steps);
    $display("FIGURE core_clk_steps_to_12g %0d", steps_to_12);
    $display("FIGURE core_clk_steps_to_22g %0d", steps_to_22);
    $display("FIGURE rate_sel_toggles %0d", rate_toggles);
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE cfg_resets %0d", cfg_resets);
    for (int index = 0; index < 2; index++) begin
      $display("FIGURE %s_pulses %0d", output_name(index), pulses[index]);
      $display("FIGURE %s_shortest_high_ps %0.3f", output_name(index), real'(shortest_fs[index][1]) / 1000.0);
      $display("FIGURE %s_shortest_low_ps %0.3f", output_name(index), real'(shortest_fs[index][0]) / 1000.0);
      $display("FIGURE %s_longest_gap_ns %0.3f", output_name(index), real'(longest_gap_fs[index]) / 1.0e6);
    end
    $display("FIGURE core_clk_pll22_lag_ps %0.3f", real'(pll22_lag_fs) / 1000.0);
    $display("FIGURE core_clk_pll12_lag_ps %0.3f", real'(pll12_lag_fs) / 1000.0);
    $display("FIGURE core_clk_edges_named_at_fall %0d", named_at_fall);
    $display("FIGURE cfg_clk_rise_lag_ps %0.3f", real'(cfg_lag_fs[1]) / 1000.0);
    $display("FIGURE cfg_clk_fall_lag_ps %0.3f", real'(cfg_lag_fs[0]) / 1000.0);
    $display("FIGURE axi_reads %0d", reads);
    $display("FIGURE read_latency_edges %0d (found %0d times)", read_latency, calibrations);
    $display("FIGURE time_base_intervals %0d", intervals);
    $display("FIGURE time_base_loss_no_step_ticks %0.1f to %0.1f over %0d", loss_min[0], loss_max[0], step_intervals[0]);
    $display("FIGURE time_base_loss_step_to_22g_ticks %0.1f to %0.1f over %0d", loss_min[SOURCE_22], loss_max[SOURCE_22],
             step_intervals[SOURCE_22]);
    $display("FIGURE time_base_loss_step_to_12g_ticks %0.1f to %0.1f over %0d", loss_min[SOURCE_12], loss_max[SOURCE_12],
             step_intervals[SOURCE_12]);
    if (steps < STEP_TARGET && !stopped) begin
      fail($sformatf("only %0d rate steps", steps));
    end
    if ((step_intervals[SOURCE_22] == 0 || step_intervals[SOURCE_12] == 0) && !stopped) begin
      fail("no time base interval over a single rate step");
    end
    $display("quad_switch_tb: %0d errors", errors);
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
