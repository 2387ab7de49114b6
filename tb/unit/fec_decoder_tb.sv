// FEC decoder unit testbench

module fec_decoder_tb;

  localparam int LATENCY = 38;
  localparam int CODEWORDS = 6000;
  localparam int MAX_CYCLES = 160000;
  localparam int RESET_CYCLES = 3;
  localparam int KINDS = 10;
  localparam int NEAR_DISTANCE_TWO = 4;
  localparam int NEAR_DISTANCE_ONE = 5;
  localparam int RANDOM_FOUR = 6;
  localparam int HIDDEN_FOUR = 7;
  localparam int SINGLE_HIDDEN_FOUR = 8;
  localparam int DOUBLE_ROOT = 9;

  // GF(2^10) by log and antilog tables, x^10 + x^3 + 1
  int antilog_table [2046];
  int log_table [1024];

  function automatic void build_tables();
    int value;
    value = 1;
    for (int i = 0; i < 1023; i++) begin
      antilog_table[i] = value;
      antilog_table[i + 1023] = value;
      log_table[value] = i;
      value = value << 1;
      if ((value & 'h400) != 0) begin
        value = value ^ 'h409;
      end
    end
  endfunction

  function automatic int gf_multiply(int left, int right);
    if (left == 0 || right == 0) begin
      return 0;
    end
    return antilog_table[log_table[left] + log_table[right]];
  endfunction

  function automatic int gf_inverse(int value);
    return antilog_table[1023 - log_table[value]];
  endfunction

  function automatic int gf_divide(int numerator, int denominator);
    return gf_multiply(numerator, gf_inverse(denominator));
  endfunction

  function automatic int alpha_power(int exponent);
    int reduced;
    reduced = exponent % 1023;
    if (reduced < 0) begin
      reduced = reduced + 1023;
    end
    return antilog_table[reduced];
  endfunction

  // locator of position j, whose symbol has degree 29 - j
  function automatic int locator(int position);
    return alpha_power(29 - position);
  endfunction

  // random numbers, xorshift64
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic int random_symbol_nonzero();
    return 1 + int'(random_below(1023));
  endfunction

  // generator g(x) = (x - a^0)(x - a^1)(x - a^2)(x - a^3), g[4] = 1
  int generator [5];

  function automatic void build_generator();
    int next [5];
    generator = '{1, 0, 0, 0, 0};
    for (int root = 0; root < 4; root++) begin
      for (int i = 0; i < 5; i++) begin
        next[i] = gf_multiply(generator[i], alpha_power(root));
        if (i > 0) begin
          next[i] = next[i] ^ generator[i - 1];
        end
      end
      generator = next;
    end
  endfunction

  // systematic encoder, parity = M(x) x^4 mod g(x)
  function automatic void encode(ref int codeword [30]);
    int remainder [4];
    int feedback;
    remainder = '{0, 0, 0, 0};
    for (int j = 0; j < 26; j++) begin
      feedback = codeword[j] ^ remainder[3];
      for (int i = 3; i > 0; i--) begin
        remainder[i] = remainder[i - 1] ^ gf_multiply(feedback, generator[i]);
      end
      remainder[0] = gf_multiply(feedback, generator[0]);
    end
    for (int i = 0; i < 4; i++) begin
      codeword[26 + i] = remainder[3 - i];
    end
  endfunction

  function automatic void syndromes_of(ref int received [30], ref int syndrome [4]);
    for (int i = 0; i < 4; i++) begin
      syndrome[i] = 0;
      for (int j = 0; j < 30; j++) begin
        syndrome[i] = syndrome[i] ^ gf_multiply(received[j], alpha_power(i * (29 - j)));
      end
    end
  endfunction

  // Bounded-distance reference: search every error pattern of weight 1 and 2 whose
  // syndromes match. A match is unique because the code has distance 5.
  int model_output [30];
  int model_corrected;
  bit model_failed;
  int syndrome [4];

  function automatic void model_decode(ref int received [30]);
    int match_count;
    int value;
    int first_value;
    int second_value;
    int x1;
    int x2;
    syndromes_of(received, syndrome);
    model_output = received;
    model_corrected = 0;
    model_failed = 0;
    if (syndrome[0] == 0 && syndrome[1] == 0 && syndrome[2] == 0 && syndrome[3] == 0) begin
      return;
    end
    match_count = 0;

    // single errors
    for (int p = 0; p < 30; p++) begin
      x1 = locator(p);
      value = syndrome[0];
      if (value != 0
          && syndrome[1] == gf_multiply(value, x1)
          && syndrome[2] == gf_multiply(value, gf_multiply(x1, x1))
          && syndrome[3] == gf_multiply(value, gf_multiply(x1, gf_multiply(x1, x1)))) begin
        match_count++;
        model_output = received;
        model_output[p] = model_output[p] ^ value;
        model_corrected = 1;
      end
    end

    // double errors, values from S0 and S1, checked on S2 and S3
    for (int p = 0; p < 30; p++) begin
      for (int q = p + 1; q < 30; q++) begin
        x1 = locator(p);
        x2 = locator(q);
        first_value = gf_divide(syndrome[1] ^ gf_multiply(syndrome[0], x2), x1 ^ x2);
        second_value = syndrome[0] ^ first_value;
        if (first_value != 0 && second_value != 0
            && syndrome[2] == (gf_multiply(first_value, gf_multiply(x1, x1)) ^ gf_multiply(second_value, gf_multiply(x2, x2)))
            && syndrome[3] == (gf_multiply(first_value, gf_multiply(x1, gf_multiply(x1, x1)))
                               ^ gf_multiply(second_value, gf_multiply(x2, gf_multiply(x2, x2))))) begin
          match_count++;
          model_output = received;
          model_output[p] = model_output[p] ^ first_value;
          model_output[q] = model_output[q] ^ second_value;
          model_corrected = 2;
        end
      end
    end

    if (match_count > 1) begin
      fail($sformatf("reference found %0d codewords within distance 2", match_count));
    end
    if (match_count == 0) begin
      model_output = received;
      model_corrected = 0;
      model_failed = 1;
    end
  endfunction

  // random distinct positions
  int positions [5];

  function automatic void pick_positions(int count);
    bit taken [30];
    int candidate;
    taken = '{default: 0};
    for (int i = 0; i < count; i++) begin
      do begin
        candidate = int'(random_below(30));
      end while (taken[candidate]);
      taken[candidate] = 1;
      positions[i] = candidate;
    end
  endfunction

  // The word on the first count positions with w_k = c / prod(X_k + X_l) over l != k.
  // Its syndromes S_i for i < count - 1 are zero and S_(count-1) is c, so five
  // positions give a codeword of weight 5, and four give a word that only S3 sees.
  int null_word [30];

  function automatic void build_null_word(int count);
    int product;
    int scale;
    scale = random_symbol_nonzero();
    null_word = '{default: 0};
    for (int k = 0; k < count; k++) begin
      product = 1;
      for (int l = 0; l < count; l++) begin
        if (l != k) begin
          product = gf_multiply(product, locator(positions[k]) ^ locator(positions[l]));
        end
      end
      null_word[positions[k]] = gf_divide(scale, product);
    end
  endfunction

  // stimulus and expected output, one entry per cycle
  bit          stream_reset [MAX_CYCLES];
  bit          stream_valid [MAX_CYCLES];
  bit          stream_first [MAX_CYCLES];
  logic [19:0] stream_word [MAX_CYCLES];
  bit          expect_valid [MAX_CYCLES];
  bit          expect_first [MAX_CYCLES];
  logic [19:0] expect_word [MAX_CYCLES];
  bit          expect_done [MAX_CYCLES];
  int          expect_corrected [MAX_CYCLES];
  bit          expect_failed [MAX_CYCLES];
  int          cycles;
  int          errors;

  // Report the first few mismatches in full and count the rest.
  function automatic void fail(string message);
    if (errors < 20) begin
      $display("ERROR: %s", message);
    end
    errors++;
  endfunction

  function automatic logic [19:0] pack_word(ref int symbols [30], input int word_index);
    return {10'(symbols[2 * word_index + 1]), 10'(symbols[2 * word_index])};
  endfunction

  function automatic void push_idle(bit reset);
    stream_reset[cycles] = reset;
    stream_valid[cycles] = 0;
    stream_first[cycles] = random_below(4) == 0;
    stream_word[cycles] = 20'(random_below(1 << 20));
    expect_valid[cycles] = 0;
    expect_first[cycles] = 0;
    expect_word[cycles] = '0;
    expect_done[cycles] = 0;
    expect_corrected[cycles] = 0;
    expect_failed[cycles] = 0;
    cycles++;
  endfunction

  function automatic void push_word(bit first, logic [19:0] word, logic [19:0] expected);
    stream_reset[cycles] = 0;
    stream_valid[cycles] = 1;
    stream_first[cycles] = first;
    stream_word[cycles] = word;
    expect_valid[cycles] = 1;
    expect_first[cycles] = first;
    expect_word[cycles] = expected;
    expect_done[cycles] = 0;
    expect_corrected[cycles] = 0;
    expect_failed[cycles] = 0;
    cycles++;
  endfunction

  // Nothing that enters within LATENCY cycles before a reset edge comes out.
  function automatic void clear_before_reset(int reset_cycle);
    for (int n = reset_cycle - (LATENCY - 1); n <= reset_cycle; n++) begin
      if (n >= 0) begin
        expect_valid[n] = 0;
        expect_first[n] = 0;
        expect_done[n] = 0;
      end
    end
  endfunction

  int count_by_kind [KINDS];
  int count_failed_by_cause [4];
  int count_corrected [3];
  int count_failed;
  int count_miscorrected;
  int count_partial;
  int count_resets;

  function automatic void add_random_errors(ref int received [30], input int count);
    pick_positions(count);
    for (int i = 0; i < count; i++) begin
      received[positions[i]] = received[positions[i]] ^ random_symbol_nonzero();
    end
  endfunction

  function automatic int determinant(ref int syndromes [4]);
    return gf_multiply(syndromes[1], syndromes[1]) ^ gf_multiply(syndromes[0], syndromes[2]);
  endfunction

  function automatic int linear_term(ref int syndromes [4]);
    return gf_multiply(syndromes[1], syndromes[2]) ^ gf_multiply(syndromes[0], syndromes[3]);
  endfunction

  // Sort an uncorrectable word by the check that must reject it: S0 = 0 under a zero
  // determinant, a failed single-error consistency check, a locator with no x term
  // (a double root), or roots that are missing or outside the 30 positions.
  function automatic int failure_cause();
    if (determinant(syndrome) == 0) begin
      return (syndrome[0] == 0) ? 0 : 1;
    end
    return (linear_term(syndrome) == 0) ? 2 : 3;
  endfunction

  function automatic void build_stream();
    int sent [30];
    int received [30];
    int check [4];
    int kind;
    int error_count;
    int cut_at;
    int start;
    int draw;
    int gap;

    cycles = 0;
    for (int i = 0; i < 8; i++) begin
      push_idle(1);
    end
    for (int i = 0; i < 4; i++) begin
      push_idle(0);
    end

    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      // encode a random message
      for (int j = 0; j < 26; j++) begin
        sent[j] = int'(random_below(1024));
      end
      encode(sent);
      syndromes_of(sent, check);
      if (check[0] != 0 || check[1] != 0 || check[2] != 0 || check[3] != 0) begin
        fail("encoder output has non-zero syndromes");
      end

      // add errors of one kind
      draw = int'(random_below(200));
      if (draw < 40) begin
        kind = 0;
      end else if (draw < 80) begin
        kind = 1;
      end else if (draw < 130) begin
        kind = 2;
      end else if (draw < 164) begin
        kind = 3;
      end else if (draw < 178) begin
        kind = NEAR_DISTANCE_TWO;
      end else if (draw < 186) begin
        kind = NEAR_DISTANCE_ONE;
      end else if (draw < 191) begin
        kind = RANDOM_FOUR;
      end else if (draw < 194) begin
        kind = HIDDEN_FOUR;
      end else if (draw < 197) begin
        kind = SINGLE_HIDDEN_FOUR;
      end else begin
        kind = DOUBLE_ROOT;
      end
      count_by_kind[kind]++;
      received = sent;
      case (kind)
        NEAR_DISTANCE_TWO, NEAR_DISTANCE_ONE: begin
          // Three or four symbols of a weight-5 codeword leave the word within
          // distance 2 or 1 of another codeword.
          error_count = (kind == NEAR_DISTANCE_TWO) ? 3 : 4;
          pick_positions(5);
          build_null_word(5);
          syndromes_of(null_word, check);
          if (check[0] != 0 || check[1] != 0 || check[2] != 0 || check[3] != 0) begin
            fail("weight-5 word is not a codeword");
          end
          for (int i = 0; i < error_count; i++) begin
            received[positions[i]] = received[positions[i]] ^ null_word[positions[i]];
          end
        end
        HIDDEN_FOUR, SINGLE_HIDDEN_FOUR: begin
          // Errors that only S3 sees, alone (S0 = 0) or after one plain error, so
          // that S0 to S2 look like a single error that S3 then contradicts.
          error_count = (kind == HIDDEN_FOUR) ? 4 : 5;
          pick_positions(5);
          build_null_word(4);
          for (int i = 0; i < 4; i++) begin
            received[positions[i]] = received[positions[i]] ^ null_word[positions[i]];
          end
          if (kind == SINGLE_HIDDEN_FOUR) begin
            received[positions[4]] = received[positions[4]] ^ random_symbol_nonzero();
          end
        end
        DOUBLE_ROOT: begin
          // Draw three errors until S1 S2 = S0 S3 with S1^2 != S0 S2, which gives
          // a locator with no x term.
          error_count = 3;
          do begin
            received = sent;
            add_random_errors(received, error_count);
            syndromes_of(received, check);
          end while (!(linear_term(check) == 0 && determinant(check) != 0));
        end
        default: begin
          error_count = (kind == RANDOM_FOUR) ? 4 : kind;
          add_random_errors(received, error_count);
        end
      endcase

      // reference decode, which must restore what was sent up to two errors
      model_decode(received);
      if (error_count <= 2 && (model_output != sent || model_corrected != error_count || model_failed)) begin
        fail($sformatf("reference decode of codeword %0d with %0d errors is wrong", codeword, error_count));
      end
      if (kind == NEAR_DISTANCE_TWO && (model_failed || model_corrected != 2)) begin
        fail($sformatf("reference missed the codeword at distance 2 (codeword %0d)", codeword));
      end
      if (kind == NEAR_DISTANCE_ONE && (model_failed || model_corrected != 1)) begin
        fail($sformatf("reference missed the codeword at distance 1 (codeword %0d)", codeword));
      end

      // mostly whole codewords back to back, some cut by a lost lock, a realignment
      // or a reset
      draw = int'(random_below(1000));
      cut_at = 15;
      if (codeword == CODEWORDS / 3 || codeword == 2 * CODEWORDS / 3) begin
        cut_at = int'(random_below(15));
      end else if (draw < 70) begin
        cut_at = 1 + int'(random_below(14));
      end
      start = cycles;
      for (int k = 0; k < cut_at; k++) begin
        push_word(k == 0, pack_word(received, k), pack_word(received, k));
      end
      if (cut_at == 15) begin
        for (int k = 0; k < 15; k++) begin
          expect_word[start + k] = pack_word(model_output, k);
        end
        expect_done[start] = 1;
        expect_corrected[start] = model_corrected;
        expect_failed[start] = model_failed;
        count_corrected[model_corrected]++;
        count_failed += model_failed;
        if (model_failed) begin
          count_failed_by_cause[failure_cause()]++;
        end
        count_miscorrected += (!model_failed && model_output != sent);
      end else begin
        count_partial++;
      end

      if (codeword == CODEWORDS / 3 || codeword == 2 * CODEWORDS / 3) begin
        // reset in mid-traffic, then a codeword in the first cycle after it
        count_resets++;
        for (int i = 0; i < RESET_CYCLES; i++) begin
          clear_before_reset(cycles);
          push_idle(1);
        end
      end else if (cut_at < 15 && draw < 35) begin
        // lost lock, with some words outside any frame after it
        gap = 1 + int'(random_below(4));
        for (int i = 0; i < gap; i++) begin
          push_idle(0);
        end
        gap = int'(random_below(8));
        for (int i = 0; i < gap; i++) begin
          push_word(0, 20'(random_below(1 << 20)), '0);
          expect_word[cycles - 1] = stream_word[cycles - 1];
        end
      end else if (cut_at == 15 && draw > 950) begin
        // idle gap between codewords
        gap = 1 + int'(random_below(4));
        for (int i = 0; i < gap; i++) begin
          push_idle(0);
        end
      end
    end

    for (int i = 0; i < LATENCY + 4; i++) begin
      push_idle(0);
    end
  endfunction

  // device under test
  logic        clk;
  logic        rst;
  logic        in_valid;
  logic        in_first;
  logic [19:0] in_word;
  logic        out_valid;
  logic        out_first;
  logic [19:0] out_word;
  logic        cw_done;
  logic [1:0]  cw_corrected;
  logic        cw_failed;

  fec_decoder dut (
    .clk          (clk),
    .free_clk     (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_word      (in_word),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_word     (out_word),
    .cw_done      (cw_done),
    .cw_corrected (cw_corrected),
    .cw_failed    (cw_failed)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // compare one output cycle against the entry LATENCY cycles before it
  int done_seen;
  bit finished;

  function automatic void check_cycle(int cycle);
    int n;
    n = cycle - LATENCY;
    if (n < 0) begin
      if (out_valid || cw_done) begin
        fail($sformatf("cycle %0d: output before any input could reach it", cycle));
      end
      return;
    end
    if (out_valid != expect_valid[n] || out_first != expect_first[n]) begin
      fail($sformatf("cycle %0d: valid/first %0b%0b, expected %0b%0b", cycle, out_valid, out_first,
               expect_valid[n], expect_first[n]));
    end
    if (expect_valid[n] && out_word !== expect_word[n]) begin
      fail($sformatf("cycle %0d: word %05h, expected %05h (sent %05h)", cycle, out_word, expect_word[n],
               stream_word[n]));
    end
    if (cw_done != expect_done[n]) begin
      fail($sformatf("cycle %0d: cw_done %0b, expected %0b", cycle, cw_done, expect_done[n]));
    end
    if (expect_done[n] && (int'(cw_corrected) != expect_corrected[n] || cw_failed != expect_failed[n])) begin
      fail($sformatf("cycle %0d: corrected %0d failed %0b, expected %0d %0b", cycle, cw_corrected, cw_failed,
               expect_corrected[n], expect_failed[n]));
    end
    done_seen += cw_done;
  endfunction

  initial begin
    int seed;
    int expected_done;
    errors = 0;
    done_seen = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ longint'(seed);
    end
    build_tables();
    build_generator();
    $display("fec_decoder_tb: generator %0d %0d %0d %0d %0d", generator[4], generator[3], generator[2],
             generator[1], generator[0]);
    build_stream();
    expected_done = 0;
    for (int n = 0; n < cycles; n++) begin
      expected_done += expect_done[n];
    end
    $display("fec_decoder_tb: %0d codewords over %0d cycles, %0d cut short, %0d resets", CODEWORDS, cycles,
             count_partial, count_resets);
    $display("fec_decoder_tb: kinds 0e %0d, 1e %0d, 2e %0d, 3e %0d, 3e near %0d, 4e near %0d, 4e %0d",
             count_by_kind[0], count_by_kind[1], count_by_kind[2], count_by_kind[3],
             count_by_kind[NEAR_DISTANCE_TWO], count_by_kind[NEAR_DISTANCE_ONE], count_by_kind[RANDOM_FOUR]);
    $display("fec_decoder_tb: kinds 4e S3 only %0d, 5e single and S3 only %0d, 3e double root %0d",
             count_by_kind[HIDDEN_FOUR], count_by_kind[SINGLE_HIDDEN_FOUR], count_by_kind[DOUBLE_ROOT]);
    $display("fec_decoder_tb: failures expected by cause: S0 zero %0d, single check %0d, double root %0d, roots %0d",
             count_failed_by_cause[0], count_failed_by_cause[1], count_failed_by_cause[2],
             count_failed_by_cause[3]);
    for (int cause = 0; cause < 4; cause++) begin
      if (count_failed_by_cause[cause] == 0) begin
        fail($sformatf("no uncorrectable codeword of cause %0d", cause));
      end
    end

    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_word = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_cycle(cycle);
      rst = stream_reset[cycle];
      in_valid = stream_valid[cycle];
      in_first = stream_first[cycle];
      in_word = stream_word[cycle];
      if (cycle % 20000 == 0) begin
        $display("fec_decoder_tb: cycle %0d, %0d codewords decoded, %0d errors", cycle, done_seen, errors);
      end
    end

    $display("fec_decoder_tb: %0d codewords decoded, reference outcomes %0d clean, %0d with one fix, %0d with two, %0d failed",
             done_seen, count_corrected[0] - count_failed, count_corrected[1], count_corrected[2], count_failed);
    $display("fec_decoder_tb: %0d of them decoded to another codeword, as bounded-distance decoding must",
             count_miscorrected);
    if (done_seen != expected_done) begin
      fail($sformatf("%0d codewords decoded, expected %0d", done_seen, expected_done));
    end
    finished = 1;
    $finish;
  end

  // Print the verdict last, after the simulator's own $finish line. A run that ends
  // any other way fails.
  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("fec_decoder_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
