// Receive side unit bench

`timescale 1ns / 1ps

module rx_side_tb;

  import line_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        rate_22g;
  logic [19:0] rx_word;
  logic        wr_valid;
  logic [19:0] wr_word;
  logic        wr_unit_first;
  logic        wr_unit_last;
  logic [40:0] status_word;

  rx_side dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rate_22g      (rate_22g),
    .test_mode     (1'b0),
    .rx_word       (rx_word),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .wr_unit_first (wr_unit_first),
    .wr_unit_last  (wr_unit_last),
    .status_word   (status_word)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Words in line order, each with the tags that the aligner must give it
  typedef struct {
    logic [19:0] bits;
    logic        first;
    logic        last;
  } line_word_t;

  line_word_t sent[3];
  logic [19:0] last_line;
  int          drop_bits;
  int          errors;
  bit          finished;
  int          checked_words;
  int          checked_tags;
  int          lock_age;
  int          lock_drops;
  bit          check_enable;
  bit          unit_seen;
  logic        reset_sampled;

  // report a failed check
  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  typedef enum int {IDLE_BLOCK, TRAIN_BLOCK, DATA_BLOCK} block_kind_t;

  // Stimulus generator, a class so that its routines are compiled once
  class line_source;
    line_word_t pending[$];
    logic       rd_positive;
    int         field_exp[2046];
    int         field_log[1024];
    int         divisor[5];

    // Build 12G dwords with running disparity
    task push_dword(logic [7:0] chars[4], logic [3:0] k, bit deletable);
      logic [9:0] code[4];
      for (int i = 0; i < 4; i++) begin
        code[i] = encode_char(chars[i], k[i], rd_positive);
        rd_positive = disparity_after(code[i], rd_positive);
      end
      pending.push_back('{bits: {code[1], code[0]}, first: deletable, last: 1'b0});
      pending.push_back('{bits: {code[3], code[2]}, first: 1'b0, last: deletable});
    endtask

    task push_align(int kind);
      logic [7:0] chars[4];
      logic [7:0] second;
      second = deletable_second(kind);
      chars = '{K28_5, second, second, second};
      push_dword(chars, 4'b0001, 1'b1);
    endtask

    task push_data_dword();
      logic [7:0] chars[4];
      for (int i = 0; i < 4; i++) begin
        chars[i] = 8'($urandom);
      end
      push_dword(chars, 4'b0000, 1'b0);
    endtask

    task push_train_dword(logic [7:0] request, logic [7:0] inverse);
      logic [7:0] chars[4];
      chars = '{K28_3, request, inverse, D21_5};
      push_dword(chars, 4'b0001, 1'b0);
    endtask

    task push_train_12g(logic [7:0] request, int count);
      for (int i = 0; i < count; i++) begin
        push_train_dword(request, ~request);
        push_align($urandom_range(0, 4));
        push_data_dword();
      end
    endtask

    task push_filler_12g(int count);
      for (int i = 0; i < count; i++) begin
        if ($urandom_range(0, 2) == 0) begin
          push_data_dword();
        end else begin
          push_align($urandom_range(0, 4));
        end
      end
    endtask

    // Build 22.5G codewords; the parity is computed here by long division
    function logic [129:0] make_block(block_kind_t kind, logic [7:0] request);
      logic [129:0] block;
      block = '0;
      case (kind)
        IDLE_BLOCK: block[1:0] = 2'b10;
        TRAIN_BLOCK: begin
          block[1:0] = 2'b10;
          block[9:2] = 8'h4B;
          block[17:10] = request;
          block[25:18] = ~request;
        end
        default: begin
          block[1:0] = 2'b01;
          for (int i = 2; i < 130; i += 32) begin
            block[i +: 32] = $urandom;
          end
        end
      endcase
      return block;
    endfunction

    function int field_multiply(int left, int right);
      if (left == 0 || right == 0) begin
        return 0;
      end
      return field_exp[field_log[left] + field_log[right]];
    endfunction

    function void build_field();
      int value;
      value = 1;
      for (int i = 0; i < 1023; i++) begin
        field_exp[i] = value;
        field_exp[i + 1023] = value;
        field_log[value] = i;
        value = value << 1;
        if (value >= 1024) begin
          value = value ^ 'h409;
        end
      end
      divisor = '{1, 0, 0, 0, 0};
      for (int root = 0; root < 4; root++) begin
        for (int degree = 4; degree > 0; degree--) begin
          divisor[degree] = divisor[degree - 1] ^ field_multiply(divisor[degree], field_exp[root]);
        end
        divisor[0] = field_multiply(divisor[0], field_exp[root]);
      end
    endfunction

    function logic [299:0] encode_codeword(logic [129:0] block0, logic [129:0] block1);
      logic [299:0] codeword;
      int           rest[4];
      int           feedback;
      codeword = '0;
      codeword[129:0] = block0;
      codeword[259:130] = block1;
      rest = '{0, 0, 0, 0};
      for (int symbol = 0; symbol < 26; symbol++) begin
        feedback = int'(codeword[10 * symbol +: 10]) ^ rest[3];
        for (int degree = 3; degree > 0; degree--) begin
          rest[degree] = rest[degree - 1] ^ field_multiply(feedback, divisor[degree]);
        end
        rest[0] = field_multiply(feedback, divisor[0]);
      end
      for (int degree = 0; degree < 4; degree++) begin
        codeword[10 * (26 + degree) +: 10] = 10'(rest[3 - degree]);
      end
      return codeword;
    endfunction

    // Corrupt distinct symbols, in the parity only when asked
    function logic [299:0] corrupt(logic [299:0] codeword, int count, bit parity_only);
      bit used[30];
      int symbol;
      for (int i = 0; i < count; i++) begin
        do begin
          symbol = parity_only ? $urandom_range(26, 29) : $urandom_range(0, 29);
        end while (used[symbol]);
        used[symbol] = 1'b1;
        codeword[10 * symbol +: 10] ^= 10'($urandom_range(1, 1023));
      end
      return codeword;
    endfunction

    task push_codeword(logic [299:0] codeword);
      bit idle;
      idle = (codeword == encode_codeword(make_block(IDLE_BLOCK, 0), make_block(IDLE_BLOCK, 0)));
      for (int i = 0; i < 15; i++) begin
        pending.push_back('{bits: codeword[20 * i +: 20], first: (i == 0), last: idle && (i == 14)});
      end
    endtask

    task push_blocks(block_kind_t kind0, block_kind_t kind1, logic [7:0] request, int symbol_errors,
                               bit parity_only);
      push_codeword(corrupt(encode_codeword(make_block(kind0, request), make_block(kind1, request)),
                            symbol_errors, parity_only));
    endtask

    task push_filler_22g(int count);
      int choice;
      for (int i = 0; i < count; i++) begin
        choice = $urandom_range(0, 3);
        if (choice == 0) begin
          push_blocks(DATA_BLOCK, DATA_BLOCK, 0, 0, 0);
        end else if (choice == 1) begin
          push_blocks(DATA_BLOCK, IDLE_BLOCK, 0, 0, 0);
        end else begin
          push_blocks(IDLE_BLOCK, IDLE_BLOCK, 0, 0, 0);
        end
      end
    endtask
  endclass

  line_source source;

  // Drive one word a cycle, delayed on the line by drop_bits, and check the aligned
  // word whose last bit entered the input register one cycle before. That is the word
  // driven two cycles ago, or three once drop_bits moves its end into the next word.
  always @(negedge clk) begin
    line_word_t next;
    line_word_t due;
    if (source.pending.size() == 0) begin
      if (rate_22g) begin
        source.push_filler_22g(1);
      end else begin
        source.push_align($urandom_range(0, 4));
      end
    end
    next = source.pending.pop_front();
    if (drop_bits == 0) begin
      rx_word <= next.bits;
    end else begin
      rx_word <= 20'((next.bits << drop_bits) | (last_line >> (20 - drop_bits)));
    end
    last_line = next.bits;

    if (lock_age != 0 && !status_word[0]) begin
      lock_drops++;
    end
    lock_age = (rst_n && status_word[0]) ? lock_age + 1 : 0;
    due = (drop_bits == 0) ? sent[1] : sent[2];

    // a unit gets its last tag only if its first word was tagged under lock
    if (check_enable && lock_age >= 2) begin
      if (due.first) begin
        unit_seen = 1'b1;
      end else if (due.last && !unit_seen) begin
        due.last = 1'b0;
      end else if (due.last) begin
        unit_seen = 1'b0;
      end
    end else begin
      unit_seen = 1'b0;
    end
    if (check_enable && lock_age >= 2) begin
      checked_words++;
      if (wr_word !== due.bits) begin
        fail($sformatf("word %05h, expected %05h", wr_word, due.bits));
      end
      if (wr_unit_first !== due.first || wr_unit_last !== due.last) begin
        fail($sformatf("tags %b%b, expected %b%b", wr_unit_first, wr_unit_last, due.first, due.last));
      end
      if (due.first || due.last) begin
        checked_tags++;
      end
    end
    if (reset_sampled && !wr_valid) begin
      fail("wr_valid low out of reset");
    end
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = next;
  end

  // the reset value that the bench last sampled with the clock
  always @(posedge clk) begin
    reset_sampled <= rst_n;
  end

  task automatic drain();
    while (source.pending.size() > 15) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic expect_request(logic [7:0] request, string when);
    repeat (60) @(negedge clk);
    if (status_word[8:1] !== request) begin
      fail($sformatf("%s: request %02h, expected %02h", when, status_word[8:1], request));
    end else begin
      $display("  request %02h %s", request, when);
    end
  endtask

  task automatic expect_drop(int earlier, string when);
    if (lock_drops == earlier) begin
      fail($sformatf("lock not lost %s", when));
    end
  endtask

  task automatic expect_lock(string when);
    int wait_cycles;
    wait_cycles = 0;
    while (!status_word[0] && wait_cycles < 6000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!status_word[0]) begin
      fail($sformatf("no lock %s", when));
    end else begin
      $display("  lock %s after %0d cycles", when, wait_cycles);
    end
  endtask

  task automatic reset_mid_traffic();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (status_word !== '0 || wr_unit_first !== 1'b0 || wr_unit_last !== 1'b0 || wr_valid !== 1'b0) begin
        fail("outputs not cleared in reset");
      end
    end
    rst_n <= 1'b1;
  endtask

  initial begin
    int drops;
    source = new();
    source.build_field();
    errors = 0;
    lock_drops = 0;
    checked_words = 0;
    checked_tags = 0;
    lock_age = 0;
    check_enable = 1'b0;
    last_line = '0;
    rst_n = 1'b0;
    rate_22g = 1'b0;
    drop_bits = 7;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // 12G alignment, tags and requests
    $display("12G: alignment at drop %0d", drop_bits);
    check_enable = 1'b1;
    source.push_filler_12g(12);
    drain();
    expect_lock("at 12G");
    source.push_train_12g(8'h35, 3);
    drain();
    expect_request(8'h00, "after three TRAIN_Tx dwords");
    source.push_train_dword(8'h35, 8'h34);
    source.push_filler_12g(2);
    drain();
    expect_request(8'h00, "after a dword with a wrong ~R");
    source.push_train_12g(8'h35, 1);
    drain();
    expect_request(8'h35, "after the fourth");
    source.push_train_12g(8'h11, 2);
    source.push_train_12g(8'h22, 1);
    source.push_train_12g(8'h11, 2);
    drain();
    expect_request(8'h35, "after a broken run");
    source.push_train_12g(8'h11, 2);
    drain();
    expect_request(8'h11, "after four in a row");

    // 12G loss on commas at another offset
    $display("12G: slip to drop 15");
    check_enable = 1'b0;
    drops = lock_drops;
    drop_bits = 15;
    source.push_filler_12g(30);
    drain();
    expect_drop(drops, "on commas at another offset");
    expect_lock("after the slip");
    check_enable = 1'b1;
    source.push_filler_12g(20);
    drain();

    // reset in mid-traffic
    $display("12G: reset in mid-traffic");
    source.push_filler_12g(40);
    repeat (20) @(negedge clk);
    reset_mid_traffic();
    drain();
    expect_lock("after the reset");
    expect_request(8'h00, "after the reset");

    // 22.5G block lock
    $display("22.5G: block lock at drop 3");
    check_enable = 1'b0;
    drop_bits = 3;
    rate_22g = 1'b1;
    source.push_filler_22g(400);
    expect_lock("at 22.5G");
    check_enable = 1'b1;
    drain();
    source.push_filler_22g(300);
    drain();

    // corrections and failures
    $display("22.5G: FEC counts and TRAIN_Tx blocks");
    source.push_blocks(TRAIN_BLOCK, TRAIN_BLOCK, 8'h5A, 1, 0);
    source.push_blocks(TRAIN_BLOCK, DATA_BLOCK, 8'h5A, 2, 0);
    source.push_blocks(TRAIN_BLOCK, TRAIN_BLOCK, 8'h5A, 3, 1);
    source.push_filler_22g(6);
    drain();
    expect_request(8'h00, "with the fourth block uncorrectable");
    source.push_blocks(IDLE_BLOCK, TRAIN_BLOCK, 8'h5A, 2, 0);
    source.push_filler_22g(6);
    drain();
    expect_request(8'h5A, "after the fourth correctable block");
    for (int i = 0; i < 20; i++) begin
      source.push_blocks(DATA_BLOCK, IDLE_BLOCK, 0, 1 + (i % 2), 0);
    end
    for (int i = 0; i < 5; i++) begin
      source.push_blocks(DATA_BLOCK, DATA_BLOCK, 0, 3, 1);
    end
    source.push_filler_22g(6);
    drain();
    repeat (60) @(negedge clk);
    if (status_word[24:9] !== 16'd23 || status_word[40:25] !== 16'd6) begin
      fail($sformatf("FEC counts %0d corrected, %0d failed, expected 23 and 6", status_word[24:9],
                     status_word[40:25]));
    end else begin
      $display("  FEC counts 23 corrected, 6 failed");
    end

    // loss and new lock at another offset
    $display("22.5G: slip to drop 18");
    check_enable = 1'b0;
    drops = lock_drops;
    drop_bits = 18;
    source.push_filler_22g(20);
    drain();
    expect_drop(drops, "on bad headers");
    source.push_filler_22g(400);
    expect_lock("after the slip");
    drain();
    check_enable = 1'b1;
    source.push_filler_22g(100);
    drain();

    // a reset clears the counts
    $display("22.5G: reset in mid-traffic");
    source.push_filler_22g(60);
    repeat (100) @(negedge clk);
    reset_mid_traffic();
    source.push_filler_22g(400);
    expect_lock("after the reset");
    drain();
    source.push_filler_22g(40);
    drain();

    $display("checked %0d words and %0d tagged words", checked_words, checked_tags);
    if (checked_words < 10000 || checked_tags < 1000) begin
      fail("too few checks");
    end
    finished = 1'b1;
    $finish;
  end

  // Print the verdict after the simulator's own $finish line. A run that ends any
  // other way fails.
  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
