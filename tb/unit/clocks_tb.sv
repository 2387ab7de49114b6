`timescale 1ns/1ps
// Clock mux unit testbench

module clocks_tb;

  localparam longint MIN_PULSE_PS = 400;
  localparam longint CORE_GAP_LIMIT_PS = 20000;
  localparam longint CFG_GAP_LIMIT_PS = 20000;
  localparam longint RX_GAP_LIMIT_PS = 80000;
  localparam longint MODE_SETTLE_PS = 20000;
  localparam real PLL22_HALF_NS = 0.444444;
  localparam real PLL12_HALF_NS = 0.833333;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real SETTLE_NS = 300.0;
  localparam real TIME_LIMIT_NS = 2000000.0;

  localparam int CORE_OUT = 0;
  localparam int CFG_OUT = 1;
  localparam int RX_OUT = 2;

  // Ports
  logic pll22_clk = 1'b0;
  logic pll12_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_sel = 1'b1;
  logic test_mode = 1'b0;
  logic root_core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic core_clk;
  logic cfg_clk;
  logic rate_22g;
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic divider_rst_n;

  logic rclk = 1'b0;
  logic cdr_lock = 1'b0;
  logic rx_clk;
  logic on_rclk;
  logic switch_busy;

  // Stimulus state
  bit  rclk_run = 1'b0;
  bit  rclk_stop_level = 1'b0;
  real rclk_half_ns = PLL22_HALF_NS;
  bit  phy_rate_22 = 1'b1;

  // Checker state
  int     errors = 0;
  bit     finished = 1'b0;
  bit     checking = 1'b0;
  bit     checking_legs = 1'b0;
  bit     stuck_reported [3] = '{0, 0, 0};
  longint last_change_ps [3] = '{-1, -1, -1};
  logic   last_level [3] = '{1'bx, 1'bx, 1'bx};
  longint last_rise_ps [3] = '{0, 0, 0};
  longint shortest_ps [3] = '{1000000, 1000000, 1000000};
  longint longest_gap_ps [3] = '{0, 0, 0};
  longint pll22_rise_ps = -1;
  longint pll12_rise_ps = -1;
  longint scan_rise_ps = -1;
  longint rclk_rise_ps = -1;
  longint rx_reset_ps = -1;
  longint mode_change_ps = -1;
  longint cfg_gap_start_ps = 0;
  int     core_source [3] = '{0, 0, 0};
  int     rx_edges = 0;
  int     unjudged = 0;
  int     unjudged_short = 0;
  int     core_rises_since_cfg = 0;
  bit     cfg_restarting = 1'b1;
  int     switches = 0;
  int     rate_steps = 0;
  string  test_name = "switch";
  int     seed = 1;

  clock_root u_root (
    .pll22_clk       (pll22_clk),
    .pll12_clk       (pll12_clk),
    .rate_sel        (rate_sel),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (root_core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rate_22g        (rate_22g),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .divider_rst_n   (divider_rst_n)
  );

  rclk_mux u_rclk_mux (
    .core_clk    (core_clk),
    .rclk        (rclk),
    .core_rst_n  (core_rst_sync_n),
    .cdr_lock    (cdr_lock),
    .test_mode   (test_mode),
    .clk_out     (rx_clk),
    .on_rclk     (on_rclk),
    .switch_busy (switch_busy)
  );

  // Take the time as an argument, because $realtime read inside a function
  // returns whole nanoseconds in Verilator
  function automatic longint to_ps(real time_ns);
    return longint'(time_ns * 1000.0 + 0.5);
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 100000)) / 100000.0;
  endfunction

  function automatic string output_name(int index);
    case (index)
      CORE_OUT: return "core_clk";
      CFG_OUT:  return "cfg_clk";
      default:  return "rx_clk";
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH ERROR at %0d ps: %s", to_ps($realtime), message);
  endtask

  // Run the PLLs and the scan clock from random phases
  initial begin
    #(random_ns(0.01, 2.0));
    forever begin
      #(PLL22_HALF_NS);
      pll22_clk = !pll22_clk;
    end
  end

  initial begin
    #(random_ns(0.01, 2.0));
    forever begin
      #(PLL12_HALF_NS);
      pll12_clk = !pll12_clk;
    end
  end

  initial begin
    #(random_ns(0.01, 5.0));
    forever begin
      #(SCAN_HALF_NS);
      scan_clk = !scan_clk;
    end
  end

  // Run the recovered clock, which stops at the requested level
  initial begin
    forever begin
      if (rclk_run || rclk != rclk_stop_level) begin
        #(rclk_half_ns);
        rclk = !rclk;
      end else begin
        @(posedge rclk_run);
      end
    end
  end

  // Record source edges
  always @(posedge pll22_clk) pll22_rise_ps = to_ps($realtime);
  always @(posedge pll12_clk) pll12_rise_ps = to_ps($realtime);
  always @(posedge scan_clk) scan_rise_ps = to_ps($realtime);
  always @(posedge rclk) rclk_rise_ps = to_ps($realtime);

  // A plain test mux switches with test_mode, so pulses are not judged for a
  // short time after test_mode changes
  function automatic bit near_mode_change(longint time_ps);
    return mode_change_ps >= 0 && time_ps >= mode_change_ps && time_ps - mode_change_ps < MODE_SETTLE_PS;
  endfunction

  // Measure every pulse
  task automatic check_pulse(int index, logic level);
    longint time_ps;
    longint width_ps;
    bit     exempt;
    // Ignore wake-ups that carry no change of level
    if (level === last_level[index]) begin
      return;
    end
    last_level[index] = level;
    time_ps = to_ps($realtime);
    width_ps = time_ps - last_change_ps[index];
    exempt = near_mode_change(time_ps);
    if (index == RX_OUT) begin
      exempt |= (last_change_ps[index] <= rx_reset_ps) && (rx_reset_ps <= time_ps);
    end
    if (checking && exempt) begin
      unjudged++;
      unjudged_short += (last_change_ps[index] >= 0 && width_ps < MIN_PULSE_PS);
    end
    if (checking && last_change_ps[index] >= 0 && !exempt) begin
      if (width_ps < shortest_ps[index]) begin
        shortest_ps[index] = width_ps;
      end
      if (width_ps < MIN_PULSE_PS) begin
        fail($sformatf("%s pulse of %0d ps", output_name(index), width_ps));
      end
    end
    last_change_ps[index] = time_ps;
  endtask

  always @(core_clk) check_pulse(CORE_OUT, core_clk);
  always @(cfg_clk) check_pulse(CFG_OUT, cfg_clk);
  always @(rx_clk) check_pulse(RX_OUT, rx_clk);

  // Check where each core_clk edge came from and what rate_22g says
  always @(posedge core_clk) begin
    longint time_ps;
    bit     reported_22;
    bit     in_test;
    int     source;
    time_ps = to_ps($realtime);
    reported_22 = rate_22g;
    in_test = test_mode;
    last_rise_ps[CORE_OUT] = time_ps;
    core_rises_since_cfg++;
    #0.001;
    // Edges of two sources can coincide, and such an edge (4) proves nothing
    source = (pll22_rise_ps == time_ps) + 2 * (pll12_rise_ps == time_ps) + 4 * (scan_rise_ps == time_ps);
    source = (source == 1) ? 1 : (source == 2) ? 2 : (source == 4) ? 3 : (source == 0) ? 0 : 4;
    if (checking_legs && !near_mode_change(time_ps) && (source == 0 || (in_test ? source == 1 || source == 2 : source == 3))) begin
      fail($sformatf("core_clk edge from source %0d with test_mode %0b", source, in_test));
    end
    core_source[2] = core_source[1];
    core_source[1] = core_source[0];
    core_source[0] = source;
    if (checking_legs && !in_test && source != 4 && core_source[0] == core_source[1] && core_source[1] == core_source[2]
        && reported_22 != (source == 1)) begin
      fail($sformatf("rate_22g is %0b while core_clk runs from source %0d", reported_22, source));
    end
  end

  always @(posedge cfg_clk) begin
    longint time_ps;
    bit     in_test;
    time_ps = to_ps($realtime);
    in_test = test_mode;
    last_rise_ps[CFG_OUT] = time_ps;
    #0.001;
    if (checking_legs && !in_test && !near_mode_change(time_ps) && last_rise_ps[CORE_OUT] != time_ps) begin
      fail("cfg_clk edge without a core_clk edge");
    end
    // The core_clk edge that comes with this one is counted in the next period
    if (checking_legs && !in_test && !near_mode_change(time_ps) && !cfg_restarting && core_rises_since_cfg != 3) begin
      fail($sformatf("cfg_clk period of %0d core_clk periods", core_rises_since_cfg - 1));
    end
    core_rises_since_cfg = 1;
    cfg_restarting = 1'b0;
  end

  // Check that each reset is released on an edge of its own clock
  always @(posedge core_rst_sync_n) begin
    longint time_ps;
    time_ps = to_ps($realtime);
    #0.001;
    if (checking_legs && !test_mode && last_rise_ps[CORE_OUT] != time_ps) begin
      fail("core_rst_sync_n released off a core_clk edge");
    end
  end

  always @(posedge cfg_rst_sync_n) begin
    longint time_ps;
    time_ps = to_ps($realtime);
    #0.001;
    if (checking_legs && !test_mode && (last_rise_ps[CFG_OUT] != time_ps || last_rise_ps[CORE_OUT] != time_ps)) begin
      fail("cfg_rst_sync_n released off a cfg_clk edge");
    end
  end

  // Check that rx_clk follows the leg that the status names
  always @(posedge rx_clk) begin
    longint time_ps;
    bit     was_on_rclk;
    bit     was_busy;
    bit     was_reset;
    bit     in_test;
    bit     from_rclk;
    bit     from_core;
    time_ps = to_ps($realtime);
    was_on_rclk = on_rclk;
    was_busy = switch_busy;
    was_reset = !core_rst_sync_n;
    in_test = test_mode;
    last_rise_ps[RX_OUT] = time_ps;
    rx_edges++;
    #0.001;
    from_rclk = (rclk_rise_ps == time_ps);
    from_core = (last_rise_ps[CORE_OUT] == time_ps);
    // The status flops reset synchronously, so they are not judged in reset
    if (checking_legs && !near_mode_change(time_ps)) begin
      if (!from_rclk && !from_core) begin
        fail("rx_clk edge from neither clock");
      end else if (in_test && !from_core) begin
        fail("rx_clk edge from rclk in test mode");
      end else if (!in_test && !was_reset && was_on_rclk && !from_rclk) begin
        fail("rx_clk edge from core_clk while on_rclk is set");
      end else if (!in_test && !was_reset && !was_on_rclk && !was_busy && !from_core) begin
        fail("rx_clk edge from rclk while the core leg is selected");
      end
      if (!was_reset && was_on_rclk && was_busy) begin
        fail("on_rclk and switch_busy both set");
      end
    end
  end

  // Look for outputs that stop or are unknown
  initial begin
    longint time_ps;
    longint gap_ps;
    forever begin
      #1.0;
      time_ps = to_ps($realtime);
      if (checking_legs && $isunknown({core_clk, cfg_clk, rx_clk, rate_22g, on_rclk, switch_busy,
                                       core_rst_sync_n, cfg_rst_sync_n, divider_rst_n})) begin
        fail("an output is unknown");
      end
      if (!divider_rst_n) begin
        cfg_gap_start_ps = time_ps;
        cfg_restarting = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        gap_ps = time_ps - last_rise_ps[i];
        if (i == CFG_OUT && cfg_gap_start_ps > last_rise_ps[i]) begin
          gap_ps = time_ps - cfg_gap_start_ps;
        end
        if (checking && gap_ps > longest_gap_ps[i]) begin
          longest_gap_ps[i] = gap_ps;
        end
        if (gap_ps <= ((i == RX_OUT) ? RX_GAP_LIMIT_PS : (i == CFG_OUT) ? CFG_GAP_LIMIT_PS : CORE_GAP_LIMIT_PS)) begin
          stuck_reported[i] = 1'b0;
        end else if (checking && !stuck_reported[i]) begin
          stuck_reported[i] = 1'b1;
          fail($sformatf("%s stuck for %0d ps", output_name(i), gap_ps));
        end
      end
    end
  end

  // Stimulus tasks
  task automatic wait_ns(real delay_ns);
    #(delay_ns);
  endtask

  task automatic set_rclk_rate(bit rate_22);
    real nominal_ns;
    phy_rate_22 = rate_22;
    nominal_ns = rate_22 ? PLL22_HALF_NS : PLL12_HALF_NS;
    rclk_half_ns = nominal_ns * random_ns(0.994, 1.006);
  endtask

  task automatic start_rclk();
    rclk_run = 1'b1;
  endtask

  task automatic stop_rclk(bit level);
    rclk_stop_level = level;
    rclk_run = 1'b0;
  endtask

  task automatic expect_leg(bit want_rclk, string where);
    if (on_rclk != want_rclk || switch_busy) begin
      fail($sformatf("%s: on_rclk %0b switch_busy %0b, expected on_rclk %0b", where, on_rclk, switch_busy, want_rclk));
    end
  endtask

  task automatic expect_rate(string where);
    if (rate_22g != rate_sel) begin
      fail($sformatf("%s: rate_22g %0b after rate_sel %0b", where, rate_22g, rate_sel));
    end
  endtask

  // Wait for on_rclk to reach a value, with a limit
  task automatic settle_leg(bit want_rclk, string where);
    real waited_ns;
    waited_ns = 0.0;
    while ((on_rclk != want_rclk || switch_busy) && waited_ns < SETTLE_NS) begin
      #1.0;
      waited_ns += 1.0;
    end
    expect_leg(want_rclk, where);
  endtask

  // Note the time before the change, so that checkers at the same time see it
  task automatic assert_core_reset();
    rx_reset_ps = to_ps($realtime);
    root_core_rst_n = 1'b0;
  endtask

  task automatic set_test_mode(bit value);
    mode_change_ps = to_ps($realtime);
    test_mode = value;
  endtask

  task automatic core_reset_pulse(real length_ns);
    assert_core_reset();
    wait_ns(length_ns);
    root_core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real length_ns);
    cfg_rst_n = 1'b0;
    wait_ns(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  // Power-up and resets with the recovered clock absent
  task automatic run_powerup(int rounds);
    int edges_before;
    for (int round = 0; round < rounds; round++) begin
      stop_rclk(1'($urandom_range(0, 1)));
      cdr_lock = 1'($urandom_range(0, 1));
      assert_core_reset();
      cfg_rst_n = 1'b0;
      edges_before = rx_edges;
      wait_ns(random_ns(30.0, 100.0));
      if (rx_edges - edges_before < 10) begin
        fail($sformatf("rx_clk made %0d edges during reset", rx_edges - edges_before));
      end
      fork
        begin
          wait_ns(random_ns(0.0, 10.0));
          cfg_rst_n = 1'b1;
        end
        begin
          wait_ns(random_ns(0.0, 10.0));
          root_core_rst_n = 1'b1;
        end
      join
      wait_ns(SETTLE_NS);
      expect_leg(1'b0, "no rclk after reset");
      expect_rate("after reset");
      set_rclk_rate(rate_sel);
      wait_ns(random_ns(0.0, 20.0));
      start_rclk();
      cdr_lock = 1'b1;
      settle_leg(1'b1, "rclk started after reset");
      if ($urandom_range(0, 1) == 1) begin
        cdr_lock = 1'b0;
        settle_leg(1'b0, "lock fell after reset");
      end
      switches++;
      $display("clocks_tb: power-up round %0d done", round);
    end
  endtask

  // Local-to-recovered switches with lock held for random times
  task automatic run_switch(int rounds);
    real hold_ns;
    int  kind;
    set_rclk_rate(rate_sel);
    start_rclk();
    for (int round = 0; round < rounds; round++) begin
      if ($urandom_range(0, 9) == 0) begin
        set_rclk_rate($urandom_range(0, 3) == 0 ? !rate_sel : rate_sel);
      end
      cdr_lock = !cdr_lock;
      kind = $urandom_range(0, 9);
      hold_ns = (kind < 3) ? random_ns(1.0, 20.0) : (kind < 7) ? random_ns(20.0, 80.0) : random_ns(150.0, 250.0);
      wait_ns(hold_ns);
      if (kind >= 7) begin
        settle_leg(cdr_lock, "lock held");
      end
      switches++;
      if (round % 100 == 99) begin
        $display("clocks_tb: %0d switches", round + 1);
      end
    end
    cdr_lock = 1'b0;
    settle_leg(1'b0, "end of switches");
  endtask

  // Recovered clock stopping high or low, with and without lock
  task automatic run_stop(int rounds);
    int  kind;
    bit  level;
    real core_period_ns;
    set_rclk_rate(rate_sel);
    start_rclk();
    for (int round = 0; round < rounds; round++) begin
      cdr_lock = 1'b1;
      settle_leg(1'b1, "before stop");
      kind = $urandom_range(0, 3);
      level = 1'($urandom_range(0, 1));
      core_period_ns = rate_sel ? 2.0 * PLL22_HALF_NS : 2.0 * PLL12_HALF_NS;
      case (kind)
        0: begin
          // stop with lock held, then restart
          stop_rclk(level);
          if ($urandom_range(0, 1) == 1) begin
            wait_ns(random_ns(5.0, 100.0));
          end else begin
            wait_ns(100.0);
            expect_leg(1'b0, "rclk stopped with lock held");
            wait_ns(random_ns(0.0, 100.0));
          end
          start_rclk();
        end
        1: begin
          // stop, then lock falls
          stop_rclk(level);
          wait_ns(random_ns(0.0, 60.0));
          cdr_lock = 1'b0;
          wait_ns(random_ns(5.0, 100.0));
          start_rclk();
        end
        2: begin
          // lock falls, then stop within the handover
          cdr_lock = 1'b0;
          wait_ns(random_ns(0.0, 30.0));
          stop_rclk(level);
          wait_ns(random_ns(5.0, 100.0));
          start_rclk();
        end
        default: begin
          // stop for about as long as the watchdog waits, then restart
          stop_rclk(level);
          wait_ns(random_ns(5.0, 16.0) * core_period_ns);
          start_rclk();
        end
      endcase
      wait_ns(random_ns(0.0, 20.0));
      if (kind == 1 || kind == 2) begin
        settle_leg(1'b0, "lock fell around a stop");
        cdr_lock = 1'b1;
      end
      settle_leg(1'b1, "rclk restarted");
      switches++;
      if (round % 50 == 49) begin
        $display("clocks_tb: %0d stops", round + 1);
      end
    end
    cdr_lock = 1'b0;
    settle_leg(1'b0, "end of stops");
  endtask

  // Rate steps, with the PHY relocking at the new rate, and lone resets
  task automatic run_rate(int rounds);
    int kind;
    set_rclk_rate(rate_sel);
    start_rclk();
    cdr_lock = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      kind = $urandom_range(0, 9);
      if (kind == 0) begin
        core_reset_pulse(random_ns(5.0, 60.0));
      end else if (kind == 1) begin
        cfg_reset_pulse(random_ns(5.0, 60.0));
      end else if (kind == 2) begin
        // step twice in quick succession
        rate_sel = !rate_sel;
        wait_ns(random_ns(0.5, 20.0));
        rate_sel = !rate_sel;
        rate_steps += 2;
      end else begin
        fork
          begin
            wait_ns(random_ns(0.0, 30.0));
            rate_sel = !rate_sel;
          end
          begin
            wait_ns(random_ns(0.0, 30.0));
            cdr_lock = 1'b0;
          end
          begin
            wait_ns(random_ns(0.0, 30.0));
            if ($urandom_range(0, 1) == 1) begin
              stop_rclk(1'($urandom_range(0, 1)));
              wait_ns(random_ns(1.0, 40.0));
            end
            set_rclk_rate(!phy_rate_22);
            start_rclk();
          end
        join
        rate_steps++;
      end
      set_rclk_rate(rate_sel);
      start_rclk();
      wait_ns(random_ns(20.0, 100.0));
      cdr_lock = 1'b1;
      settle_leg(1'b1, "relock after a rate step");
      expect_rate("rate step");
      if (round % 50 == 49) begin
        $display("clocks_tb: %0d rate rounds, %0d steps", round + 1, rate_steps);
      end
    end
  endtask

  // Shift mode takes scan_clk at the root and core_clk at the lane
  task automatic run_scan(int rounds);
    set_rclk_rate(rate_sel);
    start_rclk();
    for (int round = 0; round < rounds; round++) begin
      cdr_lock = 1'($urandom_range(0, 1));
      wait_ns(random_ns(50.0, 200.0));
      set_test_mode(1'b1);
      wait_ns(random_ns(200.0, 400.0));
      expect_leg(1'b0, "shift mode");
      set_test_mode(1'b0);
      cdr_lock = 1'b1;
      settle_leg(1'b1, "after shift mode");
      $display("clocks_tb: shift round %0d done", round);
    end
  endtask

  // Main sequence
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    $display("clocks_tb: test %s, seed %0d", test_name, seed);

    // Assert both resets before any clock starts
    #0.001;
    assert_core_reset();
    cfg_rst_n = 1'b0;
    rclk_stop_level = 1'($urandom_range(0, 1));
    rclk = rclk_stop_level;
    checking = 1'b1;
    wait_ns(20.0);
    checking_legs = 1'b1;
    wait_ns(random_ns(0.0, 40.0));
    cfg_rst_n = 1'b1;
    wait_ns(random_ns(0.0, 10.0));
    root_core_rst_n = 1'b1;
    wait_ns(SETTLE_NS);
    expect_leg(1'b0, "power-up without rclk");
    expect_rate("power-up");

    case (test_name)
      "powerup": run_powerup(40);
      "switch":  run_switch(1500);
      "stop":    run_stop(600);
      "rate":    run_rate(1100);
      "scan":    run_scan(4);
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    $display("clocks_tb: %0d pulses at a core reset or a test_mode change not judged, %0d of them short",
             unjudged, unjudged_short);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE rate_steps %0d", rate_steps);
    for (int i = 0; i < 3; i++) begin
      $display("FIGURE %s_shortest_pulse_ps %0d", output_name(i), shortest_ps[i]);
      $display("FIGURE %s_longest_gap_ps %0d", output_name(i), longest_gap_ps[i]);
    end
    finished = 1'b1;
    $finish;
  end

  // Print the verdict last, after the simulator's own $finish line
  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("clocks_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("clocks_tb: time limit reached");
    $finish;
  end

endmodule
