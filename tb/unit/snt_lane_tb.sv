// Lane partition smoke testbench

module snt_lane_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD = 1.666667;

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
  logic         evt_a_ready;
  logic [63:0]  evt_a_data;
  logic         evt_b_valid;
  logic         evt_b_ready;
  logic [63:0]  evt_b_data;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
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
    .evt_a_ready (evt_a_ready),
    .evt_a_data  (evt_a_data),
    .evt_b_valid (evt_b_valid),
    .evt_b_ready (evt_b_ready),
    .evt_b_data  (evt_b_data),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Clocks: the recovered clocks run 100 ppm fast and 100 ppm slow
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    a_rclk = 1'b0;
    #0.3;
    forever begin
      #(CORE_PERIOD / 2.0 / 1.0001);
      a_rclk = !a_rclk;
    end
  end

  initial begin
    b_rclk = 1'b0;
    #0.7;
    forever begin
      #(CORE_PERIOD / 2.0 / 0.9999);
      b_rclk = !b_rclk;
    end
  end

  always @(posedge core_clk) begin
    timestamp <= timestamp + 32'd15;
  end

  // Line words carry a count, each bit followed by its complement, so that no comma
  // can appear and the aligner keeps its reset offset.
  function automatic logic [19:0] line_word(int count);
    logic [19:0] word;
    for (int i = 0; i < 10; i++) begin
      word[2 * i]     = count[i];
      word[2 * i + 1] = !count[i];
    end
    return word;
  endfunction

  function automatic int line_count(logic [19:0] word);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) begin
      count[i] = word[2 * i];
    end
    return count;
  endfunction

  // Send counts on each side and remember when each entered the west or east
  // input register, the edge after it was driven
  int  a_sent = 0;
  int  b_sent = 0;
  real a_time [1024];
  real b_time [1024];

  always @(negedge a_rclk) begin
    a_rx_word = line_word(a_sent);
    a_time[a_sent % 1024] = $realtime + CORE_PERIOD / 2.0;
    a_sent++;
  end

  always @(negedge b_rclk) begin
    b_rx_word = line_word(b_sent + 512);
    b_time[b_sent % 1024] = $realtime + CORE_PERIOD / 2.0;
    b_sent++;
  end

  // Core cycle count, stable at the falling edge where the checks sample
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Find the phase of a word in the OOB square wave, runs of 8 line bits at 12G, or -1
  function automatic int square_phase(logic [19:0] word);
    logic [19:0] wave;
    for (int phase = 0; phase < 16; phase++) begin
      for (int i = 0; i < 20; i++) begin
        wave[i] = ((phase + i) % 16) < 8;
      end
      if (word == wave) begin
        return phase;
      end
    end
    return -1;
  endfunction

  // Check each transmitted stream. Direction 0 is A to B and 1 is B to A. While the
  // receiving side's mux passes core_clk a non-idle stream is the square wave, and once
  // it passes the recovered clock the counts follow in order within the latency bound.
  // Every idle word is zero.
  bit  checking = 1'b0;
  real latency_high = 0.0;
  int  stream_words [2] = '{0, 0};
  int  stream_last [2] = '{-1, -1};
  int  wave_last [2] = '{-1, -1};
  bit  lock_now [2] = '{1'b0, 1'b0};
  int  handover_cycle [2] = '{-1, -1};

  task automatic check_handover(int direction, bit word_passed, string name);
    int since;
    if (handover_cycle[direction] < 0) begin
      return;
    end
    since = cycle - handover_cycle[direction];

    // words start 19 to 28 cycles after cdr_lock rises
    if (lock_now[direction] && word_passed) begin
      $display("snt_lane_tb: %s passes words %0d cycles after CDR lock", name, since);
      if (since < 19 || since > 28) begin
        fail($sformatf("%s: words started %0d cycles after CDR lock rose, expected 19 to 28", name, since));
      end
      handover_cycle[direction] = -1;

    // words stop 4 to 5 cycles after cdr_lock falls
    end else if (!lock_now[direction] && !word_passed) begin
      $display("snt_lane_tb: %s stops words %0d cycles after CDR lock fell", name, since);
      if (since < 4 || since > 5) begin
        fail($sformatf("%s: words stopped %0d cycles after CDR lock fell, expected 4 to 5", name, since));
      end
      handover_cycle[direction] = -1;

    end else if (since > 40) begin
      fail($sformatf("%s: no handover %0d cycles after CDR lock changed", name, since));
      handover_cycle[direction] = -1;
    end
  endtask

  task automatic check_stream(int direction, input logic [19:0] word, input logic idle, input int offset,
                              ref real sent_time [1024], input string name);
    int  count;
    int  phase;
    real latency;

    // zero word while idle
    if (idle) begin
      if (word != 20'd0) begin
        fail($sformatf("%s: word %05h while idle", name, word));
      end
      check_handover(direction, 1'b0, name);
      stream_last[direction] = -1;
      wave_last[direction] = -1;
      return;
    end

    // square wave, continuous from the previous word
    phase = square_phase(word);
    if (phase >= 0) begin
      check_handover(direction, 1'b0, name);
      if (lock_now[direction] && handover_cycle[direction] < 0) begin
        fail($sformatf("%s: square wave %05h while the recovered clock is passed", name, word));
      end
      if (wave_last[direction] >= 0 && phase != (wave_last[direction] + 4) % 16) begin
        fail($sformatf("%s: square wave phase %0d follows %0d", name, phase, wave_last[direction]));
      end
      stream_last[direction] = -1;
      wave_last[direction] = phase;
      return;
    end
    wave_last[direction] = -1;

    // counts in order
    check_handover(direction, 1'b1, name);
    if (!lock_now[direction] && handover_cycle[direction] < 0) begin
      fail($sformatf("%s: word %05h passed without CDR lock", name, word));
    end
    count = (line_count(word) - offset) & 1023;
    if (stream_last[direction] >= 0 && count != ((stream_last[direction] + 1) & 1023)) begin
      fail($sformatf("%s: count %0d follows %0d", name, count, stream_last[direction]));
    end

    // latency from the input register to the output register
    latency = ($realtime - CORE_PERIOD / 2.0 - sent_time[count]) / CORE_PERIOD;
    if (stream_last[direction] >= 0 && checking) begin
      latency_high = (latency > latency_high) ? latency : latency_high;
      if (latency > 14.0) begin
        fail($sformatf("%s: count %0d took %.2f cycles", name, count, latency));
      end
    end
    stream_last[direction] = count;
    stream_words[direction]++;
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      check_stream(0, b_tx_word, b_tx_idle, 0, a_time, "A to B");
      check_stream(1, a_tx_word, a_tx_idle, 512, b_time, "B to A");
      if (scan_out !== 4'd0) begin
        fail("scan_out not zero");
      end
    end
  end

  // collect the events of side A
  int cdr_events = 0;
  int oob_events = 0;
  int oob_class_seen = 0;

  always @(negedge core_clk) begin
    if (evt_a_valid && evt_a_ready) begin
      $display("snt_lane_tb: event A %016h", evt_a_data);
      if (evt_a_data[63:32] == 32'd0) begin
        fail("event without a timestamp");
      end
      case (int'(evt_a_data[31:28]))
        1: begin
          oob_events++;
          oob_class_seen = int'(evt_a_data[1:0]);
        end
        3: begin
          cdr_events++;
          if (evt_a_data[27:1] != 27'd0) begin
            fail("CDR lock event payload");
          end
        end
        default: begin
        end
      endcase
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // one OOB burst of 960 ticks and a gap, in core cycles of 15 ticks
  task automatic oob_burst(int gap_ticks);
    a_rx_idle = 1'b0;
    cycles(64);
    a_rx_idle = 1'b1;
    cycles(gap_ticks / 15);
  endtask

  function automatic logic [31:0] status_a();
    return lane_status[31:0];
  endfunction

  // Drive side A's electrical idle and check that b_tx_idle follows 3 to 4 cycles later
  task automatic follow_rx_idle(logic value);
    int start;
    a_rx_idle = value;
    start = cycle;
    while (b_tx_idle !== value && cycle - start < 10) begin
      cycles(1);
    end
    if (b_tx_idle !== value || cycle - start < 3 || cycle - start > 4) begin
      fail($sformatf("b_tx_idle %b %0d cycles after a_rx_idle became %b, expected 3 to 4",
                     b_tx_idle, cycle - start, value));
    end
  endtask

  initial begin
    core_rst_n  = 1'b0;
    rate_22g    = 1'b0;
    timestamp   = '0;
    a_cdr_lock  = 1'b0;
    b_cdr_lock  = 1'b0;
    a_rx_idle   = 1'b0;
    b_rx_idle   = 1'b0;
    evt_a_ready = 1'b1;
    evt_b_ready = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    lane_ctrl   = {16'd14175, 16'd4725, 16'd1575, 16'd495, 24'd921600, 24'd983040, 24'd4500000, 5'h1c};
    cycles(20);
    core_rst_n = 1'b1;
    cycles(40);

    // check the OOB square wave on both transmitters before CDR lock
    $display("snt_lane_tb: OOB forwarding before CDR lock");
    if (a_tx_idle || b_tx_idle || square_phase(a_tx_word) < 0 || square_phase(b_tx_word) < 0) begin
      fail($sformatf("no square wave before CDR lock: idle %b %b, words %05h %05h",
                     a_tx_idle, b_tx_idle, a_tx_word, b_tx_word));
    end

    // step side A's electrical idle through to the B transmitter
    follow_rx_idle(1'b1);
    cycles(20);
    follow_rx_idle(1'b0);
    cycles(20);

    // lock both sides and wait for the streams
    $display("snt_lane_tb: CDR lock");
    a_cdr_lock = 1'b1;
    b_cdr_lock = 1'b1;
    lock_now = '{1'b1, 1'b1};
    handover_cycle = '{cycle, cycle};
    cycles(200);
    if (status_a()[1:0] != 2'b11 || lane_status[33:32] != 2'b11) begin
      fail($sformatf("status %08h %08h after lock", status_a(), lane_status[63:32]));
    end
    if (b_tx_idle || a_tx_idle) begin
      fail("streams not running after lock");
    end
    checking = 1'b1;
    cycles(2000);

    // a COMINIT on side A: six bursts with gaps of 2880 ticks
    $display("snt_lane_tb: COMINIT on side A");
    for (int i = 0; i < 6; i++) begin
      oob_burst(2880);
    end
    a_rx_idle = 1'b0;
    cycles(100);
    if (oob_events != 1 || oob_class_seen != 1 || status_a()[5:4] != 2'd1) begin
      fail($sformatf("COMINIT: %0d events, class %0d, status %08h", oob_events, oob_class_seen, status_a()));
    end
    if (status_a()[7:6] != 2'd0) begin
      fail("window timers left idle");
    end

    // side A reset: its stream idles with zero words and restarts
    $display("snt_lane_tb: side A reset");
    checking = 1'b0;
    lane_ctrl[0] = 1'b1;
    cycles(6);
    for (int i = 0; i < 50; i++) begin
      if (!b_tx_idle || b_tx_word != 20'd0 || b_tx_coef != 8'd0) begin
        fail("side A reset did not idle the B transmitter");
      end
      if (a_tx_idle) begin
        fail("side A reset stopped the B to A stream");
      end
      cycles(1);
    end
    lane_ctrl[0] = 1'b0;
    cycles(100);
    if (b_tx_idle) begin
      fail("A to B stream did not restart");
    end
    checking = 1'b1;
    cycles(1000);

    // CDR lock lost on side A
    $display("snt_lane_tb: CDR lock lost on side A");
    a_cdr_lock = 1'b0;
    lock_now[0] = 1'b0;
    handover_cycle[0] = cycle;
    cycles(100);
    if (b_tx_idle || square_phase(b_tx_word) < 0 || status_a()[1:0] != 2'b00) begin
      fail($sformatf("side A after losing lock: status %08h, b_tx_idle %b, word %05h",
                     status_a(), b_tx_idle, b_tx_word));
    end
    if (cdr_events != 2) begin
      fail($sformatf("%0d CDR lock events on side A, expected 2", cdr_events));
    end

    $display("snt_lane_tb: %0d words A to B, %0d B to A", stream_words[0], stream_words[1]);
    $display("FIGURE lane_latency_cycles_max %.2f", latency_high);
    if (stream_words[0] < 2000 || stream_words[1] < 2000) begin
      fail("too few words passed");
    end
    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("snt_lane_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
