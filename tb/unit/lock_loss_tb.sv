// Block lock loss testbench

module lock_loss_tb;

  import snt_code_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD = 0.888889;
  localparam real CODEWORD_TIME = 15.0 * CORE_PERIOD;
  localparam int FIRST_LOCK_LIMIT = 700;
  localparam int RELOCK_LIMIT = 700;
  localparam int SETTLE_CODEWORDS = 8;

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

  // Clocks at 22.5G, side A's recovered clock 100 ppm fast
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

  assign b_rclk = 1'b0;
  assign b_rx_word = '0;

  always @(posedge core_clk) begin
    timestamp <= timestamp + 32'd8;
  end

  // Side A line, one bit a queue entry, bit 0 of each codeword first. Clean filler
  // follows whatever the bench queues, half of it idle codewords.
  bit     line[$];
  longint driven_bits = 0;

  function automatic void send(codeword_t word, int first_bit = 0);
    for (int i = first_bit; i < 300; i++) begin
      line.push_back(word[i]);
    end
  endfunction

  function automatic codeword_t filler();
    if ($urandom_range(0, 1) == 0) begin
      return idle_codeword;
    end
    return make_codeword(random_block(), random_block());
  endfunction

  always @(negedge a_rclk) begin
    while (line.size() < 20) begin
      send(filler());
    end
    for (int i = 0; i < 20; i++) begin
      a_rx_word[i] = line.pop_front();
    end
    driven_bits += 20;
  end

  // Status fields at the lane's port
  function automatic bit block_lock();
    return lane_status[2];
  endfunction

  function automatic int corrected_count();
    return int'(lane_status[79:64]);
  endfunction

  function automatic int failed_count();
    return int'(lane_status[95:80]);
  endfunction

  task automatic codewords(int count);
    repeat (15 * count) @(negedge core_clk);
  endtask

  // Wait until the line is nearly drained and return the position of the next bit queued
  task automatic line_quiet(output longint position);
    while (line.size() > 40) begin
      @(negedge a_rclk);
    end
    position = driven_bits + line.size();
  endtask

  task automatic wait_driven(longint position);
    while (driven_bits <= position) begin
      @(negedge core_clk);
    end
  endtask

  // Codeword helpers
  function automatic bit headers_good(codeword_t word);
    return (word[0] ^ word[1]) && (word[130] ^ word[131]);
  endfunction

  function automatic codeword_t break_header(codeword_t word, int block, logic [1:0] value);
    word[130 * block +: 2] = value;
    return word;
  endfunction

  // Add errors to distinct random symbols from first_symbol up, away from the headers
  function automatic codeword_t add_errors(codeword_t word, int count, int first_symbol);
    bit [29:0] used;
    int        position;
    used = '0;
    used[0] = 1'b1;
    used[13] = 1'b1;
    for (int k = 0; k < count; k++) begin
      do begin
        position = $urandom_range(first_symbol, 29);
      end while (used[position]);
      used[position] = 1'b1;
      word[10 * position +: 10] ^= symbol_t'($urandom_range(1, 1023));
    end
    return word;
  endfunction

  function automatic int verdict(codeword_t word);
    rs_result_t result;
    result = rs_decode(word);
    return int'(result.kind);
  endfunction

  function automatic string verdict_name(int kind);
    case (kind)
      RS_CLEAN: return "clean";
      RS_CORRECTED: return "corrected";
      default: return "uncorrectable";
    endcase
  endfunction

  // A codeword read at the framing held from before a bit was inserted ahead of it
  // (late) or deleted from its start (early)
  function automatic codeword_t late_view(codeword_t previous, codeword_t word);
    return {word[298:0], previous[299]};
  endfunction

  function automatic codeword_t early_view(codeword_t word, codeword_t next);
    return {next[0], word[299:1]};
  endfunction

  // Expected counts of the codewords that must be counted, as sent
  int expect_corrected;
  int expect_failed;

  function automatic void count_as_sent(codeword_t word);
    case (verdict(word))
      RS_CORRECTED: expect_corrected++;
      RS_FAILED: expect_failed++;
      default: begin
      end
    endcase
  endfunction

  // Measure lock changes at the status port
  real loss_time;
  real lock_time;

  task automatic wait_loss(longint deadline_position, string name);
    while (block_lock() && driven_bits <= deadline_position) begin
      @(negedge core_clk);
    end
    if (block_lock()) begin
      fail($sformatf("%s: block lock held", name));
    end
    loss_time = $realtime;
  endtask

  task automatic wait_lock(int limit, string name, output bit locked);
    real start;
    start = $realtime;
    while (!block_lock() && $realtime - start < limit * CODEWORD_TIME) begin
      @(negedge core_clk);
    end
    locked = block_lock();
    lock_time = $realtime;
    if (!locked) begin
      fail($sformatf("%s: no block lock within %0d codewords", name, limit));
    end
  endtask

  // Send two codewords with two symbol errors and one with three between clean ones,
  // and add their verdicts to the expected counts
  task automatic send_known();
    codeword_t word;
    longint    position;
    line_quiet(position);
    send(filler());
    for (int i = 0; i < 3; i++) begin
      word = add_errors(make_codeword(random_block(), idle_block()), (i == 2) ? 3 : 2, 1);
      count_as_sent(word);
      send(word);
      send(filler());
    end
    wait_driven(position + 7 * 300);
  endtask

  // Compare the counts since a baseline with the expected ones, or a range of failed counts
  task automatic check_counts(string name, int corrected_base, int failed_base, int failed_extra);
    int corrected_delta;
    int failed_delta;
    codewords(SETTLE_CODEWORDS);
    corrected_delta = corrected_count() - corrected_base;
    failed_delta = failed_count() - failed_base;
    if (failed_extra == 0) begin
      $display("lock_loss_tb: %s: corrected +%0d, uncorrectable +%0d (expected +%0d and +%0d)", name,
               corrected_delta, failed_delta, expect_corrected, expect_failed);
    end else begin
      $display("lock_loss_tb: %s: corrected +%0d, uncorrectable +%0d (expected +%0d and +%0d to +%0d)", name,
               corrected_delta, failed_delta, expect_corrected, expect_failed, expect_failed + failed_extra);
    end
    if (corrected_delta != expect_corrected || failed_delta < expect_failed
        || failed_delta > expect_failed + failed_extra) begin
      fail($sformatf("%s: FEC_A counted corrected +%0d and uncorrectable +%0d", name, corrected_delta,
                     failed_delta));
    end
  endtask

  // Four bad codewords in a row on a steady line
  task automatic header_loss(int loss);
    codeword_t word;
    longint    position;
    int        corrected_base;
    int        failed_base;
    bit        locked;
    real       relock;

    corrected_base = corrected_count();
    failed_base = failed_count();
    expect_corrected = 0;
    expect_failed = 0;

    // queue a clean lead and the four codewords, header 0 or 1 made 00 or 11
    line_quiet(position);
    send(filler());
    for (int i = 0; i < 4; i++) begin
      word = make_codeword(random_block(), (loss == 1) ? idle_block() : random_block());
      word = break_header(word, (loss + i) % 2, ($urandom_range(0, 1) == 0) ? 2'b00 : 2'b11);
      if (loss == 2) begin
        word = add_errors(word, 1, 1);
      end
      if (loss == 3 && i == 3) begin
        word = add_errors(word, 2, 1);
      end
      count_as_sent(word);
      send(word);
    end
    wait_loss(position + 8 * 300, $sformatf("loss %0d", loss));

    // wait for the lock and count known codewords under it
    wait_lock(RELOCK_LIMIT, $sformatf("loss %0d", loss), locked);
    relock = (lock_time - loss_time) / CODEWORD_TIME;
    $display("lock_loss_tb: loss %0d: block lock regained %.1f codewords after it was lost", loss, relock);
    if (loss == 0) begin
      $display("FIGURE relock_after_header_loss_codewords %.1f", relock);
    end
    if (!locked) begin
      return;
    end
    codewords(2);
    send_known();
    check_counts($sformatf("loss %0d", loss), corrected_base, failed_base, 0);
  endtask

  // One bit inserted or deleted ahead of a codeword. The next four codewords are sent
  // uncorrectable, so none of them may be counted as corrected, and each is drawn again
  // until its view at the old framing has a bad header and is not within two symbols of
  // a codeword, because no receiver could tell that view from a correctable codeword.
  task automatic line_slip(int slip, bit inserted);
    codeword_t lead;
    codeword_t sent [5];
    codeword_t view [4];
    codeword_t split;
    longint    position;
    int        corrected_base;
    int        failed_base;
    bit        usable;
    bit        locked;
    real       relock;
    string     kind;
    string     name;

    kind = "deleted";
    if (inserted) begin
      kind = "inserted";
    end
    name = $sformatf("%s bit %0d", kind, slip);
    corrected_base = corrected_count();
    failed_base = failed_count();
    expect_corrected = 0;
    expect_failed = 0;
    lead = filler();

    // Draw the episode. After an inserted bit the first three are idle codewords with
    // three errors in their second halves. The fourth is an idle codeword whose headers
    // are sent one bit early, plus one error, so its first half read at the old framing
    // is the idle codeword with at most bit 0 wrong.
    do begin
      usable = 1'b1;
      for (int i = 0; i < 4; i++) begin
        if (!inserted) begin
          sent[i] = add_errors(make_codeword(random_block(), random_block()), 3, 1);
        end else if (i < 3) begin
          sent[i] = add_errors(idle_codeword, 3, 16);
        end else begin
          sent[i] = add_errors(break_header(break_header(idle_codeword, 0, 2'b01), 1, 2'b01), 1, 16);
        end
      end
      sent[4] = idle_codeword;
      for (int i = 0; i < 4; i++) begin
        view[i] = inserted ? late_view((i == 0) ? lead : sent[i - 1], sent[i]) : early_view(sent[i], sent[i + 1]);
        if (verdict(sent[i]) != RS_FAILED || headers_good(view[i]) || verdict(view[i]) == RS_CORRECTED) begin
          usable = 1'b0;
        end
      end
    end while (!usable);
    for (int i = 0; i < 4; i++) begin
      $display("lock_loss_tb: %s: codeword %0d %s as sent, %s at the old framing", name, i,
               verdict_name(verdict(sent[i])), verdict_name(verdict(view[i])));
    end
    if (inserted) begin
      split = {sent[3][299:160], view[3][159:0]};
      $display("lock_loss_tb: %s: codeword 3 with words 0 to 7 at the old framing and 8 to 14 as sent is %s",
               name, verdict_name(verdict(split)));
    end

    // queue the lead, the slip and the episode
    line_quiet(position);
    send(lead);
    position += 300;
    if (inserted) begin
      line.push_back(lead[299]);
    end
    for (int i = 0; i < 5; i++) begin
      send(sent[i], (!inserted && i == 0) ? 1 : 0);
    end
    wait_driven(position);
    relock = $realtime;
    wait_loss(position + 8 * 300, name);

    // wait for the lock and count known codewords under it
    wait_lock(RELOCK_LIMIT, name, locked);
    relock = (lock_time - relock) / CODEWORD_TIME;
    $display("lock_loss_tb: %s: block lock regained %.1f codewords after the slip", name, relock);
    if (slip == 0) begin
      $display("FIGURE relock_after_%s_bit_codewords %.1f", kind, relock);
    end
    if (!locked) begin
      return;
    end
    codewords(2);
    send_known();
    check_counts(name, corrected_base, failed_base, 4);
  endtask

  initial begin
    bit locked;

    code_init();
    core_rst_n  = 1'b0;
    rate_22g    = 1'b1;
    timestamp   = '0;
    a_cdr_lock  = 1'b0;
    b_cdr_lock  = 1'b0;
    a_rx_idle   = 1'b0;
    b_rx_idle   = 1'b1;
    evt_a_ready = 1'b1;
    evt_b_ready = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    lane_ctrl   = {16'd14175, 16'd4725, 16'd1575, 16'd495, 24'd921600, 24'd983040, 24'd4500000, 5'h1c};
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // gain block lock on side A
    $display("lock_loss_tb: CDR lock and block lock on side A");
    a_cdr_lock = 1'b1;
    wait_lock(FIRST_LOCK_LIMIT, "first lock", locked);
    if (!locked) begin
      $finish;
    end
    codewords(SETTLE_CODEWORDS);
    if (corrected_count() != 0 || failed_count() != 0) begin
      fail($sformatf("FEC_A %0d corrected, %0d uncorrectable on a clean line", corrected_count(), failed_count()));
    end

    // count known codewords under lock
    $display("lock_loss_tb: known codewords under lock");
    expect_corrected = 0;
    expect_failed = 0;
    send_known();
    check_counts("under lock", 0, 0, 0);

    // lose the lock on bad headers
    for (int loss = 0; loss < 4; loss++) begin
      $display("lock_loss_tb: loss %0d on four bad headers", loss);
      header_loss(loss);
    end

    // Lose it on bits inserted on the line, then on a bit deleted. Each inserted bit
    // moves the framing one offset on, so at most one of the three meets the wrap from
    // offset 19 to 0, which repeats a word phase instead of stepping the offset.
    for (int slip = 0; slip < 3; slip++) begin
      $display("lock_loss_tb: loss on an inserted bit %0d", slip);
      line_slip(slip, 1'b1);
    end
    $display("lock_loss_tb: loss on a deleted bit");
    line_slip(0, 1'b0);

    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("lock_loss_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
