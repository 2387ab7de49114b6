// RS(30,26) Chien search and root capture

module fec_chien
  import gf10_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  symbol_t    lambda0,
  input  symbol_t    lambda1,
  input  symbol_t    lambda2,
  input  symbol_t    omega0,
  input  symbol_t    omega1,
  input  logic       clean,
  input  logic       two_errors,
  input  logic       unsolvable,
  output logic       search_done,
  output logic [1:0] search_roots,
  output logic       search_clean,
  output logic       search_two_errors,
  output logic       search_unsolvable,
  output logic [4:0] first_position,
  output logic [4:0] second_position,
  output symbol_t    first_numerator,
  output symbol_t    second_numerator
);

  localparam int LAST_WORD = 14;

  logic       running;
  logic [3:0] word_index;
  logic       last_word;
  logic       held_clean;
  logic       held_two_errors;
  logic       held_unsolvable;

  // step through the 15 words, two positions per cycle
  assign last_word = running & (word_index == 4'(LAST_WORD));

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      word_index <= '0;
    end else if (start) begin
      running <= 1'b1;
      word_index <= '0;
    end else if (running) begin
      running <= ~last_word;
      word_index <= word_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_clean <= clean;
      held_two_errors <= two_errors;
      held_unsolvable <= unsolvable;
    end
  end

  // Position j has locator X = a^(29-j), and the search evaluates lambda(1/X) and the
  // Forney numerator omega0 * X + omega1. Word k holds positions 2k (even lane) and
  // 2k+1 (odd lane), so each step multiplies 1/X by a^2.
  localparam symbol_t START1_EVEN = gf10_alpha_power(-29);
  localparam symbol_t START1_ODD = gf10_alpha_power(-28);
  localparam symbol_t START2_EVEN = gf10_alpha_power(-58);
  localparam symbol_t START2_ODD = gf10_alpha_power(-56);
  localparam symbol_t START_OMEGA_EVEN = gf10_alpha_power(29);
  localparam symbol_t START_OMEGA_ODD = gf10_alpha_power(28);
  localparam symbol_t STEP1 = gf10_alpha_power(2);
  localparam symbol_t STEP2 = gf10_alpha_power(4);
  localparam symbol_t STEP_OMEGA = gf10_alpha_power(-2);

  symbol_t lambda0_held;
  symbol_t omega1_held;
  symbol_t term1_even;
  symbol_t term1_odd;
  symbol_t term2_even;
  symbol_t term2_odd;
  symbol_t term_omega_even;
  symbol_t term_omega_odd;

  always_ff @(posedge clk) begin
    if (start) begin
      lambda0_held <= lambda0;
      omega1_held <= omega1;
      term1_even <= gf10_multiply(lambda1, START1_EVEN);
      term1_odd <= gf10_multiply(lambda1, START1_ODD);
      term2_even <= gf10_multiply(lambda2, START2_EVEN);
      term2_odd <= gf10_multiply(lambda2, START2_ODD);
      term_omega_even <= gf10_multiply(omega0, START_OMEGA_EVEN);
      term_omega_odd <= gf10_multiply(omega0, START_OMEGA_ODD);
    end else if (running) begin
      term1_even <= gf10_multiply(term1_even, STEP1);
      term1_odd <= gf10_multiply(term1_odd, STEP1);
      term2_even <= gf10_multiply(term2_even, STEP2);
      term2_odd <= gf10_multiply(term2_odd, STEP2);
      term_omega_even <= gf10_multiply(term_omega_even, STEP_OMEGA);
      term_omega_odd <= gf10_multiply(term_omega_odd, STEP_OMEGA);
    end
  end

  // evaluate both lanes
  logic    root_even;
  logic    root_odd;
  symbol_t numerator_even;
  symbol_t numerator_odd;

  assign root_even = running & ((lambda0_held ^ term1_even ^ term2_even) == '0);
  assign root_odd = running & ((lambda0_held ^ term1_odd ^ term2_odd) == '0);
  assign numerator_even = term_omega_even ^ omega1_held;
  assign numerator_odd = term_omega_odd ^ omega1_held;

  // Keep the first two roots in position order. A count of 3 stands for three or more.
  logic [1:0] root_count;
  logic [1:0] base_count;
  logic [1:0] odd_slot;
  logic [2:0] count_sum;
  logic [1:0] count_next;
  logic [4:0] even_position;
  logic [4:0] odd_position;

  assign base_count = (word_index == '0) ? 2'd0 : root_count;
  assign odd_slot = base_count + {1'b0, root_even};
  assign count_sum = {1'b0, base_count} + {2'b0, root_even} + {2'b0, root_odd};
  assign count_next = (count_sum > 3'd3) ? 2'd3 : count_sum[1:0];
  assign even_position = {word_index, 1'b0};
  assign odd_position = {word_index, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      root_count <= '0;
    end else if (running) begin
      root_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (root_even && base_count == 2'd0) begin
      first_position <= even_position;
      first_numerator <= numerator_even;
    end else if (root_odd && odd_slot == 2'd0) begin
      first_position <= odd_position;
      first_numerator <= numerator_odd;
    end
    if (root_even && base_count == 2'd1) begin
      second_position <= even_position;
      second_numerator <= numerator_even;
    end else if (root_odd && odd_slot == 2'd1) begin
      second_position <= odd_position;
      second_numerator <= numerator_odd;
    end
  end

  // Pass the flags on with the last count, before the next start replaces them.
  always_ff @(posedge clk) begin
    if (rst) begin
      search_done <= 1'b0;
    end else begin
      search_done <= last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (last_word) begin
      search_clean <= held_clean;
      search_two_errors <= held_two_errors;
      search_unsolvable <= held_unsolvable;
    end
  end

  assign search_roots = root_count;

endmodule
