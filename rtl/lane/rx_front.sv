// Receive input register, alignment and unit tags

module rx_front
  import line_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_22g,
  input  logic [19:0] rx_word,
  output logic        word_valid,
  output logic [19:0] word,
  output logic        unit_first,
  output logic        unit_last,
  output logic        align_lock
);

  localparam int LAST_OFFSET = 19;
  localparam int LAST_PHASE = CODEWORD_WORDS - 1;
  localparam int SECOND_HEADER_PHASE = 6;
  localparam int LOCK_GOOD_CODEWORDS = 32;
  localparam int ALIGN_COMMAS = 4;
  localparam int LOSS_IN_A_ROW = 4;

  // register the west input and the word before it
  logic [19:0] input_word;
  logic [19:1] previous_word;

  always_ff @(posedge clk) begin
    input_word <= rx_word;
    previous_word <= input_word[19:1];
  end

  // Shift the 39-bit window. Offset 19 passes the input word unchanged, and offset s
  // starts the aligned word 19 - s bits back, in the word before. The shifter selects
  // with a one-hot copy of the offset, because a binary offset fanning out to the whole
  // window left no time for the tags behind it.
  logic [38:0] window;
  logic [19:0] offset_select;
  logic [19:0] shifted;

  assign window = {input_word, previous_word};

  always_comb begin
    shifted = '0;
    for (int offset = 0; offset < 20; offset++) begin
      shifted = shifted | ({20{offset_select[offset]}} & window[offset +: 20]);
    end
  end

  always_ff @(posedge clk) begin
    word <= shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= 1'b1;
    end
  end

  // find a deletable dword start in the word being aligned
  logic first_k28_5;
  logic second_deletable;
  logic dword_start;

  always_comb begin
    second_deletable = 1'b0;
    for (int entry = 0; entry < 2 * DELETABLE_SECONDS; entry++) begin
      if (shifted[19:10] == DELETABLE_TABLE[entry]) begin
        second_deletable = 1'b1;
      end
    end
  end

  assign first_k28_5 = (shifted[9:0] == K28_5_NEGATIVE) || (shifted[9:0] == K28_5_POSITIVE);

  assign dword_start = first_k28_5 & second_deletable;

  // Count codeword phases. next_phase belongs to the word being aligned, word_phase
  // to the aligned word register. A slip past offset 19 re-sends the same phase.
  logic [3:0]  next_phase;
  logic [3:0]  phase_after;
  logic [3:0]  word_phase;
  logic        slip;
  logic        slip_wrap;
  logic [19:0] idle_expect;
  logic        idle_match;

  assign slip_wrap = slip & offset_select[LAST_OFFSET];

  always_comb begin
    if (slip_wrap) begin
      phase_after = next_phase;
    end else if (next_phase == 4'(LAST_PHASE)) begin
      phase_after = '0;
    end else begin
      phase_after = next_phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_phase <= '0;
      word_phase <= '0;
    end else begin
      next_phase <= phase_after;
      word_phase <= next_phase;
    end
  end

  // Look up the idle codeword slice of the word being aligned. The lookup runs beside
  // the shifter, so a slip never reaches the match through the phase.
  always_comb begin
    idle_expect = '0;
    for (int index = 0; index < CODEWORD_WORDS; index++) begin
      if (next_phase == 4'(index)) begin
        idle_expect = IDLE_CODEWORD[20 * index +: 20];
      end
    end
  end

  assign idle_match = (shifted == idle_expect);

  // Test both block headers of each candidate codeword
  logic header0_good;
  logic check_valid;
  logic check_good;

  always_ff @(posedge clk) begin
    if (word_phase == '0) begin
      header0_good <= word[0] ^ word[1];
    end
    check_good <= header0_good & (word[10] ^ word[11]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= rate_22g & (word_phase == 4'(SECOND_HEADER_PHASE));
    end
  end

  // search every offset for a comma, bits a to g in line order
  logic [19:0] comma_hits;

  always_ff @(posedge clk) begin
    for (int start = 0; start < 20; start++) begin
      comma_hits[start] <= (window[start +: 7] == 7'b1111100) | (window[start +: 7] == 7'b0000011);
    end
  end

  logic        comma_seen;
  logic [4:0]  comma_start;
  logic        comma_at_offset;
  logic        comma_at_candidate;
  logic [19:0] candidate_select;

  always_comb begin
    comma_start = '0;
    for (int start = 19; start >= 0; start--) begin
      if (comma_hits[start]) begin
        comma_start = 5'(start);
      end
    end
  end

  assign comma_seen = |comma_hits;
  assign comma_at_offset = |(comma_hits & offset_select);
  assign comma_at_candidate = |(comma_hits & candidate_select);

  // Gain and lose lock. A rate change drops it, and the tags wait until the rate
  // register agrees again.
  logic       rate_last;
  logic       lock_valid;
  logic [4:0] hit_count;
  logic [1:0] miss_count;

  // Slip only while hunting. The check that loses the lock leaves the offset, so the
  // codeword that it belongs to reaches the decoder whole at one framing, and the
  // first bad check after the loss slips.
  assign slip = rate_22g & check_valid & ~check_good & ~align_lock;
  assign lock_valid = align_lock & (rate_22g == rate_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_last <= 1'b0;
      align_lock <= 1'b0;
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      rate_last <= rate_22g;
      if (rate_22g != rate_last) begin
        align_lock <= 1'b0;
        hit_count <= '0;
        miss_count <= '0;
      end else if (rate_22g) begin

        // lock on good codewords
        if (check_valid && !align_lock) begin
          if (!check_good) begin
            hit_count <= '0;
          end else if (hit_count == 5'(LOCK_GOOD_CODEWORDS - 1)) begin
            align_lock <= 1'b1;
            hit_count <= '0;
          end else begin
            hit_count <= hit_count + 5'd1;
          end
        end else if (check_valid) begin
          if (check_good) begin
            miss_count <= '0;
          end else if (miss_count == 2'(LOSS_IN_A_ROW - 1)) begin
            align_lock <= 1'b0;
            miss_count <= '0;
          end else begin
            miss_count <= miss_count + 2'd1;
          end
        end
      end else begin

        // align on commas in a row
        if (!align_lock) begin
          if (comma_at_candidate) begin
            if (hit_count == 5'(ALIGN_COMMAS - 1)) begin
              align_lock <= 1'b1;
              hit_count <= '0;
            end else begin
              hit_count <= hit_count + 5'd1;
            end
          end else if (comma_seen) begin
            hit_count <= 5'd1;
          end
        end else if (comma_at_offset) begin
          miss_count <= '0;
        end else if (comma_seen) begin
          if (miss_count == 2'(LOSS_IN_A_ROW - 1)) begin
            align_lock <= 1'b0;
            miss_count <= '0;
          end else begin
            miss_count <= miss_count + 2'd1;
          end
        end
      end
    end
  end

  // Update the offset and the candidate in binary, and register one-hot copies of
  // their next values for the shifter and the comma tests. The slip and lock
  // conditions then drive five flops each, and the copies load every cycle.
  logic [4:0] bit_offset;
  logic [4:0] offset_next;
  logic [4:0] candidate;
  logic [4:0] candidate_next;
  logic       comma_lock;
  logic       candidate_step;

  assign comma_lock = ~align_lock & comma_at_candidate & (hit_count == 5'(ALIGN_COMMAS - 1));
  assign candidate_step = ~align_lock & ~comma_at_candidate & comma_seen;

  always_comb begin
    offset_next = bit_offset;
    candidate_next = candidate;
    if (!rst_n) begin
      offset_next = 5'(LAST_OFFSET);
      candidate_next = '0;
    end else if (rate_22g && rate_last) begin

      // step to the next offset on a slip, 19 wrapping to 0
      if (slip) begin
        offset_next = slip_wrap ? '0 : bit_offset + 5'd1;
      end
    end else if (!rate_22g && !rate_last) begin
      if (comma_lock) begin
        offset_next = candidate;
      end
      if (candidate_step) begin
        candidate_next = comma_start;
      end
    end
  end

  // Load every cycle, taking the reset through the next values above
  always_ff @(posedge clk) begin
    bit_offset <= offset_next;
    candidate <= candidate_next;
    for (int offset = 0; offset < 20; offset++) begin
      offset_select[offset] <= (offset_next == 5'(offset));
      candidate_select[offset] <= (candidate_next == 5'(offset));
    end
  end

  // Tag deletable units: dwords at 12G, codeword starts and idle codewords at 22.5G
  logic idle_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_first <= 1'b0;
      unit_last <= 1'b0;
      idle_run <= 1'b0;
    end else if (rate_22g) begin
      unit_first <= lock_valid & (next_phase == '0);
      unit_last <= lock_valid & (next_phase == 4'(LAST_PHASE)) & idle_run & idle_match;
      idle_run <= lock_valid & idle_match & ((next_phase == '0) | idle_run);
    end else begin
      unit_first <= lock_valid & dword_start & ~unit_first;
      unit_last <= lock_valid & unit_first;
      idle_run <= 1'b0;
    end
  end

endmodule
