// 8b/10b decoder, two characters a cycle

module decoder_8b10b
  import line_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [19:0] in_word,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [1:0]  out_k,
  output logic [1:0]  out_error
);

  // Sub-block classes for the disparity check. A sub-block keeps the running disparity,
  // or is unbalanced and needs one value before it and leaves the other, or is one of
  // the balanced codes that the encoder keeps for one disparity.
  typedef struct packed {
    logic keeps;
    logic demand_positive;
    logic leave_positive;
  } disparity_t;

  function automatic disparity_t classify(logic [5:0] code, int width);
    disparity_t result;
    int         ones;
    ones = 0;
    for (int i = 0; i < width; i++) begin
      ones += int'(code[i]);
    end
    result.keeps = 1'b0;
    result.demand_positive = (2 * ones < width);
    result.leave_positive = (2 * ones > width);
    if (2 * ones == width) begin
      // printed 000111 and 0011 (line order 111000 and 1100) follow a positive disparity
      if (width == 6 && (code == 6'b000111 || code == 6'b111000)) begin
        result.demand_positive = (code == 6'b111000);
        result.leave_positive = (code == 6'b111000);
      end else if (width == 4 && (code[3:0] == 4'b0011 || code[3:0] == 4'b1100)) begin
        result.demand_positive = (code[3:0] == 4'b1100);
        result.leave_positive = (code[3:0] == 4'b1100);
      end else begin
        result.keeps = 1'b1;
      end
    end
    return result;
  endfunction

  // Decode each character by sub-block
  logic             stage_valid;
  logic [1:0]       stage_data_ok;
  logic [1:0]       stage_k;
  logic [15:0]      stage_data;
  disparity_t [1:0] stage_six;
  disparity_t [1:0] stage_four;

  for (genvar lane = 0; lane < 2; lane++) begin : g_char
    logic [9:0] code;
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] low;
    logic [2:0] high;
    logic       six_ok;
    logic       four_ok;
    logic       six_k28;
    logic       k_match;
    logic [7:0] k_byte;

    assign code = in_word[10 * lane +: 10];
    assign six = code[5:0];
    assign four = code[9:6];

    // look the sub-blocks up in the code tables
    always_comb begin
      low = '0;
      six_ok = 1'b0;
      for (int entry = 0; entry < 64; entry++) begin
        if (six == SIX_TABLE[entry]) begin
          low = 5'(entry / 2);
          six_ok = 1'b1;
        end
      end
      high = '0;
      four_ok = 1'b0;
      for (int entry = 0; entry < 18; entry++) begin
        if (four == FOUR_TABLE[entry]) begin
          high = (entry >= 16) ? 3'd7 : 3'(entry / 2);
          four_ok = 1'b1;
        end
      end
    end

    assign six_k28 = (six == K28_SIX_NEGATIVE) || (six == K28_SIX_POSITIVE);

    // match the twelve control characters whole
    always_comb begin
      k_match = 1'b0;
      k_byte = '0;
      for (int entry = 0; entry < 2 * K_CODES; entry++) begin
        if (code == K_TABLE[entry]) begin
          k_match = 1'b1;
          k_byte = k_value(entry / 2);
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_data_ok[lane] <= six_ok & four_ok & ~six_k28;
      stage_k[lane] <= k_match;
      stage_data[8 * lane +: 8] <= k_match ? k_byte : {high, low};
      stage_six[lane] <= classify(six, 6);
      stage_four[lane] <= classify({2'b00, four}, 4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  // Carry the running disparity across both characters. After a gap the first
  // unbalanced sub-block sets it, because nothing precedes it.
  logic             rd_positive;
  logic             rd_known;
  logic             rd_start;
  logic [3:0]       demand_missed;
  logic             rd_end;
  disparity_t [3:0] subs;

  assign subs = {stage_four[1], stage_six[1], stage_four[0], stage_six[0]};

  always_comb begin
    rd_start = rd_positive;
    if (!rd_known) begin
      for (int block = 3; block >= 0; block--) begin
        if (!subs[block].keeps) begin
          rd_start = subs[block].demand_positive;
        end
      end
    end
  end

  always_comb begin
    logic running;
    running = rd_start;
    for (int block = 0; block < 4; block++) begin
      demand_missed[block] = ~subs[block].keeps & (running != subs[block].demand_positive);
      if (!subs[block].keeps) begin
        running = subs[block].leave_positive;
      end
    end
    rd_end = running;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_positive <= 1'b0;
      rd_known <= 1'b0;
    end else begin
      rd_positive <= rd_end;
      rd_known <= stage_valid;
    end
  end

  // flag characters outside the code or against the running disparity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_k <= '0;
      out_error <= '0;
    end else begin
      out_valid <= stage_valid;
      out_k <= stage_valid ? stage_k : 2'b00;
      for (int lane = 0; lane < 2; lane++) begin
        out_error[lane] <= stage_valid & (~(stage_k[lane] | stage_data_ok[lane])
                                          | demand_missed[2 * lane] | demand_missed[2 * lane + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stage_data;
  end

endmodule
