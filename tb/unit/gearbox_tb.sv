// Gearbox unit testbench

`timescale 1ps / 1ps

module gearbox_tb;

  localparam int PERIOD_PS = 888;
  localparam int CLOCK_TO_OUTPUT_PS = 30;
  localparam int WORDS = 15;
  localparam int BLOCK_BITS = 130;
  localparam int CHUNKS = 13;
  localparam int DRAIN = 64;
  localparam int ERROR_LIMIT = 20;

  // Edges from a word at the input to its bits on block_data, and from the last word
  // of a block to block_valid. The specification gives only the whole monitor path's
  // latency, so the gearbox's two register stages are taken from the design.
  localparam int LATENCY = 2;

  logic         free_clk = 1'b0;
  logic         clk;
  logic         fec_on = 1'b1;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [19:0]  in_word = '0;
  logic         in_failed = 1'b0;
  logic         block_valid;
  logic [129:0] block_data;
  logic         block_failed;

  // FEC path clock, stopped after a drain as at 12G
  clock_gate u_fec_gate (
    .clk         (free_clk),
    .enable      (fec_on),
    .test_enable (1'b0),
    .gated_clk   (clk)
  );

  gearbox dut (
    .clk          (clk),
    .free_clk     (free_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_word      (in_word),
    .in_failed    (in_failed),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_failed (block_failed)
  );

  always begin
    #(PERIOD_PS / 2);
    free_clk = ~free_clk;
  end

  int clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  int          seed = 1;
  int          cycles = 300000;
  int unsigned random_state = 1;
  int          errors = 0;
  int          cycle = 0;
  bit          finished = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference model
  // Word k of a codeword holds codeword bits 20k+19:20k. Block 0 is codeword bits
  // 129:0 and block 1 is bits 259:130, so block 0 takes words 0 to 5 and the low half
  // of word 6, block 1 the high half of word 6 and words 7 to 12, and words 13 and 14
  // are parity. Block 0 is on block_data in the cycle after word 6, so the high half
  // of word 6 can reach block bits 9:0 no earlier than with word 7, and it is
  // expected there. A codeword arrives in 15 consecutive words. A cycle with in_valid
  // low ends a codeword early, and valid words without a first word belong to no
  // codeword. A first word always starts a new codeword. The failed flag of a
  // codeword is in_failed with its first word, as the decoder raises its result with
  // that word, and both blocks carry it.
  logic [129:0] expected_data = '0;
  logic [129:0] known = '0;
  bit           expected_valid = 1'b0;
  int           expected_block = 0;
  bit           expected_failed = 1'b0;

  logic [129:0] pending_mask [LATENCY - 1];
  logic [129:0] pending_data [LATENCY - 1];
  int           pending_block [LATENCY - 1];
  bit           pending_failed [LATENCY - 1];

  bit           codeword_active = 1'b0;
  int           next_index = 0;
  bit           codeword_failed = 1'b0;
  logic [9:0]   word6_high = '0;

  // Inputs as the last clock edge sampled them
  bit           applied_valid = 1'b0;
  bit           applied_first = 1'b0;
  logic [19:0]  applied_word = '0;
  bit           applied_failed = 1'b0;
  bit           applied_reset_n = 1'b0;

  function automatic void model_edge();
    logic [129:0] mask;
    logic [129:0] data;
    int           index;

    // Retire the oldest write
    // A reset edge clears block_valid. Bits that a reset edge would write are left
    // unknown, because the specification has data registers reset, which these are not.
    if (applied_reset_n) begin
      expected_data = (expected_data & ~pending_mask[0]) | (pending_data[0] & pending_mask[0]);
      known = known | pending_mask[0];
    end else begin
      known = known & ~pending_mask[0];
    end
    expected_valid = applied_reset_n && pending_block[0] >= 0;
    expected_block = pending_block[0];
    expected_failed = pending_failed[0];
    for (int stage = 0; stage < LATENCY - 2; stage++) begin
      pending_mask[stage] = pending_mask[stage + 1];
      pending_data[stage] = pending_data[stage + 1];
      pending_block[stage] = pending_block[stage + 1];
      pending_failed[stage] = pending_failed[stage + 1];
    end
    pending_mask[LATENCY - 2] = '0;
    pending_data[LATENCY - 2] = '0;
    pending_block[LATENCY - 2] = -1;
    pending_failed[LATENCY - 2] = 1'b0;

    if (!applied_reset_n) begin
      codeword_active = 1'b0;
      return;
    end
    if (!applied_valid) begin
      codeword_active = 1'b0;
      return;
    end
    if (!applied_first && !codeword_active) begin
      return;
    end

    // Place the word's bits in their blocks
    index = applied_first ? 0 : next_index;
    if (index == 0) begin
      codeword_failed = applied_failed;
    end
    mask = '0;
    data = '0;
    for (int bit_number = 0; bit_number < 20; bit_number++) begin
      int codeword_bit;
      codeword_bit = 20 * index + bit_number;
      if (codeword_bit < BLOCK_BITS) begin
        mask[codeword_bit] = 1'b1;
        data[codeword_bit] = applied_word[bit_number];
      end else if (codeword_bit >= BLOCK_BITS + 10 && codeword_bit < 2 * BLOCK_BITS) begin
        mask[codeword_bit - BLOCK_BITS] = 1'b1;
        data[codeword_bit - BLOCK_BITS] = applied_word[bit_number];
      end
    end
    if (index == 6) begin
      word6_high = applied_word[19:10];
    end
    if (index == 7) begin
      mask[9:0] = '1;
      data[9:0] = word6_high;
    end
    pending_mask[LATENCY - 2] = mask;
    pending_data[LATENCY - 2] = data;
    pending_block[LATENCY - 2] = (index == 6) ? 0 : (index == 12) ? 1 : -1;
    pending_failed[LATENCY - 2] = codeword_failed;
    codeword_active = (index != WORDS - 1);
    next_index = index + 1;
  endfunction

  // Compare every output with the model
  int blocks_checked [2] = '{0, 0};
  int failed_blocks = 0;
  int hold_checks = 0;

  function automatic void check_outputs();
    if (block_valid !== expected_valid) begin
      fail($sformatf("block_valid is %b, expected %b", block_valid, expected_valid));
    end
    if (expected_valid) begin
      if (known !== '1) begin
        fail("model has no value for every bit of a valid block");
      end
      if (block_failed !== expected_failed) begin
        fail($sformatf("block_failed is %b, expected %b (block %0d)", block_failed, expected_failed, expected_block));
      end
      if (expected_failed) begin
        failed_blocks++;
      end
      blocks_checked[expected_block]++;
    end
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      logic [9:0] seen;
      logic [9:0] expected;
      logic [9:0] compared;
      seen = block_data[10 * chunk +: 10];
      expected = expected_data[10 * chunk +: 10];
      compared = known[10 * chunk +: 10];
      if (((seen ^ expected) & compared) !== '0) begin
        fail($sformatf("block_data[%0d:%0d] is 0x%03h, expected 0x%03h (known bits 0x%03h, block_valid %b)",
                       10 * chunk + 9, 10 * chunk, seen, expected, compared, expected_valid));
      end
    end
    if (!expected_valid) begin
      hold_checks++;
    end
  endfunction

  // Stimulus
  // Codewords come back to back, with loose valid words, short gaps, long stretches
  // with in_valid low in which the FEC path clock stops, resets, and codewords cut
  // short by a gap or a new first word. in_word and in_failed are random in every
  // cycle, and in_first is random while in_valid is low.
  // A new first word never follows word 6 or 12 directly. The design then gives the
  // finished block the new codeword's failed flag, and the decoder cannot deliver it,
  // because its first words are at least 15 cycles apart.
  typedef enum int {CODEWORD, LOOSE, GAP, STRETCH, RESET} mode_t;

  mode_t mode = RESET;
  int    remaining = 4;
  int    elapsed = 0;
  int    word_number = 0;
  int    codewords = 0;
  int    cut_codewords = 0;
  int    stretches = 0;
  int    stopped_cycles = 0;
  int    resets = 0;

  function automatic void choose_mode();
    int roll;
    roll = pick(0, 999);
    elapsed = 0;
    if (roll < 600) begin
      mode = CODEWORD;
      word_number = 0;
    end else if (roll < 750) begin
      mode = LOOSE;
      remaining = pick(1, 20);
    end else if (roll < 960) begin
      mode = GAP;
      remaining = pick(1, 12);
    end else if (roll < 995) begin
      mode = STRETCH;
      remaining = pick(DRAIN + 8, 2000);
      stretches++;
    end else begin
      mode = RESET;
      remaining = pick(1, 4);
      resets++;
    end
  endfunction

  function automatic void drive_cycle();
    in_word = 20'(next_random());
    in_failed = next_random() % 2 == 1;
    rst_n = 1'b1;
    fec_on = 1'b1;
    case (mode)
      CODEWORD: begin
        if (word_number > 0 && pick(0, 999) < 4) begin
          cut_codewords++;
          if (pick(0, 1) == 1 && word_number != 7 && word_number != 13) begin
            word_number = 0;
          end else begin
            mode = GAP;
            remaining = pick(1, 12);
          end
        end
      end
      default: ;
    endcase
    case (mode)
      CODEWORD: begin
        in_valid = 1'b1;
        in_first = (word_number == 0);
        if (word_number == 0) begin
          codewords++;
        end
        word_number++;
        if (word_number == WORDS) begin
          choose_mode();
        end
      end
      LOOSE: begin
        in_valid = 1'b1;
        in_first = 1'b0;
        remaining--;
      end
      GAP: begin
        in_valid = 1'b0;
        in_first = next_random() % 2 == 1;
        remaining--;
      end
      STRETCH: begin
        // Close the path clock after the drain and open it one cycle before the words return
        in_valid = 1'b0;
        in_first = next_random() % 2 == 1;
        fec_on = !(elapsed >= DRAIN && remaining > 1);
        if (!fec_on) begin
          stopped_cycles++;
        end
        elapsed++;
        remaining--;
      end
      RESET: begin
        rst_n = 1'b0;
        in_valid = next_random() % 2 == 1;
        in_first = next_random() % 2 == 1;
        remaining--;
      end
    endcase
    if (mode != CODEWORD && remaining == 0) begin
      choose_mode();
    end
  endfunction

  initial begin
    int last_edges;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 300000;
    end
    random_state = (seed == 0) ? 32'h2545_f491 : unsigned'(seed);
    void'(next_random());
    for (int stage = 0; stage < LATENCY - 1; stage++) begin
      pending_mask[stage] = '0;
      pending_data[stage] = '0;
      pending_block[stage] = -1;
      pending_failed[stage] = 1'b0;
    end
    $display("gearbox_tb: seed %0d, %0d cycles", seed, cycles);

    // Hold reset for the first cycles
    @(negedge free_clk);
    drive_cycle();
    last_edges = clk_edges;

    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge free_clk);
      #1;

      // Step the model at each edge of the path clock
      if (clk_edges != last_edges) begin
        model_edge();
        last_edges = clk_edges;
      end
      if (cycle > 2) begin
        check_outputs();
      end

      // Drive the next cycle's inputs
      #(CLOCK_TO_OUTPUT_PS - 1);
      drive_cycle();
      applied_valid = in_valid;
      applied_first = in_first;
      applied_word = in_word;
      applied_failed = in_failed;
      applied_reset_n = rst_n;

      if (cycle % 50000 == 0) begin
        $display("cycle %0d: %0d codewords, %0d and %0d blocks checked, %0d errors",
                 cycle, codewords, blocks_checked[0], blocks_checked[1], errors);
      end
    end

    $display("summary: %0d codewords, %0d cut short, %0d blocks 0 and %0d blocks 1 checked, %0d failed",
             codewords, cut_codewords, blocks_checked[0], blocks_checked[1], failed_blocks);
    $display("  %0d hold checks, %0d resets, %0d long stretches with %0d stopped cycles",
             hold_checks, resets, stretches, stopped_cycles);
    if (blocks_checked[0] < 1000 || blocks_checked[1] < 1000 || cut_codewords < 3 || resets < 3
        || stopped_cycles == 0) begin
      fail("run too short to cover blocks, cut codewords, resets and stopped clocks");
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
