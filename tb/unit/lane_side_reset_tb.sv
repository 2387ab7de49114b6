// Lane side reset testbench

module lane_side_reset_tb;

  import snt_code_pkg::*;
  import snt_stim_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  // Run settings
  int  seed;
  bit  rate_fast;
  bit  on_core;
  bit  stopped_clock;
  real ppm;
  real ppm_b;
  real core_period;
  int  trials;

  logic         a_rclk;
  logic         a_cdr_lock;
  logic         a_rx_idle;
  logic [19:0]  a_rx_word;
  logic [19:0]  a_tx_word;
  logic         a_tx_idle;
  logic [7:0]   a_tx_coef;
  logic         b_rclk;
  logic         b_cdr_lock;
  logic         b_rx_idle;
  logic [19:0]  b_rx_word;
  logic [19:0]  b_tx_word;
  logic         b_tx_idle;
  logic [7:0]   b_tx_coef;
  logic         core_clk;
  logic         core_rst_n;
  logic         rate_22g;
  logic [31:0]  timestamp;
  logic [140:0] lane_ctrl;
  logic [127:0] lane_status;
  logic         evt_a_valid;
  logic [63:0]  evt_a_data;
  logic         evt_b_valid;
  logic [63:0]  evt_b_data;
  logic [3:0]   scan_out;

  snt_lane dut (
    .a_rclk      (a_rclk),
    .a_cdr_lock  (a_cdr_lock),
    .a_rx_idle   (a_rx_idle),
    .a_rx_word   (a_rx_word),
    .a_tx_word   (a_tx_word),
    .a_tx_idle   (a_tx_idle),
    .a_tx_coef   (a_tx_coef),
    .b_rclk      (b_rclk),
    .b_cdr_lock  (b_cdr_lock),
    .b_rx_idle   (b_rx_idle),
    .b_rx_word   (b_rx_word),
    .b_tx_word   (b_tx_word),
    .b_tx_idle   (b_tx_idle),
    .b_tx_coef   (b_tx_coef),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rate_22g    (rate_22g),
    .timestamp   (timestamp),
    .lane_ctrl   (lane_ctrl),
    .lane_status (lane_status),
    .evt_a_valid (evt_a_valid),
    .evt_a_ready (1'b1),
    .evt_a_data  (evt_a_data),
    .evt_b_valid (evt_b_valid),
    .evt_b_ready (1'b1),
    .evt_b_data  (evt_b_data),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  int  errors = 0;
  bit  finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Clocks: side A's recovered clock runs ppm fast and side B's ppm slow, or also
  // fast in the stopped-clock run
  realtime core_rise = 0.0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_rise = $realtime;
  end

  // Stop a recovered clock high on request. It stops only at a rising edge that
  // falls 0.35 to 0.45 of a core period after a core edge, so that a restart 6.6
  // core periods later still beats the mux's watchdog. The stopped-clock trial
  // drives the restart and then hands the clock back.
  bit stop_armed [2] = '{1'b0, 1'b0};
  bit clock_stopped [2] = '{1'b0, 1'b0};

  function automatic bit stop_due(int side);
    real phase;
    phase = ($realtime - core_rise) / core_period;
    return stop_armed[side] && phase >= 0.35 && phase <= 0.45;
  endfunction

  task automatic hold_clock(int side);
    stop_armed[side] = 1'b0;
    clock_stopped[side] = 1'b1;
    wait (!clock_stopped[side]);
  endtask

  initial begin
    a_rclk = 1'b0;
    #(core_period * 0.31);
    forever begin
      #(core_period / 2.0 / (1.0 + ppm * 1.0e-6));
      a_rclk = !a_rclk;
      if (a_rclk && stop_due(0)) begin
        hold_clock(0);
      end
    end
  end

  initial begin
    b_rclk = 1'b0;
    #(core_period * 0.73);
    forever begin
      #(core_period / 2.0 / (1.0 + ppm_b * 1.0e-6));
      b_rclk = !b_rclk;
      if (b_rclk && stop_due(1)) begin
        hold_clock(1);
      end
    end
  end

  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    timestamp <= timestamp + (rate_fast ? 32'd8 : 32'd15);
  end

  // Line of each side. While quiet is set the PHY sends zeros, which hold no comma
  // and no valid block header, so the side can neither align nor detect a request.
  snt_line_source source [2];
  bit             quiet [2] = '{1'b0, 1'b0};
  logic [7:0]     request [2] = '{8'h00, 8'h00};

  // Make a correctable codeword. The errors avoid symbols 0 and 13, which hold the
  // block headers, so that they cannot cost the block lock.
  function automatic snt_unit correctable_codeword(int side, int count);
    codeword_t word;
    bit [29:0] chosen;
    int        position;
    word = make_codeword(random_block(), random_block());
    chosen = '0;
    for (int k = 0; k < count; k++) begin
      do begin
        position = $urandom_range(1, 29);
      end while (position == 13 || chosen[position]);
      chosen[position] = 1'b1;
      word[10 * position +: 10] = word[10 * position +: 10] ^ 10'($urandom_range(1, 1023));
    end
    return source[side].codeword_unit(word, 1'b0, 0);
  endfunction

  // keep TRAIN_Tx patterns and, at 22.5G, corrected and uncorrectable codewords queued
  function automatic void feed(int side);
    if (source[side].forced.size() > 2) begin
      return;
    end
    if (!rate_fast) begin
      source[side].queue_train_dword(request[side], 1'b1);
    end else if ($urandom_range(0, 3) == 0) begin
      source[side].queue_unit(source[side].train_codeword(request[side], 1'b1, 0, 1'b1, request[side], 1'b1));
    end else if ($urandom_range(0, 7) == 0) begin
      source[side].queue_unit(source[side].failed_codeword());
    end else begin
      source[side].queue_unit(correctable_codeword(side, $urandom_range(1, 2)));
    end
  endfunction

  function automatic logic [19:0] line_word(int side);
    bit      complete;
    snt_unit unit;
    int      offset;
    if (quiet[side]) begin
      return '0;
    end
    feed(side);
    return source[side].next_word(complete, unit, offset);
  endfunction

  // Drive each side's word on the clock that its receiver takes it with
  logic a_line_clk;
  logic b_line_clk;

  assign a_line_clk = on_core ? core_clk : a_rclk;
  assign b_line_clk = on_core ? core_clk : b_rclk;

  always @(negedge a_line_clk) begin
    a_rx_word <= line_word(0);
  end

  always @(negedge b_line_clk) begin
    b_rx_word <= line_word(1);
  end

  // Fields of each side as the registers show them: align_lock, the request, the FEC
  // counts, and the request mirrored to the far transmitter
  function automatic logic align_field(int side);
    return lane_status[32 * side + 2];
  endfunction

  function automatic logic [7:0] request_field(int side);
    return lane_status[32 * side + 12 +: 8];
  endfunction

  function automatic logic [31:0] fec_field(int side);
    return lane_status[64 + 32 * side +: 32];
  endfunction

  function automatic logic [7:0] mirrored(int side);
    return (side == 0) ? b_tx_coef : a_tx_coef;
  endfunction

  function automatic bit fields_clear(int side);
    return !align_field(side) && request_field(side) == 8'd0 && fec_field(side) == 32'd0 && mirrored(side) == 8'd0;
  endfunction

  // Collect events 4 and 5 of each side. The window of a side reset counts them
  // from the cycle in which the bit is set.
  int  align_events [2] = '{0, 0};
  int  request_events [2] = '{0, 0};
  bit  in_window [2] = '{1'b0, 1'b0};

  task automatic take_event(int side, logic [63:0] data);
    int code;
    code = int'(data[31:28]);
    if (code != 4 && code != 5) begin
      return;
    end
    if (in_window[side]) begin
      fail($sformatf("side %s: event %0d payload %0h queued after the side reset", side ? "B" : "A", code,
                     data[27:0]));
    end
    if (code == 4) begin
      align_events[side]++;
      if (data[27:0] != {26'd0, rate_fast, 1'b1}) begin
        fail($sformatf("side %s: alignment event with payload %0h", side ? "B" : "A", data[27:0]));
      end
    end else begin
      request_events[side]++;
      if (data[27:0] != {20'd0, request[side]}) begin
        fail($sformatf("side %s: request event %0h, expected %02h", side ? "B" : "A", data[27:0], request[side]));
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (evt_a_valid) begin
        take_event(0, evt_a_data);
      end
      if (evt_b_valid) begin
        take_event(1, evt_b_data);
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait for a side to show alignment, its request on both ports and, at 22.5G, FEC counts
  task automatic wait_for_status(int side);
    int waited;
    waited = 0;
    while (!(align_field(side) && request_field(side) == request[side] && mirrored(side) == request[side]
             && (!rate_fast || fec_field(side)[15:0] != 16'd0)) && waited < 20000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("side %s: status %08h, FEC %08h, coefficient %02h without the request %02h", side ? "B" : "A",
                     lane_status[32 * side +: 32], fec_field(side), mirrored(side), request[side]));
    end
  endtask

  // The status crossing's request toggle of a side. A reset withdraws it when it is 1.
  function automatic logic status_toggle(int side);
    return (side == 0) ? dut.u_status_sync_a.request : dut.u_status_sync_b.request;
  endfunction

  function automatic logic status_acknowledge(int side);
    return (side == 0) ? dut.u_status_sync_a.ack_synced : dut.u_status_sync_b.ack_synced;
  endfunction

  // Change a side's request and wait until its ports show it and its events have left
  // the queue
  task automatic new_request(int side);
    request[side] = request[side] + 8'd37;
    source[side].forced.delete();
    wait_for_status(side);
    cycles(10);
  endtask

  // Set the side's reset bit for width core cycles, as a write of lane_ctrl would, and
  // check its fields and events until the line is restored. The fields must read 0
  // within CLEAR_CYCLES of the set, which covers the lane's register stages, and stay 0
  // after that.
  localparam int CLEAR_CYCLES = 6;
  localparam int WINDOW_CYCLES = 160;

  int toggles_high = 0;
  int acknowledged_resets = 0;
  string failed_resets = "";
  int clear_latest = 0;

  task automatic side_reset(int side, int width, string label);
    int          since;
    int          cleared_at;
    bit          returned;
    int          errors_before;
    int          events_before;
    int          other_align;
    int          other_request;
    logic [7:0]  other_value;
    string       name;
    name = side ? "B" : "A";
    other_align = align_events[1 - side];
    other_request = request_events[1 - side];
    other_value = request_field(1 - side);

    // set the bit, and let the PHY send zeros from then on
    lane_ctrl[side] = 1'b1;
    quiet[side] = 1'b1;
    in_window[side] = 1'b1;
    errors_before = errors;
    cleared_at = -1;
    returned = 1'b0;
    for (since = 1; since <= WINDOW_CYCLES; since++) begin
      cycles(1);
      if (since == width) begin
        lane_ctrl[side] = 1'b0;
      end
      if (cleared_at < 0 && fields_clear(side)) begin
        cleared_at = since;
      end else if (cleared_at >= 0 && !returned && !fields_clear(side)) begin
        fail($sformatf("side %s, reset of %0d cycles: %0d cycles after the set align %b, request %02h, FEC %08h, coefficient %02h",
                       name, width, since, align_field(side), request_field(side), fec_field(side), mirrored(side)));
        returned = 1'b1;
      end
      if (align_field(1 - side) !== 1'b1 || request_field(1 - side) !== other_value) begin
        fail($sformatf("side %s reset moved the other side's status", name));
      end
    end
    if (cleared_at < 0 || cleared_at > CLEAR_CYCLES) begin
      fail($sformatf("side %s, reset of %0d cycles: fields clear %0d cycles after the set", name, width, cleared_at));
    end
    clear_latest = (cleared_at > clear_latest) ? cleared_at : clear_latest;
    in_window[side] = 1'b0;
    if (errors != errors_before) begin
      failed_resets = {failed_resets, " ", label};
    end
    if (align_events[1 - side] != other_align || request_events[1 - side] != other_request) begin
      fail($sformatf("side %s reset raised events on the other side", name));
    end

    // restore the line with a new request and see both events once
    events_before = align_events[side] + request_events[side];
    source[side].restart();
    source[side].startup_aligns = rate_fast ? 0 : 8;
    quiet[side] = 1'b0;
    new_request(side);
    if (align_events[side] + request_events[side] != events_before + 2) begin
      fail($sformatf("side %s: %0d alignment and request events after the restart, expected 2", name,
                     align_events[side] + request_events[side] - events_before));
    end
  endtask

  // Stopped recovered clock

  task automatic set_rclk(int side, logic value);
    if (side == 0) begin
      a_rclk = value;
    end else begin
      b_rclk = value;
    end
  endtask

  int      edge_trials = 0;
  int      mid_trials = 0;
  string   failed_edge_trials [2] = '{"", ""};
  string   failed_mid_trials = "";
  int      edge_failures = 0;
  int      mid_failures = 0;
  realtime first_offset_min = 1.0e9;
  realtime first_offset_max = -1.0e9;
  realtime second_offset_min = 1.0e9;
  realtime second_offset_max = -1.0e9;

  // Restart a stopped clock with a rising edge delay after core edge restart_edge,
  // counted from the set of the reset bit, after a low phase of half a period. Then
  // let the clock run on and measure where its first two edges fell.
  task automatic restart_clock(int side, int restart_edge, real delay, bit near_edge);
    real     half;
    realtime edge_time;
    realtime first_rise;
    realtime second_rise;
    half = core_period / 2.0 / (1.0 + (side ? ppm_b : ppm) * 1.0e-6);

    // lower the clock half a period before the restart
    repeat (restart_edge) @(posedge core_clk);
    #(core_period + delay - half);
    set_rclk(side, 1'b0);

    // raise it, timed from the actual core edge
    if (delay < half) begin
      @(posedge core_clk);
      edge_time = $realtime;
      if (delay > 0.0) begin
        #(delay);
      end
    end else begin
      edge_time = core_rise;
      #(half);
    end
    set_rclk(side, 1'b1);
    first_rise = $realtime;
    clock_stopped[side] = 1'b0;

    // measure the second edge against the same core edge
    if (side == 0) begin
      @(posedge a_rclk);
    end else begin
      @(posedge b_rclk);
    end
    second_rise = $realtime;
    if (!near_edge) begin
      return;
    end
    first_offset_min = (first_rise - edge_time < first_offset_min) ? first_rise - edge_time : first_offset_min;
    first_offset_max = (first_rise - edge_time > first_offset_max) ? first_rise - edge_time : first_offset_max;
    second_offset_min = (second_rise - edge_time < second_offset_min) ? second_rise - edge_time : second_offset_min;
    second_offset_max = (second_rise - edge_time > second_offset_max) ? second_rise - edge_time : second_offset_max;
    if (first_rise - edge_time > 0.0021 || second_rise - edge_time >= core_period) begin
      fail($sformatf("side %s: restart edges %0.4f and %0.4f ns after the core edge, not within one core cycle",
                     side ? "B" : "A", first_rise - edge_time, second_rise - edge_time));
    end
  endtask

  // Check that the side's mux passes the recovered clock throughout, so that the
  // watchdog has not turned the trial into a clock switch
  task automatic watch_mux(int side);
    repeat (24) begin
      cycles(1);
      if (lane_status[32 * side + 1] !== 1'b1) begin
        fail($sformatf("side %s: on_rclk fell, the watchdog caught the stopped clock", side ? "B" : "A"));
        return;
      end
    end
  endtask

  // Stop the side's recovered clock high right after a rising edge between core edges
  // -2 and -1, where edge 0 is the one that registers the reset bit, and set the bit
  // for that one core cycle. The clock restarts about 6.6 core periods after its last
  // edge, before the watchdog fires, either 0 to 2 ps after core edge 5 or in the
  // middle of the cycle after edge 4. At 2,400 ppm fast a restart near the edge puts
  // both of the source's edges in reset, which withdraw the toggle and release the
  // reset, inside one core cycle.
  //
  // The PHY sends zeros from the set on, so the side cannot align or detect a request
  // again before the line is restored at the end of side_reset's window of 160 cycles.
  // Any align_lock, request, FEC count or mirrored coefficient seen in the window, and
  // any event 4 or 5, is therefore the status from before the reset. The window also
  // runs well past the crossing's resend of the reset word, about 16 cycles after the
  // set.
  task automatic stopped_clock_reset(int side, bit mid_cycle, real delay, int trial);
    string name;
    string label;
    int    waited;
    int    errors_before;
    name = side ? "B" : "A";
    label = mid_cycle ? $sformatf("%s%0d", name, trial) : $sformatf("%s+%0.3f", name, delay * 1000.0);

    // set the toggle and its acknowledge to 1
    if (status_toggle(side) !== 1'b1) begin
      new_request(side);
    end
    waited = 0;
    while ((status_toggle(side) !== 1'b1 || status_acknowledge(side) !== 1'b1) && waited < 1000) begin
      cycles(1);
      waited++;
    end

    // stop the clock and set the bit half a cycle after edge -1
    errors_before = errors;
    stop_armed[side] = 1'b1;
    wait (clock_stopped[side]);
    @(posedge core_clk);
    @(negedge core_clk);
    if (!align_field(side) || request_field(side) != request[side] || mirrored(side) != request[side]
        || lane_status[32 * side + 1] !== 1'b1 || status_toggle(side) !== 1'b1
        || status_acknowledge(side) !== 1'b1) begin
      fail($sformatf("side %s: case not reached, status %08h, coefficient %02h, toggle %b, acknowledge %b", name,
                     lane_status[32 * side +: 32], mirrored(side), status_toggle(side), status_acknowledge(side)));
    end

    // reset, restart and watch
    fork
      side_reset(side, 1, label);
      restart_clock(side, mid_cycle ? 4 : 5, delay, !mid_cycle);
      watch_mux(side);
    join

    // tally
    if (mid_cycle) begin
      mid_trials++;
    end else begin
      edge_trials++;
    end
    if (errors != errors_before) begin
      if (mid_cycle) begin
        mid_failures++;
        failed_mid_trials = {failed_mid_trials, " ", label};
      end else begin
        edge_failures++;
        failed_edge_trials[side] = {failed_edge_trials[side], " ", label};
      end
    end
  endtask

  // Stop and restart each side's clock in a reset, 0 to 2 ps after a core edge in 24
  // steps and, as a control, in mid-cycle
  task automatic stopped_clock_resets();
    for (int trial = 0; trial < trials; trial++) begin
      int  side;
      bit  mid_cycle;
      real delay;
      side = trial % 2;
      mid_cycle = (trial / 2) % 2 == 1;
      delay = mid_cycle ? core_period / 2.0 : 0.002 * real'((trial / 4) % 24) / 23.0;
      cycles($urandom_range(20, 100));
      stopped_clock_reset(side, mid_cycle, delay, trial);
      if (trial % 8 == 7) begin
        $display("lane_side_reset_tb: %0d trials done at cycle %0d", trial + 1, cycle);
      end
    end

    $display("lane_side_reset_tb: %0d restarts 0 to 2 ps after a core edge, %0d failed", edge_trials, edge_failures);
    $display("lane_side_reset_tb: restart edges after the core edge: first %0.1f to %0.1f ps, second %0.1f to %0.1f ps",
             first_offset_min * 1000.0, first_offset_max * 1000.0, second_offset_min * 1000.0,
             second_offset_max * 1000.0);
    for (int side = 0; side < 2; side++) begin
      if (failed_edge_trials[side] != "") begin
        $display("lane_side_reset_tb: failed restarts of side %s (ps after the edge):%s", side ? "B" : "A",
                 failed_edge_trials[side]);
      end
    end
    $display("lane_side_reset_tb: %0d restarts in mid-cycle, %0d failed", mid_trials, mid_failures);
    if (mid_failures != 0) begin
      $display("lane_side_reset_tb: failed mid-cycle restarts (side and trial):%s", failed_mid_trials);
    end
  endtask

  // Reset each side for 1 to 6 cycles at a random moment, with the status toggle at
  // 1 or 0, and with its last transfer acknowledged or not yet. At 12G the status is
  // steady, so one more request sets the toggle, and at 22.5G the FEC counts keep it
  // moving.
  task automatic random_resets();
    for (int trial = 0; trial < trials; trial++) begin
      int   side;
      int   width;
      int   waited;
      logic toggle;
      bit   acknowledged;
      side = trial % 2;
      width = (trial / 2) % 6 + 1;
      toggle = (trial / 12) % 2 == 0;
      acknowledged = (trial / 24) % 2 == 0;
      cycles($urandom_range(20, 200));
      if (!rate_fast && status_toggle(side) != toggle) begin
        new_request(side);
      end
      cycles($urandom_range(0, 30));
      waited = 0;
      while ((status_toggle(side) != toggle || (acknowledged && status_acknowledge(side) != toggle))
             && waited < 1000) begin
        cycles(1);
        waited++;
      end
      toggles_high += status_toggle(side);
      acknowledged_resets += status_acknowledge(side) == status_toggle(side);
      side_reset(side, width, $sformatf("%s%0d", side ? "B" : "A", width));
      if (trial % 6 == 5) begin
        $display("lane_side_reset_tb: %0d trials done at cycle %0d", trial + 1, cycle);
      end
    end

    $display("lane_side_reset_tb: %0d side resets, %0d with the status toggle at 1, %0d with it acknowledged",
             trials, toggles_high, acknowledged_resets);
  endtask

  initial begin
    string rate_name;
    string clock_name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rate_fast = $test$plusargs("rate22");
    on_core = $test$plusargs("on_core");
    stopped_clock = $test$plusargs("stopped_clock");
    if (!$value$plusargs("ppm=%f", ppm)) begin
      ppm = 2400.0;
    end
    ppm_b = stopped_clock ? ppm : -ppm;
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = stopped_clock ? 96 : 48;
    end
    core_period = rate_fast ? 0.888889 : 1.666667;
    code_init();
    source[0] = new(rate_fast, $urandom_range(0, 19));
    source[1] = new(rate_fast, $urandom_range(0, 19));
    request = '{8'h35, 8'hA6};
    rate_name = rate_fast ? "22.5G" : "12G";
    if (on_core) begin
      clock_name = "core_clk";
    end else if (stopped_clock) begin
      clock_name = $sformatf("recovered clocks at +%0.0f ppm, stopped in each reset", ppm);
    end else begin
      clock_name = $sformatf("recovered clocks at +-%0.0f ppm", ppm);
    end
    $display("lane_side_reset_tb: %s, sides on %s, %0d trials, line shifts %0d and %0d", rate_name, clock_name,
             trials, source[0].shift, source[1].shift);

    core_rst_n = 1'b0;
    rate_22g   = rate_fast;
    timestamp  = '0;
    a_cdr_lock = !on_core;
    b_cdr_lock = !on_core;
    a_rx_idle  = 1'b0;
    b_rx_idle  = 1'b0;
    a_rx_word  = '0;
    b_rx_word  = '0;
    lane_ctrl  = {16'd14175, 16'd4725, 16'd1575, 16'd495, 24'd921600, 24'd983040, 24'd4500000, 5'h1c};
    cycles(20);
    core_rst_n = 1'b1;

    // lock both sides
    wait_for_status(0);
    wait_for_status(1);
    $display("lane_side_reset_tb: both sides locked at cycle %0d, status %08h %08h, FEC %08h %08h", cycle,
             lane_status[31:0], lane_status[63:32], fec_field(0), fec_field(1));

    // reset the sides
    if (stopped_clock) begin
      stopped_clock_resets();
    end else begin
      random_resets();
    end
    $display("lane_side_reset_tb: fields clear at most %0d cycles after the set", clear_latest);
    if (!stopped_clock && failed_resets != "") begin
      $display("lane_side_reset_tb: failed side resets (side and width):%s", failed_resets);
    end
    $display("lane_side_reset_tb: events 4 and 5: side A %0d and %0d, side B %0d and %0d", align_events[0],
             request_events[0], align_events[1], request_events[1]);
    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lane_side_reset_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
