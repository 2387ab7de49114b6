// Speed-negotiation window timer testbench

module sn_timers_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMINIT = 1;
  localparam int COMSAS = 2;
  localparam int IDLE = 0;
  localparam int RCDT = 1;
  localparam int SNTT = 2;
  localparam int DONE = 3;

  logic        clk;
  logic        rst_n;
  logic        rate_22g;
  logic        oob_detected;
  logic [1:0]  oob_class;
  logic        align_lock;
  logic [23:0] rcdt_limit;
  logic [23:0] sntt_limit;
  logic [23:0] snlt_limit;
  logic [1:0]  state;
  logic [3:0]  window;
  logic        window_end;
  logic [4:0]  window_result;

  sn_timers dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rate_22g      (rate_22g),
    .oob_detected  (oob_detected),
    .oob_class     (oob_class),
    .align_lock    (align_lock),
    .rcdt_limit    (rcdt_limit),
    .sntt_limit    (sntt_limit),
    .snlt_limit    (snlt_limit),
    .state         (state),
    .window        (window),
    .window_end    (window_end),
    .window_result (window_result)
  );

  int  errors = 0;
  bit  finished = 1'b0;
  real period = 0.888889;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(period / 2.0);
      clk = !clk;
    end
  end

  // Measure every phase in ticks, counting the ticks of each cycle spent in it
  int phase_ticks = 0;
  int last_state = IDLE;
  int ends_seen = 0;
  int locked_ends = 0;
  int last_result = 0;
  bit check_phases = 1'b1;
  int extra_ticks = 0;
  int phases_checked = 0;

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    int limit;
    if (reset_seen && $isunknown({state, window, window_end, window_result})) begin
      fail("output unknown after reset");
    end
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (rst_n) begin
      if (int'(state) != last_state) begin
        limit = (last_state == RCDT) ? int'(rcdt_limit) : int'(sntt_limit);
        if (check_phases && ((last_state == RCDT && int'(state) == SNTT) || (last_state == SNTT && window_end))) begin
          phases_checked++;
          if (phase_ticks < limit || phase_ticks > limit + 2 * (rate_22g ? 8 : 15) + extra_ticks) begin
            fail($sformatf("phase %0d lasted %0d ticks against a limit of %0d", last_state, phase_ticks, limit));
          end
        end
        phase_ticks = 0;
      end
      phase_ticks += rate_22g ? 8 : 15;
      last_state = int'(state);
      if (window_end) begin
        ends_seen++;
        last_result = int'(window_result);
        if (window_result[4]) begin
          locked_ends++;
        end
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic signal_class(int class_found);
    @(negedge clk);
    oob_detected = 1'b1;
    oob_class    = 2'(class_found);
    @(negedge clk);
    oob_detected = 1'b0;
  endtask

  task automatic wait_state(int wanted, int limit_cycles);
    int waited;
    waited = 0;
    while (int'(state) != wanted && waited < limit_cycles) begin
      cycles(1);
      waited++;
    end
    if (int'(state) != wanted) begin
      fail($sformatf("state %0d not reached, still %0d", wanted, state));
    end
  endtask

  task automatic expect_ends(string name, int count, int locked);
    if (ends_seen != count || locked_ends != locked) begin
      fail($sformatf("%s: %0d window ends, %0d locked, expected %0d and %0d", name, ends_seen, locked_ends,
                     count, locked));
    end else begin
      $display("sn_timers_tb: %s passed", name);
    end
    ends_seen = 0;
    locked_ends = 0;
  endtask

  task automatic run_rate(bit fast);
    rate_22g = fast;
    period = fast ? 0.888889 : 1.666667;
    if (fast) begin
      $display("sn_timers_tb: 22.5G");
    end else begin
      $display("sn_timers_tb: 12G");
    end

    // no lock: sixteen windows, then idle
    align_lock = 1'b0;
    signal_class(COMSAS);
    if (int'(state) != RCDT || window != 4'd0) begin
      fail("COMSAS did not start window 0");
    end
    wait_state(IDLE, 16 * (int'(rcdt_limit) + int'(sntt_limit)) / 8 + 200);
    cycles(2);
    expect_ends("sixteen windows without lock", 16, 0);
    if (window != 4'd15 || last_result != 15) begin
      fail($sformatf("last window %0d, result %02h", window, last_result));
    end

    // lock before the lock time of window 3 ends the negotiation there
    signal_class(COMSAS);
    while (!(int'(state) == SNTT && window == 4'd3)) begin
      cycles(1);
    end
    align_lock = 1'b1;
    wait_state(DONE, int'(sntt_limit) / 8 + 20);
    cycles(2);
    expect_ends("lock in window 3", 4, 1);
    if (last_result != 5'h13) begin
      fail($sformatf("window result %02h, expected 13", last_result));
    end
    cycles(int'(sntt_limit) / 8);
    if (int'(state) != DONE) begin
      fail("done state not held");
    end

    // the remaining cases need phases of many cycles
    if (snlt_limit < 24'd100) begin
      signal_class(COMINIT);
      cycles(2);
      ends_seen = 0;
      locked_ends = 0;
      return;
    end

    // lock that comes after the lock time does not count
    align_lock = 1'b0;
    signal_class(COMSAS);
    wait_state(SNTT, int'(rcdt_limit) / 8 + 20);
    cycles((int'(snlt_limit) + 2 * 15) / (fast ? 8 : 15) + 2);
    align_lock = 1'b1;
    wait_state(RCDT, int'(sntt_limit) / 8 + 20);
    cycles(2);
    expect_ends("lock after the lock time", 1, 0);
    if (window != 4'd1) begin
      fail("window 1 not started");
    end

    // lock lost before the lock time does not count either
    wait_state(SNTT, int'(rcdt_limit) / 8 + 20);
    cycles(2);
    align_lock = 1'b0;
    wait_state(RCDT, int'(sntt_limit) / 8 + 20);
    cycles(2);
    expect_ends("lock lost before the lock time", 1, 0);

    // a lock time beyond the end of the phase never comes, so the window is not locked
    snlt_limit = sntt_limit + 24'd100;
    wait_state(SNTT, int'(rcdt_limit) / 8 + 20);
    align_lock = 1'b1;
    wait_state(RCDT, int'(sntt_limit) / 8 + 20);
    cycles(2);
    align_lock = 1'b0;
    snlt_limit = sntt_limit - 24'd500;
    expect_ends("lock time beyond the phase", 1, 0);

    // COMINIT returns to idle at once, in either phase
    signal_class(COMINIT);
    cycles(2);
    if (int'(state) != IDLE) begin
      fail("COMINIT did not return to idle in RCDT");
    end
    signal_class(COMSAS);
    wait_state(SNTT, int'(rcdt_limit) / 8 + 20);
    signal_class(COMINIT);
    cycles(2);
    if (int'(state) != IDLE) begin
      fail("COMINIT did not return to idle in SNTT");
    end
    expect_ends("COMINIT", 0, 0);

    // a new COMSAS restarts at window 0
    signal_class(COMSAS);
    wait_state(SNTT, int'(rcdt_limit) / 8 + 20);
    wait_state(RCDT, int'(sntt_limit) / 8 + 20);
    cycles(5);
    check_phases = 1'b0;
    signal_class(COMSAS);
    cycles(2);
    check_phases = 1'b1;
    if (int'(state) != RCDT || window != 4'd0) begin
      fail("COMSAS did not restart window 0");
    end
    signal_class(COMINIT);
    cycles(2);
    expect_ends("COMSAS restart", 1, 0);
  endtask

  initial begin
    rst_n        = 1'b0;
    rate_22g     = 1'b1;
    oob_detected = 1'b0;
    oob_class    = '0;
    align_lock   = 1'b0;
    rcdt_limit   = 24'd1200;
    sntt_limit   = 24'd2000;
    snlt_limit   = 24'd1500;
    cycles(4);
    rst_n = 1'b1;
    cycles(2);

    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 2) begin
        $display("sn_timers_tb: limits of one tick");
        rcdt_limit = 24'd1;
        sntt_limit = 24'd1;
        snlt_limit = 24'd0;
      end
      run_rate(pass != 1);
    end

    // the rate changes in the middle of a phase, and the ticks still add up
    $display("sn_timers_tb: rate step in a phase");
    rcdt_limit = 24'd4000;
    sntt_limit = 24'd4000;
    snlt_limit = 24'd3000;
    align_lock = 1'b0;
    rate_22g = 1'b1;
    period = 0.888889;
    signal_class(COMSAS);
    cycles(100);
    rate_22g = 1'b0;
    period = 1.666667;
    extra_ticks = 7;
    wait_state(SNTT, 600);
    wait_state(RCDT, 600);
    cycles(2);
    expect_ends("rate step", 1, 0);
    extra_ticks = 0;

    // reset in the middle of a window
    $display("sn_timers_tb: reset");
    cycles(20);
    rst_n = 1'b0;
    cycles(2);
    if (int'(state) != IDLE || window != 4'd0 || window_end) begin
      fail("reset did not clear the timers");
    end
    rst_n = 1'b1;
    last_state = IDLE;
    cycles(10);
    if (int'(state) != IDLE) begin
      fail("timers left idle after reset");
    end
    signal_class(COMSAS);
    wait_state(SNTT, 600);
    signal_class(COMINIT);
    cycles(2);
    expect_ends("first negotiation after reset", 0, 0);

    $display("sn_timers_tb: %0d phase lengths checked", phases_checked);
    if (phases_checked < 100) begin
      fail("too few phases checked");
    end
    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("sn_timers_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
