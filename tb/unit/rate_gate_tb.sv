// Rate gate unit testbench

`timescale 1ps / 1ps

module rate_gate_tb;

  parameter int DRAIN = 64;

  // The recovered clock at 22.5G less 2,400 ppm, with its duty cycle drawn from the seed
  localparam int PERIOD_PS = 887;
  localparam int CLOCK_TO_OUTPUT_PS = 30;
  localparam int EDGE_MARGIN_PS = 20;
  localparam int RANDOM_CYCLES = 40000;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic path_rate = 1'b0;
  logic test_mode = 1'b0;
  logic gated_clk;

  rate_gate #(.DRAIN_CYCLES(DRAIN)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .path_rate (path_rate),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  int          high_ps = PERIOD_PS / 2;
  int          low_ps = PERIOD_PS - PERIOD_PS / 2;
  int          seed = 1;
  int unsigned random_state = 1;
  bit          running = 1'b0;
  bit          finished = 1'b0;
  int          errors = 0;

  // Edge log, indexed by the number of the input rising edge
  int     edge_number = 0;
  longint clock_rise_ps = -1;
  bit     passed_log [$];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR at %0t ps (edge %0d): %s", $time, edge_number, message);
    end
  endtask

  // Run the input clock, noting each rise before it happens
  initial begin
    wait (running);
    forever begin
      #(low_ps);
      edge_number++;
      clock_rise_ps = $time;
      clk = 1'b1;
      #(high_ps);
      clk = 1'b0;
    end
  end

  // Measure every gated pulse
  // A gated rise must coincide with an input rise, a high phase must last the input's
  // own high phase, and a low phase at least the input's low phase.
  longint gated_rise_ps = -1;
  longint gated_fall_ps = -1;
  longint shortest_high_ps = 1000000;
  longint shortest_low_ps = 1000000;
  int     gated_edges = 0;

  always @(gated_clk) begin
    if (gated_clk === 1'b1) begin
      if ($time != clock_rise_ps || clk !== 1'b1) begin
        fail($sformatf("gated clock rises %0d ps after the input's rise", $time - clock_rise_ps));
      end
      if (gated_fall_ps >= 0) begin
        if ($time - gated_fall_ps < shortest_low_ps) begin
          shortest_low_ps = $time - gated_fall_ps;
        end
        if ($time - gated_fall_ps < low_ps) begin
          fail($sformatf("gated low phase of %0d ps, input low phase %0d ps", $time - gated_fall_ps, low_ps));
        end
      end
      gated_rise_ps = $time;
      gated_edges++;
    end else if (gated_clk === 1'b0) begin
      if (gated_rise_ps >= 0) begin
        if ($time - gated_rise_ps < shortest_high_ps) begin
          shortest_high_ps = $time - gated_rise_ps;
        end
        if ($time - gated_rise_ps < high_ps) begin
          fail($sformatf("gated high phase of %0d ps, input high phase %0d ps", $time - gated_rise_ps, high_ps));
        end
      end
      gated_fall_ps = $time;
    end else if (running) begin
      fail("gated clock unknown");
    end
  end

  // Reference of the enable flop and the latch
  // The flop samples path_rate and rst_n at each input rise and the latch passes its
  // output from the following low phase, so the gate follows the inputs one edge late.
  // After path_rate falls, the gated clock passes exactly DRAIN rising edges: the first
  // DRAIN input edges that sample path_rate at 0, which are the drain cycles in which
  // the path sees the rate as left. The edge that samples path_rate back at 1 only sets
  // the flop, so a closed gate gives its first gated edge one input edge later, which is
  // the cycle in which the path's input valid flag, the rate registered once more, is
  // first 1. Reset opens the gate at once, at every edge that samples it, and its
  // release starts a full drain, as a rate change does. Only the first edge after
  // power-up is accepted either way.
  typedef enum int {KNOWN_CLOSED, KNOWN_OPEN, EITHER} expect_t;

  expect_t model_enable = EITHER;
  int      zero_edges = 0;
  bit      after_reset = 1'b0;
  expect_t expected_now = EITHER;
  bit      sampled_test = 1'b0;
  bit      sampled_reset_n = 1'b0;
  bit      sampled_rate = 1'b0;
  bit      reset_into_closed = 1'b0;
  int      reset_first_blocked = 0;
  int      reset_first_passed = 0;
  int      release_edges = 0;
  int      longest_release = 0;

  always @(posedge clk) begin
    sampled_test = test_mode;
    sampled_reset_n = rst_n;
    sampled_rate = path_rate;
    reset_into_closed = !rst_n && !test_mode && model_enable == KNOWN_CLOSED;
    if (test_mode || !rst_n) begin
      expected_now = KNOWN_OPEN;
    end else begin
      expected_now = model_enable;
    end

    if (!rst_n) begin
      model_enable = KNOWN_OPEN;
      zero_edges = 0;
      after_reset = 1'b1;
      release_edges = 0;
    end else if (path_rate) begin
      model_enable = KNOWN_OPEN;
      zero_edges = 0;
      after_reset = 1'b0;
    end else begin
      zero_edges++;
      if (zero_edges >= DRAIN) begin
        model_enable = KNOWN_CLOSED;
      end
    end
  end

  // Judge each edge when its high phase ends
  always @(negedge clk) begin
    bit passed;
    passed = (gated_rise_ps == clock_rise_ps);
    while (passed_log.size() < edge_number) begin
      passed_log.push_back(1'b0);
    end
    passed_log[edge_number - 1] = passed;

    if (expected_now == KNOWN_OPEN && !passed) begin
      fail($sformatf("gated edge missing (rst_n %0b, path_rate %0b, test_mode %0b, %0d drain edges)",
                     sampled_reset_n, sampled_rate, sampled_test, zero_edges));
    end else if (expected_now == KNOWN_CLOSED && passed) begin
      fail($sformatf("gated edge where the gate is closed (rst_n %0b, path_rate %0b, %0d drain edges)",
                     sampled_reset_n, sampled_rate, zero_edges));
    end

    // Count the first edges of resets that meet a closed gate
    if (reset_into_closed) begin
      if (passed) begin
        reset_first_passed++;
      end else begin
        reset_first_blocked++;
      end
    end

    // Follow the drain after a reset release, which may stop early but never restarts
    if (sampled_reset_n && !sampled_rate && after_reset) begin
      release_edges++;
      if (passed && !sampled_test && release_edges > longest_release) begin
        longest_release = release_edges;
      end
      if (!passed && !sampled_test && expected_now == EITHER && model_enable == EITHER) begin
        model_enable = KNOWN_CLOSED;
      end
    end
  end

  // Stimulus
  // path_rate changes just after a rise, as from a synchronizer flop. rst_n asserts at
  // any point away from the edges and releases just after a rise. Every wait ends after
  // the last edge has been judged.
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    @(negedge clk);
    #1;
  endtask

  task automatic set_rate(bit value);
    @(posedge clk);
    #(CLOCK_TO_OUTPUT_PS);
    path_rate = value;
  endtask

  task automatic at_offset(int offset_ps);
    @(posedge clk);
    #(offset_ps);
  endtask

  function automatic int high_offset();
    return pick(EDGE_MARGIN_PS, high_ps - EDGE_MARGIN_PS);
  endfunction

  function automatic int low_offset();
    return pick(EDGE_MARGIN_PS, low_ps - EDGE_MARGIN_PS) + high_ps;
  endfunction

  task automatic assert_reset(bit in_high_phase);
    at_offset(in_high_phase ? high_offset() : low_offset());
    rst_n = 1'b0;
  endtask

  task automatic release_reset();
    @(posedge clk);
    #(CLOCK_TO_OUTPUT_PS);
    rst_n = 1'b1;
  endtask

  task automatic set_test_mode(bit value, bit in_high_phase);
    at_offset(in_high_phase ? high_offset() : low_offset());
    test_mode = value;
  endtask

  // Window checks on the edge log
  // Edges are numbered from the rise that launched the change, so edge 1 is the first
  // that samples it.
  function automatic int passes(int launch, int first, int last);
    int count;
    count = 0;
    for (int index = launch + first; index <= launch + last; index++) begin
      count += passed_log[index - 1];
    end
    return count;
  endfunction

  function automatic int first_pass(int launch, int last);
    for (int index = 1; index <= last; index++) begin
      if (passed_log[launch + index - 1]) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic expect_count(string what, int value, int expected);
    $display("  %s: %0d, expected %0d", what, value, expected);
    if (value != expected) begin
      fail($sformatf("%s: %0d, expected %0d", what, value, expected));
    end
  endtask

  // Close the gate from any state, with rst_n released and test_mode low
  task automatic close_gate();
    if (path_rate) begin
      set_rate(1'b0);
    end
    wait_edges(2 * DRAIN + 4);
  endtask

  task automatic check_drain();
    int launch;
    $display("phase drain");
    set_rate(1'b1);
    wait_edges(40);
    set_rate(1'b0);
    launch = edge_number;
    wait_edges(4 * DRAIN);
    expect_count("gated edges after path_rate fell", passes(launch, 1, 4 * DRAIN), DRAIN);
    expect_count("gated edges 1 to DRAIN", passes(launch, 1, DRAIN), DRAIN);
  endtask

  task automatic check_restart();
    int launch;
    $display("phase restart");
    close_gate();
    set_rate(1'b1);
    launch = edge_number;
    wait_edges(12);
    expect_count("first gated edge after path_rate rose", first_pass(launch, 12), 2);
    expect_count("gated edges 2 to 12", passes(launch, 2, 12), 11);
  endtask

  // Return the rate after a drain of a given length, then let it drain in full
  task automatic check_return(int hold);
    int launch;
    int stopped;
    $display("phase return after %0d drain edges", hold);
    set_rate(1'b1);
    wait_edges(8);
    set_rate(1'b0);
    launch = edge_number;
    wait_edges(hold - 1);
    set_rate(1'b1);
    wait_edges(10);
    stopped = (hold + 10) - passes(launch, 1, hold + 10);
    expect_count("edges stopped around the return", stopped, (hold >= DRAIN) ? hold - DRAIN + 1 : 0);
    set_rate(1'b0);
    launch = edge_number;
    wait_edges(2 * DRAIN);
    expect_count("gated edges of the following drain", passes(launch, 1, 2 * DRAIN), DRAIN);
  endtask

  task automatic check_pulse();
    int launch;
    $display("phase one-cycle rate pulse");
    close_gate();
    set_rate(1'b1);
    launch = edge_number;
    set_rate(1'b0);
    wait_edges(2 * DRAIN);
    expect_count("first gated edge after the pulse", first_pass(launch, 2 * DRAIN), 2);
    expect_count("gated edges after the pulse", passes(launch, 1, 2 * DRAIN), DRAIN);
  endtask

  // Assert reset into a closed gate and move path_rate while it is held
  task automatic check_reset_closed(bit in_high_phase);
    int    launch;
    string phase_name;
    phase_name = in_high_phase ? "high" : "low";
    $display("phase reset into a closed gate, asserted in the %s phase", phase_name);
    close_gate();
    assert_reset(in_high_phase);
    launch = edge_number;
    wait_edges(1);
    set_rate(1'b1);
    wait_edges(1);
    set_rate(1'b0);
    wait_edges(2);
    release_reset();
    wait_edges(2 * DRAIN + 4);
    expect_count("gated edges 2 to 7 of the reset", passes(launch, 2, 7), 6);
    expect_count("gated edge 8, the first after the release", passes(launch, 8, 8), 1);
  endtask

  task automatic check_reset_drain();
    int launch;
    $display("phase reset during the drain");
    set_rate(1'b1);
    wait_edges(8);
    set_rate(1'b0);
    launch = edge_number;
    wait_edges(DRAIN / 2);
    assert_reset(pick(0, 1));
    wait_edges(DRAIN);
    release_reset();
    wait_edges(2 * DRAIN + 4);
    expect_count("gated edges through the reset", passes(launch, 1, DRAIN / 2 + DRAIN + 3), DRAIN / 2 + DRAIN + 3);
  endtask

  task automatic check_test_mode();
    int launch;
    $display("phase test mode");
    close_gate();
    set_test_mode(1'b1, 1'b1);
    launch = edge_number;
    for (int step = 0; step < 8; step++) begin
      wait_edges(pick(1, DRAIN + 8));
      case (pick(0, 2))
        0: set_rate(!path_rate);
        1: begin
          assert_reset(pick(0, 1));
          wait_edges(pick(1, 6));
          release_reset();
        end
        default: ;
      endcase
    end
    wait_edges(2 * DRAIN + 4);
    expect_count("edges missing after test_mode rose in the high phase",
                 (edge_number - launch) - passes(launch, 1, edge_number - launch), 0);
    expect_count("gated edge in the high phase in which test_mode rose", passes(launch, 0, 0), 0);
    close_gate();
    set_test_mode(1'b0, 1'b1);
    wait_edges(DRAIN);
    set_test_mode(1'b1, 1'b0);
    launch = edge_number;
    wait_edges(DRAIN);
    expect_count("edges missing after test_mode rose in the low phase", DRAIN - passes(launch, 1, DRAIN), 0);
    set_test_mode(1'b0, 1'b0);
    wait_edges(DRAIN);
  endtask

  // Random sequence
  // Runs of path_rate are drawn around the drain length, so that drains end, are cut
  // short and end on their last edge.
  task automatic check_random(int cycles);
    int finish;
    int length;
    int next_report;
    $display("phase random, %0d cycles", cycles);
    finish = edge_number + cycles;
    next_report = edge_number + cycles / 4;
    while (edge_number < finish) begin
      case (pick(0, 9))
        0, 1, 2: length = pick(1, 4);
        3, 4, 5: length = pick(DRAIN - 2, DRAIN + 2);
        default: length = pick(1, 3 * DRAIN);
      endcase
      set_rate(!path_rate);
      wait_edges(length - 1);
      if (pick(0, 7) == 0) begin
        assert_reset(pick(0, 1));
        wait_edges(pick(1, 8));
        release_reset();
      end
      if (pick(0, 11) == 0) begin
        set_test_mode(!test_mode, pick(0, 1));
      end
      if (edge_number >= next_report) begin
        $display("  edge %0d, %0d gated edges, %0d errors", edge_number, gated_edges, errors);
        next_report += cycles / 4;
      end
    end
    if (test_mode) begin
      set_test_mode(1'b0, pick(0, 1));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = (seed == 0) ? 32'h2545_f491 : unsigned'(seed);
    void'(next_random());
    high_ps = pick(380, 507);
    low_ps = PERIOD_PS - high_ps;
    $display("rate_gate_tb: drain %0d, seed %0d, input clock high %0d ps, low %0d ps", DRAIN, seed, high_ps, low_ps);
    running = 1'b1;

    $display("phase power-up reset");
    wait_edges(8);
    release_reset();
    wait_edges(2 * DRAIN + 4);

    check_drain();
    check_restart();
    check_return(1);
    check_return(DRAIN / 2);
    check_return(DRAIN - 1);
    check_return(DRAIN);
    check_return(DRAIN + 1);
    check_pulse();
    check_reset_closed(1'b1);
    check_reset_closed(1'b0);
    check_reset_drain();
    check_test_mode();
    check_random(RANDOM_CYCLES);
    close_gate();

    $display("summary: %0d input edges, %0d gated edges", edge_number, gated_edges);
    $display("  shortest gated high phase %0d ps, low phase %0d ps", shortest_high_ps, shortest_low_ps);
    $display("  first reset edge on a closed gate: %0d passed, %0d stopped", reset_first_passed, reset_first_blocked);
    $display("  longest drain after a reset release: %0d edges", longest_release);
    if (shortest_high_ps != high_ps) begin
      fail("no full gated high phase seen");
    end
    finished = 1'b1;
    $finish;
  end

  // Print the verdict after the simulator's own $finish line, so that a run that ends
  // any other way fails
  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
