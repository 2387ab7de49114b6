// Corrected words to whole blocks

module gearbox (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [19:0]  in_word,
  input  logic         in_failed,
  output logic         block_valid,
  output logic [129:0] block_data,
  output logic         block_failed
);

  // Block 0 fills from words 0 to 5 and the low half of word 6. Block 1 takes the high
  // half of word 6, held in carry, then words 7 to 12. Words 13 and 14 are parity.
  localparam int BLOCK0_LAST = 6;
  localparam int BLOCK1_LAST = 12;
  localparam int LAST_WORD = 14;

  logic                 active;
  logic [3:0]           word_index;
  logic [3:0]           index;
  logic                 taking;
  logic [BLOCK1_LAST:0] slot;
  logic [19:0]          slot_word;
  logic [9:0]           carry;

  assign index = in_first ? 4'd0 : word_index;
  assign taking = in_valid & (in_first | active);

  // Count the words of the codeword and register each one with its slot, so that the
  // wide write below is enabled from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_index <= '0;
      slot <= '0;
      block_valid <= 1'b0;
      block_failed <= 1'b0;
    end else begin
      if (!in_valid) begin
        active <= 1'b0;
      end else if (taking) begin
        active <= (index != 4'(LAST_WORD));
        word_index <= index + 4'd1;
      end
      for (int position = 0; position <= BLOCK1_LAST; position++) begin
        slot[position] <= taking & (index == 4'(position));
      end
      block_valid <= slot[BLOCK0_LAST] | slot[BLOCK1_LAST];
      if (in_valid && in_first) begin
        block_failed <= in_failed;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_word <= in_word;
  end

  // keep the high half of word 6 for block 1
  always_ff @(posedge clk) begin
    if (slot[BLOCK0_LAST]) begin
      carry <= slot_word[19:10];
    end
  end

  // Write each word where its block expects it, in 10-bit chunks. Chunk k takes a
  // half of word k/2 for block 0 and a half of word 7 + (k-1)/2 for block 1, so its
  // clock is gated open in those two slots alone. Chunk 0 takes the carry for block 1
  // and loads in the same slots as chunk 1, whose gate it shares.
  localparam int CHUNKS = 13;

  logic [CHUNKS-1:1] chunk_clk;

  for (genvar chunk = 1; chunk < CHUNKS; chunk++) begin : g_chunk
    clock_gate u_gate (
      .clk         (free_clk),
      .enable      (slot[chunk / 2] | slot[BLOCK0_LAST + 1 + (chunk - 1) / 2]),
      .test_enable (test_mode),
      .gated_clk   (chunk_clk[chunk])
    );

    always_ff @(posedge chunk_clk[chunk]) begin
      block_data[10 * chunk +: 10] <= slot[chunk / 2] ? slot_word[10 * (chunk % 2) +: 10] : slot_word[10 * ((chunk + 1) % 2) +: 10];
    end
  end

  always_ff @(posedge chunk_clk[1]) begin
    block_data[9:0] <= slot[0] ? slot_word[9:0] : carry;
  end

endmodule
