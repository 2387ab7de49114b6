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

  // Check each transmitted stream: counts in order, latency within six cycles plus
  // the occupancy window, zero words while idle
  bit  checking = 1'b0;
  real latency_high = 0.0;
  int  a_to_b_words = 0;
  int  b_to_a_words = 0;
  int  a_last = -1;
  int  b_last = -1;

  task automatic check_stream(input logic [19:0] word, input logic idle, ref int last, ref int words,
                              input int offset, ref real sent_time [1024], input string name);
    int  count;
    real latency;
    if (idle) begin
      if (word != 20'd0) begin
        fail($sformatf("%s: word %05h while idle", name, word));
      end
      last = -1;
      return;
    end
    count = (line_count(word) - offset) & 1023;
    if (last >= 0 && count != ((last + 1) & 1023)) begin
      fail($sformatf("%s: count %0d follows %0d", name, count, last));
    end
    latency = ($realtime - CORE_PERIOD / 2.0 - sent_time[count]) / CORE_PERIOD;
    if (last >= 0 && checking) begin
      latency_high = (latency > latency_high) ? latency : latency_high;
      if (latency > 14.0) begin
        fail($sformatf("%s: count %0d took %.2f cycles", name, count, latency));
      end
    end
    last = count;
    words++;
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      check_stream(b_tx_word, b_tx_idle, a_last, a_to_b_words, 0, a_time, "A to B");
      check_stream(a_tx_word, a_tx_idle, b_last, b_to_a_words, 512, b_time, "B to A");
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

    // no recovered clock passed yet: both transmitters idle
    if (!a_tx_idle || !b_tx_idle) begin
      fail("transmitter active before CDR lock");
    end

    // lock both sides and wait for the streams
    $display("snt_lane_tb: CDR lock");
    a_cdr_lock = 1'b1;
    b_cdr_lock = 1'b1;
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
    cycles(100);
    if (!b_tx_idle || status_a()[1:0] != 2'b00) begin
      fail("side A still passed after losing lock");
    end
    if (cdr_events != 2) begin
      fail($sformatf("%0d CDR lock events on side A, expected 2", cdr_events));
    end

    $display("snt_lane_tb: %0d words A to B, %0d B to A", a_to_b_words, b_to_a_words);
    $display("FIGURE lane_latency_cycles_max %.2f", latency_high);
    if (a_to_b_words < 2000 || b_to_a_words < 2000) begin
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
