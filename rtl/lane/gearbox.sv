// Corrected words to whole blocks

module gearbox (
  input  logic         clk,
  input  logic         rst_n,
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

  // write each word where its block expects it
  always_ff @(posedge clk) begin
    for (int position = 0; position < BLOCK0_LAST; position++) begin
      if (slot[position]) begin
        block_data[20 * position +: 20] <= slot_word;
      end
    end
    if (slot[BLOCK0_LAST]) begin
      block_data[129:120] <= slot_word[9:0];
      carry <= slot_word[19:10];
    end
    if (slot[BLOCK0_LAST + 1]) begin
      block_data[9:0] <= carry;
    end
    for (int position = BLOCK0_LAST + 1; position <= BLOCK1_LAST; position++) begin
      if (slot[position]) begin
        block_data[20 * (position - BLOCK0_LAST - 1) + 10 +: 20] <= slot_word;
      end
    end
  end

endmodule
