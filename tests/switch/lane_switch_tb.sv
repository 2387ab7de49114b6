// Lane clock switch simulation
`timescale 1ps/1fs

`ifndef RX_CLK_A
`define RX_CLK_A dut.\u_rclk_mux_a.u_test_mux.u_mux .Y
`endif
`ifndef RX_CLK_B
`define RX_CLK_B dut.\u_rclk_mux_b.u_test_mux.u_mux .Y
`endif

module lane_switch_tb;

  localparam real    PERIOD22_PS = 8000.0 / 9.0;
  localparam real    PERIOD12_PS = 15000.0 / 9.0;
  localparam longint MIN_PULSE_FS = 400_000;
  localparam longint NO_PULSE_FS = 1_000_000_000;
  localparam longint STUCK_LIMIT_FS = 100_000_000;
  localparam longint RECENT_EDGE_FS = 20_000_000;
  localparam longint LAG_LIMIT_FS = 700_000;
  localparam longint LAG_TOLERANCE_FS = 2_000;
  localparam longint CUT_DELAY_FS = 500_000;
  localparam real    SETTLE_PS = 250_000.0;
  localparam real    TIME_LIMIT_PS = 4.0e9;
  localparam int     POWERUP_ROUNDS = 12;
  localparam int     SWITCH_TARGET = 1000;
  localparam int     STOP_TARGET = 30;
  localparam int     CORE_STEP_TARGET = 200;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_CORE = 1;
  localparam int SOURCE_RCLK = 2;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rate_22g = 1'b1;
  logic [31:0]  timestamp = '0;
  logic [140:0] lane_ctrl;
  logic [1:0]   rclk = '0;
  logic [1:0]   cdr_lock = '0;
  logic [1:0]   rx_idle = '1;
  logic [19:0]  rx_word [2] = '{default: '0};
  logic [1:0]   side_reset = '1;
  wire  [1:0]   rx_clk;

  snt_lane dut (
    .a_rclk      (rclk[0]),
    .a_cdr_lock  (cdr_lock[0]),
    .a_rx_idle   (rx_idle[0]),
    .a_rx_word   (rx_word[0]),
    .a_tx_word   (),
    .a_tx_idle   (),
    .a_tx_coef   (),
    .b_rclk      (rclk[1]),
    .b_cdr_lock  (cdr_lock[1]),
    .b_rx_idle   (rx_idle[1]),
    .b_rx_word   (rx_word[1]),
    .b_tx_word   (),
    .b_tx_idle   (),
    .b_tx_coef   (),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rate_22g    (rate_22g),
    .timestamp   (timestamp),
    .lane_ctrl   (lane_ctrl),
    .lane_status (),
    .evt_a_valid (),
    .evt_a_ready (1'b1),
    .evt_a_data  (),
    .evt_b_valid (),
    .evt_b_ready (1'b1),
    .evt_b_data  (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // Watch the two receive clock roots
  assign rx_clk[0] = `RX_CLK_A;
  assign rx_clk[1] = `RX_CLK_B;

  // Hold the control word at its register reset values
  assign lane_ctrl = {16'd14175, 16'd4725, 16'd1575, 16'd495, 24'd921600, 24'd983040, 24'd4500000,
                      3'b111, side_reset};

  // Stimulus state
  bit  core_want_22 = 1'b1;
  bit  core_run_22 = 1'b1;
  bit  [1:0] rate_delay = 2'b11;
  bit  rclk_run [2] = '{0, 0};
  bit  rclk_stop_level [2] = '{0, 0};
  real rclk_half_ps [2] = '{PERIOD22_PS / 2.0, PERIOD22_PS / 2.0};
  bit  sides_done = 1'b0;

  // Checker state
  int     errors = 0;
  int     error_limit = 0;
  bit     stopped = 1'b0;
  bit     checking = 1'b0;
  longint reset_assert_fs = -1;
  longint core_rise_fs = -1;
  longint rclk_rise_fs [2] = '{-1, -1};
  longint core_lag_fs [2] = '{-1, -1};
  longint rclk_lag_fs [2] = '{-1, -1};
  longint last_change_fs [2] = '{-1, -1};
  logic   last_level [2] = '{1'bx, 1'bx};
  longint last_rise_fs [2] = '{0, 0};
  longint shortest_fs [2][2] = '{'{NO_PULSE_FS, NO_PULSE_FS}, '{NO_PULSE_FS, NO_PULSE_FS}};
  longint longest_gap_fs [2] = '{0, 0};
  bit     stuck_reported [2] = '{0, 0};
  int     source [2] = '{SOURCE_NONE, SOURCE_NONE};
  int     pulses [2] = '{0, 0};
  int     unjudged [2] = '{0, 0};
  longint shortest_unjudged_fs [2][2] = '{'{NO_PULSE_FS, NO_PULSE_FS}, '{NO_PULSE_FS, NO_PULSE_FS}};
  bit     reset_cut [2] = '{0, 0};
  int     to_rclk [2] = '{0, 0};
  int     to_core [2] = '{0, 0};
  int     stops [2][2][2];
  int     rclk_rate_changes [2] = '{0, 0};
  int     lock_toggles [2] = '{0, 0};
  int     core_steps = 0;
  int     core_resets = 0;
  int     seed = 1;

  function automatic longint now_fs();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic real random_ps(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1000000.0;
  endfunction

  function automatic string side_name(int side);
    return side == 0 ? "rx_clk_a" : "rx_clk_b";
  endfunction

  // End the run at +error_limit errors, where a run is meant to fail
  task automatic fail(string message);
    errors++;
    if (errors <= 50) begin
      $display("lane_switch_tb: ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    end
    if (errors == error_limit) begin
      $display("lane_switch_tb: stopping at %0d errors", errors);
      stopped = 1'b1;
      finish_run();
    end
  endtask

  // Run core_clk with a dead time at each rate step, as the top's mux does
  initial begin
    #(random_ps(10.0, 2000.0));
    forever begin
      core_clk = 1'b1;
      #((core_run_22 ? PERIOD22_PS : PERIOD12_PS) / 2.0);
      core_clk = 1'b0;
      #((core_run_22 ? PERIOD22_PS : PERIOD12_PS) / 2.0);
      if (core_want_22 != core_run_22) begin
        #(random_ps(2000.0, 8000.0));
        core_run_22 = core_want_22;
        core_steps++;
      end
    end
  end

  // Report the rate two cycles late and advance the time base
  always @(posedge core_clk) begin
    rate_delay <= {rate_delay[0], core_run_22};
    rate_22g <= rate_delay[1];
    timestamp <= timestamp + (rate_22g ? 32'd8 : 32'd15);
  end

  // Run each recovered clock, which stops at the requested level
  for (genvar side = 0; side < 2; side++) begin : g_side
    initial begin
      forever begin
        if (rclk_run[side] || rclk[side] != rclk_stop_level[side]) begin
          #(rclk_half_ps[side]);
          rclk[side] = !rclk[side];
        end else begin
          wait (rclk_run[side]);
        end
      end
    end

    always @(negedge rclk[side]) begin
      rx_word[side] <= 20'($urandom);
    end

    always @(posedge rclk[side]) begin
      rclk_rise_fs[side] = now_fs();
    end

    always @(rx_clk[side]) begin
      check_pulse(side, rx_clk[side]);
    end

    always @(posedge rx_clk[side]) begin
      classify_edge(side);
    end
  end

  always @(posedge core_clk) begin
    core_rise_fs = now_fs();
  end

  // Measure every pulse at a mux output
  // Asserting core_rst_n while a side runs on rclk forces the recovered leg low at once and lets the core leg
  // in at the next core_clk edge. The pulse in progress and the low pulse that the cut starts can then be
  // short while that side's domain enters reset, which the specification allows, so they are counted apart.
  // The cut reaches the output through the netlist's delays, so every pulse that starts within
  // CUT_DELAY_FS after the reset is counted with them.
  task automatic check_pulse(int side, logic level);
    longint time_fs;
    longint width_fs;
    if (level === last_level[side]) begin
      return;
    end
    time_fs = now_fs();
    width_fs = time_fs - last_change_fs[side];
    if (checking && $isunknown(level)) begin
      fail($sformatf("%s is unknown", side_name(side)));
    end
    if (checking && last_change_fs[side] >= 0 && !$isunknown(last_level[side]) && !$isunknown(level)) begin
      if (reset_cut[side] && reset_assert_fs + CUT_DELAY_FS >= last_change_fs[side] && reset_assert_fs <= time_fs) begin
        unjudged[side]++;
        if (width_fs < shortest_unjudged_fs[side][last_level[side]]) begin
          shortest_unjudged_fs[side][last_level[side]] = width_fs;
        end
      end else begin
        pulses[side]++;
        if (width_fs < shortest_fs[side][last_level[side]]) begin
          shortest_fs[side][last_level[side]] = width_fs;
        end
        if (width_fs < MIN_PULSE_FS) begin
          fail($sformatf("%s %s pulse of %0d fs", side_name(side), last_level[side] ? "high" : "low", width_fs));
        end
      end
    end
    last_level[side] = level;
    last_change_fs[side] = time_fs;
  endtask

  // Name the clock that made each rising edge and count the switches
  // An edge comes from a clock when it follows that clock's last rising edge by the same lag as before,
  // within a few ps for the cells' state-dependent delays. The core_clk lag is taken from the first edge,
  // made before any recovered clock runs, and the rclk lag from the first edge that core_clk did not make.
  task automatic classify_edge(int side);
    longint time_fs;
    longint core_lag;
    longint rclk_lag;
    bit     from_core;
    bit     from_rclk;
    time_fs = now_fs();
    #0.001;
    core_lag = time_fs - core_rise_fs;
    rclk_lag = time_fs - rclk_rise_fs[side];
    if (checking && core_lag_fs[side] < 0 && rclk_rise_fs[side] < 0 && core_rise_fs >= 0 && rx_clk[side] === 1'b1) begin
      learn_lag(side, "core_clk", core_lag, core_lag_fs[side]);
    end
    from_core = core_lag_fs[side] >= 0 && core_lag >= core_lag_fs[side] - LAG_TOLERANCE_FS
                && core_lag <= core_lag_fs[side] + LAG_TOLERANCE_FS;
    if (checking && rclk_lag_fs[side] < 0 && core_lag_fs[side] >= 0 && !from_core && rclk_rise_fs[side] >= 0
        && rx_clk[side] === 1'b1) begin
      learn_lag(side, "rclk", rclk_lag, rclk_lag_fs[side]);
    end
    from_rclk = rclk_lag_fs[side] >= 0 && rclk_lag >= rclk_lag_fs[side] - LAG_TOLERANCE_FS
                && rclk_lag <= rclk_lag_fs[side] + LAG_TOLERANCE_FS;
    if (checking && !from_core && !from_rclk) begin
      fail($sformatf("%s edge from neither clock", side_name(side)));
    end
    if (from_core && !from_rclk && source[side] != SOURCE_CORE) begin
      to_core[side] += int'(source[side] == SOURCE_RCLK);
      source[side] = SOURCE_CORE;
    end else if (from_rclk && !from_core && source[side] != SOURCE_RCLK) begin
      to_rclk[side] += int'(source[side] == SOURCE_CORE);
      source[side] = SOURCE_RCLK;
    end
    last_rise_fs[side] = time_fs;
  endtask

  task automatic learn_lag(int side, string clock, longint lag, output longint kept);
    kept = -1;
    if (lag < 0 || lag > LAG_LIMIT_FS) begin
      fail($sformatf("%s edge %0d fs after %s, beyond the %0d fs limit", side_name(side), lag, clock, LAG_LIMIT_FS));
    end else begin
      kept = lag;
      $display("lane_switch_tb: %s follows %s by %0.3f ps", side_name(side), clock, real'(lag) / 1000.0);
    end
  endtask

  // Look for a mux output that stops
  initial begin
    longint gap_fs;
    forever begin
      #1000.0;
      for (int side = 0; side < 2; side++) begin
        gap_fs = now_fs() - last_rise_fs[side];
        if (checking && gap_fs > longest_gap_fs[side]) begin
          longest_gap_fs[side] = gap_fs;
        end
        if (gap_fs <= STUCK_LIMIT_FS) begin
          stuck_reported[side] = 1'b0;
        end else if (checking && !stuck_reported[side]) begin
          stuck_reported[side] = 1'b1;
          fail($sformatf("%s stuck for %0d ns", side_name(side), gap_fs / 1_000_000));
        end
      end
    end
  end

  // Stimulus tasks
  task automatic set_rclk_rate(int side, bit rate_22);
    rclk_half_ps[side] = (rate_22 ? PERIOD22_PS : PERIOD12_PS) / 2.0 * random_ps(0.9975, 1.0025);
  endtask

  task automatic stop_rclk(int side, bit level);
    rclk_stop_level[side] = level;
    rclk_run[side] = 1'b0;
  endtask

  // Note the time and the running leg before the change, so that the checkers see them
  task automatic assert_core_reset();
    reset_assert_fs = now_fs();
    for (int side = 0; side < 2; side++) begin
      reset_cut[side] = source[side] == SOURCE_RCLK;
    end
    core_rst_n = 1'b0;
  endtask

  // A reset inside the window may legally leave the mux on either leg, so the check is skipped then
  task automatic expect_source(int side, int want, real window_ps, string where);
    if (reset_assert_fs >= now_fs() - longint'(window_ps * 1000.0)) begin
      return;
    end
    if (source[side] != want || now_fs() - last_rise_fs[side] > RECENT_EDGE_FS) begin
      fail($sformatf("%s: %s runs from %s, expected %s", where, side_name(side),
                     source[side] == SOURCE_RCLK ? "rclk" : "core_clk", want == SOURCE_RCLK ? "rclk" : "core_clk"));
    end
  endtask

  task automatic settle(int side, int want, string where);
    #(SETTLE_PS);
    expect_source(side, want, SETTLE_PS, where);
  endtask

  function automatic bit side_done(int side);
    bit done;
    done = to_rclk[side] >= SWITCH_TARGET;
    for (int kept = 0; kept < 2; kept++) begin
      for (int level = 0; level < 2; level++) begin
        done &= stops[side][kept][level] >= STOP_TARGET;
      end
    end
    return done;
  endfunction

  // Power up and reset the core with no recovered clock, from an unknown state the first time
  task automatic run_powerup(int round);
    for (int side = 0; side < 2; side++) begin
      stop_rclk(side, 1'($urandom_range(0, 1)));
      cdr_lock[side] = 1'($urandom_range(0, 1));
    end
    if (round > 0) begin
      assert_core_reset();
      side_reset = 2'b11;
    end
    #(random_ps(30000.0, 100000.0));
    fork
      begin
        #(random_ps(0.0, 10000.0));
        core_rst_n = 1'b1;
      end
      begin
        #(random_ps(0.0, 10000.0));
        side_reset = 2'b00;
      end
    join
    #(SETTLE_PS);
    for (int side = 0; side < 2; side++) begin
      expect_source(side, SOURCE_CORE, 0.0, "no rclk after reset");
    end
    fork
      begin
        #(random_ps(0.0, 20000.0));
        set_rclk_rate(0, core_want_22);
        rclk_run[0] = 1'b1;
        cdr_lock[0] = 1'b1;
      end
      begin
        #(random_ps(0.0, 20000.0));
        set_rclk_rate(1, core_want_22);
        rclk_run[1] = 1'b1;
        cdr_lock[1] = 1'b1;
      end
    join
    #(SETTLE_PS);
    for (int side = 0; side < 2; side++) begin
      expect_source(side, SOURCE_RCLK, SETTLE_PS, "rclk started after reset");
    end
    $display("lane_switch_tb: power-up round %0d done", round);
  endtask

  // Toggle the lock and stop and restart the recovered clock of one side
  task automatic run_side(int side);
    int  kind;
    int  hold_kind;
    bit  level;
    real core_period_ps;
    int  round;
    round = 0;
    while (!side_done(side)) begin
      kind = $urandom_range(0, 99);
      level = 1'($urandom_range(0, 1));
      core_period_ps = core_run_22 ? PERIOD22_PS : PERIOD12_PS;
      if (kind < 62) begin
        // toggle the lock, held short, mid-handover or long
        rclk_run[side] = 1'b1;
        cdr_lock[side] = !cdr_lock[side];
        lock_toggles[side]++;
        hold_kind = $urandom_range(0, 9);
        if (hold_kind < 3) begin
          #(random_ps(1000.0, 20000.0));
        end else if (hold_kind < 8) begin
          #(random_ps(20000.0, 80000.0));
        end else begin
          settle(side, cdr_lock[side] ? SOURCE_RCLK : SOURCE_CORE, "lock held");
        end
      end else if (kind < 92) begin
        // stop high or low on the recovered clock
        rclk_run[side] = 1'b1;
        cdr_lock[side] = 1'b1;
        settle(side, SOURCE_RCLK, "before a stop");
        case ($urandom_range(0, 3))
          0: begin
            // keep the lock and restart after the watchdog has fired
            stop_rclk(side, level);
            #(random_ps(60000.0, 120000.0));
            expect_source(side, SOURCE_CORE, 60000.0, "rclk stopped with lock kept");
            #(random_ps(0.0, 50000.0));
            stops[side][1][level]++;
          end
          1: begin
            // keep the lock and restart about when the watchdog fires
            stop_rclk(side, level);
            #(random_ps(4.0, 16.0) * core_period_ps);
            stops[side][1][level]++;
          end
          2: begin
            // stop, then drop the lock
            stop_rclk(side, level);
            #(random_ps(0.0, 60000.0));
            cdr_lock[side] = 1'b0;
            #(random_ps(5000.0, 100000.0));
            stops[side][0][level]++;
          end
          default: begin
            // drop the lock, then stop inside the handover
            cdr_lock[side] = 1'b0;
            #(random_ps(0.0, 30000.0));
            stop_rclk(side, level);
            #(random_ps(5000.0, 100000.0));
            stops[side][0][level]++;
          end
        endcase
        rclk_run[side] = 1'b1;
        settle(side, cdr_lock[side] ? SOURCE_RCLK : SOURCE_CORE, "after a restart");
      end else begin
        // relock at another rate, mostly the core's
        set_rclk_rate(side, $urandom_range(0, 3) == 0 ? !core_want_22 : core_want_22);
        rclk_rate_changes[side]++;
        #(random_ps(1000.0, 40000.0));
      end
      round++;
      if (round % 200 == 0) begin
        $display("lane_switch_tb: %s %0d rounds, %0d switches to rclk, %0d stops", side_name(side), round,
                 to_rclk[side], stops[side][0][0] + stops[side][0][1] + stops[side][1][0] + stops[side][1][1]);
      end
    end
  endtask

  // Step the core rate and reset the core now and then
  task automatic run_core();
    while (!sides_done || core_steps < CORE_STEP_TARGET) begin
      #(random_ps(300000.0, 2000000.0));
      if ($urandom_range(0, 19) == 0) begin
        assert_core_reset();
        core_resets++;
        #(random_ps(5000.0, 60000.0));
        core_rst_n = 1'b1;
      end else begin
        core_want_22 = !core_want_22;
      end
    end
  endtask

  // Main sequence
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("lane_switch_tb: seed %0d", seed);
    rclk[0] = 1'($urandom_range(0, 1));
    rclk[1] = 1'($urandom_range(0, 1));
    #(20000.0);
    checking = 1'b1;

    for (int round = 0; round < POWERUP_ROUNDS; round++) begin
      run_powerup(round);
    end

    fork
      begin
        fork
          run_side(0);
          run_side(1);
        join
        sides_done = 1'b1;
      end
      run_core();
    join
    for (int side = 0; side < 2; side++) begin
      rclk_run[side] = 1'b1;
      cdr_lock[side] = 1'b0;
    end
    settle(0, SOURCE_CORE, "end");
    expect_source(1, SOURCE_CORE, SETTLE_PS, "end");
    finish_run();
  end

  task automatic finish_run();
    for (int side = 0; side < 2; side++) begin
      $display("FIGURE %s_switches_to_rclk %0d", side_name(side), to_rclk[side]);
      $display("FIGURE %s_switches_to_core %0d", side_name(side), to_core[side]);
      $display("FIGURE %s_lock_toggles %0d", side_name(side), lock_toggles[side]);
      $display("FIGURE %s_stops_high_lock_kept %0d", side_name(side), stops[side][1][1]);
      $display("FIGURE %s_stops_low_lock_kept %0d", side_name(side), stops[side][1][0]);
      $display("FIGURE %s_stops_high_lock_dropped %0d", side_name(side), stops[side][0][1]);
      $display("FIGURE %s_stops_low_lock_dropped %0d", side_name(side), stops[side][0][0]);
      $display("FIGURE %s_rclk_rate_changes %0d", side_name(side), rclk_rate_changes[side]);
      $display("FIGURE %s_pulses %0d", side_name(side), pulses[side]);
      $display("FIGURE %s_shortest_high_ps %0.3f", side_name(side), real'(shortest_fs[side][1]) / 1000.0);
      $display("FIGURE %s_shortest_low_ps %0.3f", side_name(side), real'(shortest_fs[side][0]) / 1000.0);
      $display("FIGURE %s_longest_gap_ns %0.3f", side_name(side), real'(longest_gap_fs[side]) / 1.0e6);
      $display("FIGURE %s_core_clk_lag_ps %0.3f", side_name(side), real'(core_lag_fs[side]) / 1000.0);
      $display("FIGURE %s_rclk_lag_ps %0.3f", side_name(side), real'(rclk_lag_fs[side]) / 1000.0);
      $display("FIGURE %s_reset_pulses %0d", side_name(side), unjudged[side]);
      $display("FIGURE %s_reset_shortest_high_ps %0.3f", side_name(side), real'(shortest_unjudged_fs[side][1]) / 1000.0);
      $display("FIGURE %s_reset_shortest_low_ps %0.3f", side_name(side), real'(shortest_unjudged_fs[side][0]) / 1000.0);
    end
    $display("FIGURE core_rate_steps %0d", core_steps);
    $display("FIGURE core_resets %0d", core_resets);
    $display("FIGURE powerup_rounds %0d", POWERUP_ROUNDS);
    for (int side = 0; side < 2 && !stopped; side++) begin
      if (to_rclk[side] < SWITCH_TARGET) begin
        fail($sformatf("%s made only %0d switches to rclk", side_name(side), to_rclk[side]));
      end
    end
    $display("lane_switch_tb: %0d errors", errors);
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
