// OOB detector testbench

module oob_detect_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMINIT = 1;
  localparam int COMSAS = 2;
  localparam int COMWAKE = 3;

  // SAS burst of 160 OOB intervals, in ticks of 1/9 ns
  localparam int BURST = 960;

  // SAS COMSAS idle of 960 ns, and an idle longer than 0xFFFF ticks
  localparam int SAS_IDLE = 8640;
  localparam int LONG_IDLE = 70000;

  logic        clk;
  logic        rst_n;
  logic        rate_22g;
  logic        rx_idle;
  logic [15:0] idle_min;
  logic [15:0] idle_t1;
  logic [15:0] idle_t2;
  logic [15:0] idle_max;
  logic        detected;
  logic [1:0]  last_class;

  oob_detect dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rate_22g   (rate_22g),
    .rx_idle    (rx_idle),
    .idle_min   (idle_min),
    .idle_t1    (idle_t1),
    .idle_t2    (idle_t2),
    .idle_max   (idle_max),
    .detected   (detected),
    .last_class (last_class)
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

  // collect the detections, with the outputs known from the first reset on
  bit reset_seen = 1'b0;
  int detections = 0;
  int detected_class = 0;

  always @(posedge clk) begin
    if (reset_seen && $isunknown({detected, last_class})) begin
      fail("output unknown after reset");
    end
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (detected) begin
      detections++;
      detected_class = int'(last_class);
    end
  end

  function automatic int step();
    return rate_22g ? 8 : 15;
  endfunction

  // Gaps in the middle of each class. With the reset limits they are the SAS idle
  // times of 960, 2880 and 8640 ticks, near enough.
  int WAKE_GAP;
  int INIT_GAP;
  int SAS_GAP;

  task automatic set_limits(int minimum, int boundary1, int boundary2, int maximum);
    idle_min = 16'(minimum);
    idle_t1  = 16'(boundary1);
    idle_t2  = 16'(boundary2);
    idle_max = 16'(maximum);
    WAKE_GAP = (minimum + boundary1) / 2;
    INIT_GAP = (boundary1 + boundary2) / 2;
    SAS_GAP  = (boundary2 + maximum) / 2;
  endtask

  // Drive the line on the falling edge, so that exactly this many rising edges see it
  task automatic hold_line(bit idle, int cycles);
    @(negedge clk);
    rx_idle = idle;
    repeat (cycles) @(posedge clk);
  endtask

  // Send bursts and gaps given in cycles, each gap followed by a burst
  task automatic send_cycles(int burst_cycles, int gap_cycles, int bursts);
    for (int i = 0; i < bursts; i++) begin
      hold_line(1'b0, burst_cycles);
      if (i != bursts - 1) begin
        hold_line(1'b1, gap_cycles);
      end
    end
    hold_line(1'b1, 4);
  endtask

  task automatic send_ticks(int burst_ticks, int gap_ticks, int bursts);
    send_cycles((burst_ticks + step() / 2) / step(), (gap_ticks + step() / 2) / step(), bursts);
  endtask

  // end the signal with an idle time longer than the last limit
  task automatic rearm();
    hold_line(1'b1, (int'(idle_max) / step()) + 4);
  endtask

  task automatic expect_detections(string name, int count, int class_seen);
    if (detections != count) begin
      fail($sformatf("%s: %0d detections, expected %0d", name, detections, count));
    end else if (count != 0 && detected_class != class_seen) begin
      fail($sformatf("%s: class %0d, expected %0d", name, detected_class, class_seen));
    end else begin
      $display("oob_detect_tb: %s passed", name);
    end
    detections = 0;
  endtask

  task automatic run_rate(bit fast);
    int first_edge;
    rate_22g = fast;
    period = fast ? 0.888889 : 1.666667;
    $display("oob_detect_tb: %s", fast ? "22.5G" : "12G");

    // each signal is found once, after its fourth gap
    send_ticks(BURST, WAKE_GAP, 6);
    expect_detections("COMWAKE", 1, COMWAKE);
    rearm();
    send_ticks(BURST, INIT_GAP, 6);
    expect_detections("COMINIT", 1, COMINIT);
    rearm();
    send_ticks(BURST, SAS_GAP, 6);
    expect_detections("COMSAS", 1, COMSAS);
    if (last_class != 2'(COMSAS)) begin
      fail("last class not held");
    end
    rearm();

    // three gaps are not enough, four are
    send_ticks(BURST, INIT_GAP, 4);
    expect_detections("three gaps", 0, 0);
    rearm();
    send_ticks(BURST, INIT_GAP, 5);
    expect_detections("four gaps", 1, COMINIT);
    rearm();

    // bursts out of range
    send_ticks(400, INIT_GAP, 6);
    expect_detections("short bursts", 0, 0);
    rearm();
    send_ticks(1600, INIT_GAP, 6);
    expect_detections("long bursts", 0, 0);
    rearm();

    // burst length limits, to the cycle
    send_cycles((450 + step() - 1) / step(), INIT_GAP / step(), 6);
    expect_detections("shortest valid burst", 1, COMINIT);
    rearm();
    send_cycles((450 + step() - 1) / step() - 1, INIT_GAP / step(), 6);
    expect_detections("burst one cycle too short", 0, 0);
    rearm();
    send_cycles(1440 / step(), INIT_GAP / step(), 6);
    expect_detections("longest valid burst", 1, COMINIT);
    rearm();
    send_cycles(1440 / step() + 1, INIT_GAP / step(), 6);
    expect_detections("burst one cycle too long", 0, 0);
    rearm();

    // gap limits, to the cycle
    send_cycles(BURST / step(), (int'(idle_min) + step() - 1) / step(), 6);
    expect_detections("shortest COMWAKE gap", 1, COMWAKE);
    rearm();
    send_cycles(BURST / step(), (int'(idle_min) + step() - 1) / step() - 1, 6);
    expect_detections("gap below the minimum", 0, 0);
    rearm();
    send_cycles(BURST / step(), int'(idle_t1) / step(), 6);
    expect_detections("longest COMWAKE gap", 1, COMWAKE);
    rearm();
    send_cycles(BURST / step(), int'(idle_t1) / step() + 1, 6);
    expect_detections("shortest COMINIT gap", 1, COMINIT);
    rearm();
    send_cycles(BURST / step(), int'(idle_t2) / step(), 6);
    expect_detections("longest COMINIT gap", 1, COMINIT);
    rearm();
    send_cycles(BURST / step(), int'(idle_t2) / step() + 1, 6);
    expect_detections("shortest COMSAS gap", 1, COMSAS);
    rearm();
    send_cycles(BURST / step(), int'(idle_max) / step(), 6);
    expect_detections("longest COMSAS gap", 1, COMSAS);
    rearm();
    send_cycles(BURST / step(), int'(idle_max) / step() + 1, 6);
    expect_detections("gap beyond the maximum", 0, 0);
    rearm();

    // A change of class restarts the count. The gap between the two groups is the
    // first of the new class.
    send_ticks(BURST, INIT_GAP, 3);
    hold_line(1'b1, WAKE_GAP / step());
    send_ticks(BURST, WAKE_GAP, 3);
    expect_detections("class change, three gaps after it", 0, 0);
    rearm();
    send_ticks(BURST, INIT_GAP, 3);
    hold_line(1'b1, WAKE_GAP / step());
    send_ticks(BURST, WAKE_GAP, 4);
    expect_detections("class change, four gaps after it", 1, COMWAKE);
    rearm();

    // an invalid burst in the middle restarts the count
    send_ticks(BURST, INIT_GAP, 4);
    hold_line(1'b1, INIT_GAP / step());
    send_ticks(300, INIT_GAP, 1);
    hold_line(1'b1, INIT_GAP / step());
    send_ticks(BURST, INIT_GAP, 4);
    expect_detections("invalid burst in the middle", 0, 0);
    rearm();

    // a signal is reported once until a long idle re-arms the detector
    send_ticks(BURST, INIT_GAP, 10);
    expect_detections("long COMINIT", 1, COMINIT);
    hold_line(1'b1, INIT_GAP / step());
    send_ticks(BURST, WAKE_GAP, 6);
    expect_detections("second signal without re-arm", 0, 0);
    rearm();
    send_ticks(BURST, WAKE_GAP, 6);
    expect_detections("second signal after re-arm", 1, COMWAKE);
    rearm();

    // the detection comes one cycle after the end of the fifth burst
    hold_line(1'b1, 1);
    for (int i = 0; i < 5; i++) begin
      hold_line(1'b0, BURST / step());
      if (i == 4) begin
        first_edge = 0;
        @(negedge clk);
        rx_idle = 1'b1;
        while (!detected && first_edge < 10) begin
          @(negedge clk);
          first_edge++;
        end
        if (first_edge != 1) begin
          fail($sformatf("detection %0d cycles after the burst ended", first_edge));
        end
        repeat (2) @(negedge clk);
      end else begin
        hold_line(1'b1, INIT_GAP / step());
      end
    end
    detections = 0;
    rearm();
  endtask

  // Three COMSAS signals, each followed by an idle time longer than any 16-bit limit
  task automatic send_comsas_with_long_idle(string name);
    for (int signal = 1; signal <= 3; signal++) begin
      send_ticks(BURST, SAS_IDLE, 5);
      hold_line(1'b1, LONG_IDLE / step());
      expect_detections($sformatf("%s, COMSAS signal %0d", name, signal), 1, COMSAS);
    end
  endtask

  // Arm the detector through a gap beyond the reset maximum, whatever the limit in use
  task automatic arm_detector();
    logic [15:0] maximum;
    maximum = idle_max;
    idle_max = 16'd14175;
    rearm();
    idle_max = maximum;
  endtask

  // The duration of a gap must compare as longer than the largest limit, 0xFFFF
  task automatic run_top_limits(bit fast);
    rate_22g = fast;
    period = fast ? 0.888889 : 1.666667;
    $display("oob_detect_tb: %s, OOB_IDLE_MAX at the top of its range", fast ? "22.5G" : "12G");

    // report every signal that a long idle ends
    set_limits(495, 1575, 4725, 'hFFFF);
    arm_detector();
    send_comsas_with_long_idle("maximum 0xFFFF");
    set_limits(495, 1575, 4725, 'hFFF0);
    arm_detector();
    send_comsas_with_long_idle("maximum 0xFFF0");

    // find the longest COMSAS gap to the cycle
    set_limits(495, 1575, 4725, 'hFFFF);
    arm_detector();
    send_cycles(BURST / step(), int'(idle_max) / step(), 6);
    expect_detections("longest COMSAS gap below 0xFFFF", 1, COMSAS);
    arm_detector();
    send_cycles(BURST / step(), int'(idle_max) / step() + 1, 6);
    expect_detections("gap beyond 0xFFFF", 0, 0);

    // Re-arm after a gap beyond 0xFFFF but not after one at the maximum. Each signal
    // already ends with four idle cycles, which count toward the gap.
    arm_detector();
    send_ticks(BURST, SAS_IDLE, 5);
    expect_detections("signal before a gap at 0xFFFF", 1, COMSAS);
    hold_line(1'b1, int'(idle_max) / step() - 4);
    send_ticks(BURST, SAS_IDLE, 5);
    expect_detections("signal after a gap at 0xFFFF", 0, 0);
    hold_line(1'b1, int'(idle_max) / step() + 1 - 4);
    send_ticks(BURST, SAS_IDLE, 5);
    expect_detections("signal after a gap beyond 0xFFFF", 1, COMSAS);
    rearm();
  endtask

  initial begin
    period   = 0.888889;
    rst_n    = 1'b0;
    rx_idle  = 1'b1;
    rate_22g = 1'b1;
    set_limits(495, 1575, 4725, 14175);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // both rates with the reset limits, then other limits at 22.5G
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 2) begin
        $display("oob_detect_tb: changed limits");
        set_limits(1000, 2000, 3000, 9000);
      end
      run_rate(pass != 1);
    end

    // reset in the middle of a signal
    $display("oob_detect_tb: reset in the middle of a signal");
    send_ticks(BURST, INIT_GAP, 4);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    if (last_class != 2'd0 || detected) begin
      fail("reset did not clear the detector");
    end
    rst_n = 1'b1;
    send_ticks(BURST, INIT_GAP, 3);
    expect_detections("count cleared by reset", 0, 0);
    rearm();
    send_ticks(BURST, INIT_GAP, 6);
    expect_detections("first signal after reset", 1, COMINIT);
    rearm();

    // limits at the top of the 16-bit range, at both rates
    run_top_limits(1'b1);
    run_top_limits(1'b0);

    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("oob_detect_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
