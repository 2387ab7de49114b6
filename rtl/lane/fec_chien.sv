// RS(30,26) Chien search and root capture

module fec_chien
  import gf10_pkg::*;
(
  input  logic       clk,
  input  logic       free_clk,
  input  logic       rst,
  input  logic       test_mode,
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

  // Clock what start loads only on start. The locator's constant term and the
  // numerator offset below share this gate.
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (free_clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    held_clean <= clean;
    held_two_errors <= two_errors;
    held_unsolvable <= unsolvable;
  end

  // Position j has locator X = a^(29-j), and the search evaluates lambda(1/X) and the
  // Forney numerator omega0 * X + omega1. Word k holds positions 2k (even lane) and
  // 2k+1 (odd lane), so each step multiplies 1/X by a^2 and X by a^-2. The numerator
  // N = omega0 X + omega1 steps as N' = a^-2 N + (a^-2 + 1) omega1, so each lane steps
  // its numerator in place and only the offset is held.
  localparam symbol_t START1_EVEN = gf10_alpha_power(-29);
  localparam symbol_t START1_ODD = gf10_alpha_power(-28);
  localparam symbol_t START2_EVEN = gf10_alpha_power(-58);
  localparam symbol_t START2_ODD = gf10_alpha_power(-56);
  localparam symbol_t START_OMEGA_EVEN = gf10_alpha_power(29);
  localparam symbol_t START_OMEGA_ODD = gf10_alpha_power(28);
  localparam symbol_t STEP1 = gf10_alpha_power(2);
  localparam symbol_t STEP2 = gf10_alpha_power(4);
  localparam symbol_t STEP_OMEGA = gf10_alpha_power(-2);
  localparam symbol_t OFFSET_OMEGA = STEP_OMEGA ^ symbol_t'(1);

  symbol_t lambda0_held;
  symbol_t first_term1_even;
  symbol_t first_term1_odd;
  symbol_t first_term2_even;
  symbol_t first_term2_odd;
  symbol_t term1_even;
  symbol_t term1_odd;
  symbol_t term2_even;
  symbol_t term2_odd;
  symbol_t numerator_offset;
  symbol_t numerator_even;
  symbol_t numerator_odd;
  symbol_t lambda0_next;
  symbol_t term1_even_next;
  symbol_t term1_odd_next;
  symbol_t term2_even_next;
  symbol_t term2_odd_next;

  // Form the terms of word 0 from lambda1 and lambda2, which arrive a cycle ahead of
  // start, so that the root test below sees no multiply on start.
  always_ff @(posedge clk) begin
    first_term1_even <= gf10_multiply(lambda1, START1_EVEN);
    first_term1_odd <= gf10_multiply(lambda1, START1_ODD);
    first_term2_even <= gf10_multiply(lambda2, START2_EVEN);
    first_term2_odd <= gf10_multiply(lambda2, START2_ODD);
  end

  // load the terms on start and step them while running
  always_comb begin
    lambda0_next = lambda0_held;
    term1_even_next = term1_even;
    term1_odd_next = term1_odd;
    term2_even_next = term2_even;
    term2_odd_next = term2_odd;
    if (start) begin
      lambda0_next = lambda0;
      term1_even_next = first_term1_even;
      term1_odd_next = first_term1_odd;
      term2_even_next = first_term2_even;
      term2_odd_next = first_term2_odd;
    end else if (running) begin
      term1_even_next = gf10_multiply(term1_even, STEP1);
      term1_odd_next = gf10_multiply(term1_odd, STEP1);
      term2_even_next = gf10_multiply(term2_even, STEP2);
      term2_odd_next = gf10_multiply(term2_odd, STEP2);
    end
  end

  // Gate the stepping registers while no search runs
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (free_clk),
    .enable      (start | running),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge start_clk) begin
    lambda0_held <= lambda0;
  end

  always_ff @(posedge step_clk) begin
    term1_even <= term1_even_next;
    term1_odd <= term1_odd_next;
    term2_even <= term2_even_next;
    term2_odd <= term2_odd_next;
  end

  // load the numerators on start and step them while running
  always_ff @(posedge start_clk) begin
    numerator_offset <= gf10_multiply(omega1, OFFSET_OMEGA);
  end

  always_ff @(posedge step_clk) begin
    if (start) begin
      numerator_even <= gf10_multiply(omega0, START_OMEGA_EVEN) ^ omega1;
      numerator_odd <= gf10_multiply(omega0, START_OMEGA_ODD) ^ omega1;
    end else begin
      numerator_even <= gf10_multiply(numerator_even, STEP_OMEGA) ^ numerator_offset;
      numerator_odd <= gf10_multiply(numerator_odd, STEP_OMEGA) ^ numerator_offset;
    end
  end

  // Test both lanes for a root from the next terms, one cycle ahead of the word that
  // the test belongs to, so the root capture below starts from registers.
  logic zero_even;
  logic zero_odd;
  logic root_even;
  logic root_odd;

  always_ff @(posedge clk) begin
    zero_even <= ((lambda0_next ^ term1_even_next ^ term2_even_next) == '0);
    zero_odd <= ((lambda0_next ^ term1_odd_next ^ term2_odd_next) == '0);
  end

  assign root_even = running & zero_even;
  assign root_odd = running & zero_odd;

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

  // Clock each root's registers only when a root lands in its slot
  logic first_even;
  logic first_odd;
  logic second_even;
  logic second_odd;
  logic first_clk;
  logic second_clk;

  assign first_even = root_even && base_count == 2'd0;
  assign first_odd = root_odd && odd_slot == 2'd0;
  assign second_even = root_even && base_count == 2'd1;
  assign second_odd = root_odd && odd_slot == 2'd1;

  clock_gate u_first_gate (
    .clk         (free_clk),
    .enable      (first_even | first_odd),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (free_clk),
    .enable      (second_even | second_odd),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_even) begin
      first_position <= even_position;
      first_numerator <= numerator_even;
    end else begin
      first_position <= odd_position;
      first_numerator <= numerator_odd;
    end
  end

  always_ff @(posedge second_clk) begin
    if (second_even) begin
      second_position <= even_position;
      second_numerator <= numerator_even;
    end else begin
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
