// RS(30,26) codeword framing and syndromes

module fec_syndrome
  import gf10_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            word_valid,
  input  logic            word_first,
  input  logic [19:0]     word,
  output logic            syndrome_valid,
  output logic [3:0][9:0] syndromes
);

  localparam int LAST_WORD = 14;

  logic       frame_active;
  logic [3:0] word_index;
  logic       last_word;

  // track the word position inside a codeword
  assign last_word = word_valid & ~word_first & frame_active & (word_index == 4'(LAST_WORD));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      word_index <= '0;
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= last_word;
      if (!word_valid) begin
        frame_active <= 1'b0;
      end else if (word_first) begin
        frame_active <= 1'b1;
        word_index <= 4'd1;
      end else if (frame_active) begin
        frame_active <= ~last_word;
        word_index <= word_index + 4'd1;
      end
    end
  end

  // Horner step over two symbols, S_i = S_i * a^2i + r_2k * a^i + r_2k+1. The register
  // holds the full syndromes for the one cycle after the last word, flagged by
  // syndrome_valid, and the next word 0 restarts it.
  for (genvar root = 0; root < 4; root++) begin : g_root
    localparam symbol_t ROOT = gf10_alpha_power(root);
    localparam symbol_t ROOT_SQUARED = gf10_alpha_power(2 * root);

    symbol_t previous;
    symbol_t next;

    assign previous = word_first ? '0 : syndromes[root];
    assign next = gf10_multiply(previous, ROOT_SQUARED) ^ gf10_multiply(word[9:0], ROOT) ^ word[19:10];

    always_ff @(posedge clk) begin
      syndromes[root] <= next;
    end
  end

endmodule
