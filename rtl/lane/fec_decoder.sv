// RS(30,26) decoder

module fec_decoder
  import gf10_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [19:0] in_word,
  output logic        out_valid,
  output logic        out_first,
  output logic [19:0] out_word,
  output logic        cw_done,
  output logic [1:0]  cw_corrected,
  output logic        cw_failed
);

  // A word driven on in_word in cycle n leaves on out_word in cycle n + 38. Counted
  // from the input register (cycle 0), the syndromes are ready in cycle 15 and copied
  // for cycle 16, the locator is ready in 18 and its inverse derivative in 27, the
  // search runs over cycles 20 to 34, the error values are registered for cycle 36
  // and word 0 leaves the output register in cycle 37.
  localparam int LATENCY = 38;
  localparam int DELAY_DEPTH = LATENCY - 2;
  localparam int LAST_WORD = 14;

  // register the inputs
  logic        input_valid;
  logic        input_first;
  logic [19:0] input_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= in_word;
  end

  // accumulate the syndromes
  logic            syndrome_valid;
  logic [3:0][9:0] syndromes;

  fec_syndrome u_syndrome (
    .clk            (clk),
    .rst            (rst),
    .word_valid     (input_valid),
    .word_first     (input_first),
    .word           (input_word),
    .syndrome_valid (syndrome_valid),
    .syndromes      (syndromes)
  );

  // Copy the syndromes twice, away from the accumulator that also feeds the Horner
  // step, and share the copies out so that each bit drives one multiplier below.
  // The copy and the solver stages after it load only with their valid bit, once a
  // codeword, and their clocks are gated in between.
  logic                 copy_valid;
  logic [1:0][3:0][9:0] syndrome_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= syndrome_valid;
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (free_clk),
    .enable      (syndrome_valid),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    syndrome_copy <= {syndromes, syndromes};
  end

  // Solve the key equation directly (Peterson, t = 2) without division. The locator
  // S1^2 + S0 S2 + (S1 S2 + S0 S3) x + (S1 S3 + S2^2) x^2 is the true one scaled by the
  // determinant, which the search and the Forney quotient both ignore. The two products
  // of cofactor1 are registered apart and added in the locator stage.
  logic    peterson_valid;
  logic    peterson_clean;
  symbol_t peterson_determinant;
  symbol_t peterson_cofactor1_left;
  symbol_t peterson_cofactor1_right;
  symbol_t peterson_cofactor2;
  symbol_t peterson_syndrome0;
  symbol_t peterson_syndrome1;

  always_ff @(posedge clk) begin
    if (rst) begin
      peterson_valid <= 1'b0;
    end else begin
      peterson_valid <= copy_valid;
    end
  end

  logic peterson_clk;

  clock_gate u_peterson_gate (
    .clk         (free_clk),
    .enable      (copy_valid),
    .test_enable (test_mode),
    .gated_clk   (peterson_clk)
  );

  always_ff @(posedge peterson_clk) begin
    peterson_clean <= (syndrome_copy[0] == '0);
    peterson_determinant <= gf10_frobenius(syndrome_copy[0][1], 1) ^ gf10_multiply(syndrome_copy[0][0], syndrome_copy[0][2]);
    peterson_cofactor1_left <= gf10_multiply(syndrome_copy[1][1], syndrome_copy[1][2]);
    peterson_cofactor1_right <= gf10_multiply(syndrome_copy[1][0], syndrome_copy[0][3]);
    peterson_cofactor2 <= gf10_multiply(syndrome_copy[0][1], syndrome_copy[1][3]) ^ gf10_frobenius(syndrome_copy[1][2], 1);
    peterson_syndrome0 <= syndrome_copy[0][0];
    peterson_syndrome1 <= syndrome_copy[0][1];
  end

  // A zero determinant leaves one error at most, with locator S0 + S1 x. That holds only
  // if S0 is not zero and S0 S3 equals S1 S2, which is a zero cofactor1. S0, lambda0
  // and lambda1 are registered twice, to split their loads between the multiplies of
  // the next stage.
  symbol_t         peterson_cofactor1;
  logic            determinant_zero;
  logic            locator_valid;
  logic            locator_clean;
  logic            locator_two_errors;
  logic            locator_unsolvable;
  logic [1:0][9:0] lambda0;
  logic [1:0][9:0] lambda1;
  symbol_t         lambda2;
  logic [1:0][9:0] locator_syndrome0;
  symbol_t         locator_syndrome1;

  assign peterson_cofactor1 = peterson_cofactor1_left ^ peterson_cofactor1_right;
  assign determinant_zero = (peterson_determinant == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      locator_valid <= 1'b0;
    end else begin
      locator_valid <= peterson_valid;
    end
  end

  logic locator_clk;

  clock_gate u_locator_gate (
    .clk         (free_clk),
    .enable      (peterson_valid),
    .test_enable (test_mode),
    .gated_clk   (locator_clk)
  );

  always_ff @(posedge locator_clk) begin
    locator_clean <= peterson_clean;
    locator_two_errors <= ~determinant_zero;
    locator_unsolvable <= determinant_zero & ((peterson_cofactor1 != '0) | (peterson_syndrome0 == '0));
    lambda0 <= {2{determinant_zero ? peterson_syndrome0 : peterson_determinant}};
    lambda1 <= {2{determinant_zero ? peterson_syndrome1 : peterson_cofactor1}};
    lambda2 <= determinant_zero ? '0 : peterson_cofactor2;
    locator_syndrome0 <= {2{peterson_syndrome0}};
    locator_syndrome1 <= peterson_syndrome1;
  end

  // Form the error evaluator, omega = S lambda mod x^2, with the two products of omega1
  // registered apart.
  logic    evaluator_valid;
  logic    evaluator_clean;
  logic    evaluator_two_errors;
  logic    evaluator_unsolvable;
  symbol_t evaluator_lambda0;
  symbol_t omega0;
  symbol_t omega1_left;
  symbol_t omega1_right;
  symbol_t omega1;

  always_ff @(posedge clk) begin
    if (rst) begin
      evaluator_valid <= 1'b0;
    end else begin
      evaluator_valid <= locator_valid;
    end
  end

  logic evaluator_clk;

  clock_gate u_evaluator_gate (
    .clk         (free_clk),
    .enable      (locator_valid),
    .test_enable (test_mode),
    .gated_clk   (evaluator_clk)
  );

  always_ff @(posedge evaluator_clk) begin
    evaluator_clean <= locator_clean;
    evaluator_two_errors <= locator_two_errors;
    evaluator_unsolvable <= locator_unsolvable;
    evaluator_lambda0 <= lambda0[0];
    omega0 <= gf10_multiply(locator_syndrome0[0], lambda0[0]);
    omega1_left <= gf10_multiply(locator_syndrome1, lambda0[1]);
    omega1_right <= gf10_multiply(locator_syndrome0[1], lambda1[0]);
  end

  // add the two products of omega1 where the search loads them
  assign omega1 = omega1_left ^ omega1_right;

  // Invert lambda1, the formal derivative, as lambda1^1022: x^3, x^15, x^255 and x^511
  // by four multiplies, then a squaring. Each power of 2 (a fixed XOR network) gets a
  // cycle of its own ahead of its multiply. The result is held for the whole search
  // because the error values need it only once the search ends. It is held twice, one
  // copy beside each Forney multiply.
  logic [7:0]      inverse_step_valid;
  logic [6:0][9:0] inverse_base;
  symbol_t         square1;
  symbol_t         power3;
  symbol_t         power3_copy;
  symbol_t         power12;
  symbol_t         power15;
  symbol_t         power15_copy;
  symbol_t         power240;
  symbol_t         power255;
  symbol_t         power510;
  symbol_t         power511;
  logic [1:0][9:0] lambda1_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_step_valid <= '0;
    end else begin
      inverse_step_valid <= {inverse_step_valid[6:0], locator_valid};
    end
  end

  always_ff @(posedge clk) begin
    inverse_base <= {inverse_base[5:0], lambda1[1]};
    square1 <= gf10_frobenius(lambda1[1], 1);
    power3 <= gf10_multiply(square1, inverse_base[0]);
    power12 <= gf10_frobenius(power3, 2);
    power3_copy <= power3;
    power15 <= gf10_multiply(power12, power3_copy);
    power240 <= gf10_frobenius(power15, 4);
    power15_copy <= power15;
    power255 <= gf10_multiply(power240, power15_copy);
    power510 <= gf10_frobenius(power255, 1);
    power511 <= gf10_multiply(power510, inverse_base[6]);
  end

  logic inverse_clk;

  clock_gate u_inverse_gate (
    .clk         (free_clk),
    .enable      (inverse_step_valid[7]),
    .test_enable (test_mode),
    .gated_clk   (inverse_clk)
  );

  always_ff @(posedge inverse_clk) begin
    lambda1_inverse <= {2{gf10_frobenius(power511, 1)}};
  end

  // search the 30 positions
  logic       search_done;
  logic [1:0] search_roots;
  logic       search_clean;
  logic       search_two_errors;
  logic       search_unsolvable;
  logic [4:0] first_position;
  logic [4:0] second_position;
  symbol_t    first_numerator;
  symbol_t    second_numerator;

  fec_chien u_chien (
    .free_clk          (free_clk),
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .start             (evaluator_valid),
    .lambda0           (evaluator_lambda0),
    .lambda1           (lambda1[1]),
    .lambda2           (lambda2),
    .omega0            (omega0),
    .omega1            (omega1),
    .clean             (evaluator_clean),
    .two_errors        (evaluator_two_errors),
    .unsolvable        (evaluator_unsolvable),
    .search_done       (search_done),
    .search_roots      (search_roots),
    .search_clean      (search_clean),
    .search_two_errors (search_two_errors),
    .search_unsolvable (search_unsolvable),
    .first_position    (first_position),
    .second_position   (second_position),
    .first_numerator   (first_numerator),
    .second_numerator  (second_numerator)
  );

  // Accept the locator only when it has as many roots as its degree. Roots outside the
  // 30 positions are never counted, so they show as a shortfall. Then form the Forney
  // error values and hold them while the codeword passes the correction stage.
  logic       located;
  logic [1:0] corrected;
  logic       result_valid;
  logic [1:0] result_corrected;
  logic       result_failed;
  logic       fix_first;
  logic       fix_second;
  logic [4:0] fix_first_position;
  logic [4:0] fix_second_position;
  symbol_t    fix_first_value;
  symbol_t    fix_second_value;

  assign located = ~search_clean & ~search_unsolvable & (search_roots == (search_two_errors ? 2'd2 : 2'd1));
  assign corrected = located ? search_roots : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_corrected <= '0;
      result_failed <= 1'b0;
    end else begin
      result_valid <= search_done;
      if (search_done) begin
        result_corrected <= corrected;
        result_failed <= ~search_clean & ~located;
      end
    end
  end

  logic fix_clk;

  clock_gate u_fix_gate (
    .clk         (free_clk),
    .enable      (search_done),
    .test_enable (test_mode),
    .gated_clk   (fix_clk)
  );

  always_ff @(posedge fix_clk) begin
    fix_first <= located;
    fix_second <= located & search_two_errors;
    fix_first_position <= first_position;
    fix_second_position <= second_position;
    fix_first_value <= gf10_multiply(first_numerator, lambda1_inverse[0]);
    fix_second_value <= gf10_multiply(second_numerator, lambda1_inverse[1]);
  end

  // delay the words to meet their results
  logic [DELAY_DEPTH-1:0]       delay_valid;
  logic [DELAY_DEPTH-1:0]       delay_first;
  logic [DELAY_DEPTH-1:0][19:0] delay_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_first <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY_DEPTH-2:0], input_valid};
      delay_first <= {delay_first[DELAY_DEPTH-2:0], input_first};
    end
  end

  always_ff @(posedge clk) begin
    delay_word <= {delay_word[DELAY_DEPTH-2:0], input_word};
  end

  // count the words of the codeword under correction
  logic       apply_active;
  logic [3:0] apply_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_active <= 1'b0;
      apply_index <= '0;
    end else if (search_done) begin
      apply_active <= 1'b1;
      apply_index <= '0;
    end else if (apply_active) begin
      apply_active <= (apply_index != 4'(LAST_WORD));
      apply_index <= apply_index + 4'd1;
    end
  end

  // correct up to two symbols
  logic    hit_first;
  logic    hit_second;
  symbol_t mask_low;
  symbol_t mask_high;

  assign hit_first = apply_active & fix_first & (fix_first_position[4:1] == apply_index);
  assign hit_second = apply_active & fix_second & (fix_second_position[4:1] == apply_index);
  assign mask_low = ((hit_first & ~fix_first_position[0]) ? fix_first_value : '0)
                  ^ ((hit_second & ~fix_second_position[0]) ? fix_second_value : '0);
  assign mask_high = ((hit_first & fix_first_position[0]) ? fix_first_value : '0)
                   ^ ((hit_second & fix_second_position[0]) ? fix_second_value : '0);

  always_ff @(posedge clk) begin
    out_word <= delay_word[DELAY_DEPTH-1] ^ {mask_high, mask_low};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      cw_done <= 1'b0;
      cw_corrected <= '0;
      cw_failed <= 1'b0;
    end else begin
      out_valid <= delay_valid[DELAY_DEPTH-1];
      out_first <= delay_first[DELAY_DEPTH-1];
      cw_done <= result_valid;
      cw_corrected <= result_valid ? result_corrected : 2'd0;
      cw_failed <= result_valid & result_failed;
    end
  end

endmodule
