// Line codes and fixed patterns

package line_pkg;

  import gf10_pkg::*;

  // 8b/10b sub-blocks, written abcdei and fghj as the code tables print them, so bit a
  // is the literal's top bit. A receive word holds bit a in bit 0, and line6 and line4
  // turn a table entry into that order.
  function automatic logic [5:0] line6(logic [5:0] printed);
    logic [5:0] reversed;
    for (int i = 0; i < 6; i++) begin
      reversed[i] = printed[5 - i];
    end
    return reversed;
  endfunction

  function automatic logic [3:0] line4(logic [3:0] printed);
    logic [3:0] reversed;
    for (int i = 0; i < 4; i++) begin
      reversed[i] = printed[3 - i];
    end
    return reversed;
  endfunction

  // 5b/6b codes for a negative running disparity
  function automatic logic [5:0] printed6_negative(int value);
    case (value)
      0:       return 6'b100111;
      1:       return 6'b011101;
      2:       return 6'b101101;
      3:       return 6'b110001;
      4:       return 6'b110101;
      5:       return 6'b101001;
      6:       return 6'b011001;
      7:       return 6'b111000;
      8:       return 6'b111001;
      9:       return 6'b100101;
      10:      return 6'b010101;
      11:      return 6'b110100;
      12:      return 6'b001101;
      13:      return 6'b101100;
      14:      return 6'b011100;
      15:      return 6'b010111;
      16:      return 6'b011011;
      17:      return 6'b100011;
      18:      return 6'b010011;
      19:      return 6'b110010;
      20:      return 6'b001011;
      21:      return 6'b101010;
      22:      return 6'b011010;
      23:      return 6'b111010;
      24:      return 6'b110011;
      25:      return 6'b100110;
      26:      return 6'b010110;
      27:      return 6'b110110;
      28:      return 6'b001110;
      29:      return 6'b101110;
      30:      return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes for a negative running disparity; 8 stands for the alternate A7
  function automatic logic [3:0] printed4_negative(int value);
    case (value)
      0:       return 4'b1011;
      1:       return 4'b1001;
      2:       return 4'b0101;
      3:       return 4'b1100;
      4:       return 4'b1101;
      5:       return 4'b1010;
      6:       return 4'b0110;
      7:       return 4'b1110;
      default: return 4'b0111;
    endcase
  endfunction

  // K28.y fourth sub-block after a negative running disparity
  function automatic logic [3:0] printed4_k28(int value);
    case (value)
      0:       return 4'b0100;
      1:       return 4'b1001;
      2:       return 4'b0101;
      3:       return 4'b0011;
      4:       return 4'b0010;
      5:       return 4'b1010;
      6:       return 4'b0110;
      default: return 4'b1000;
    endcase
  endfunction

  function automatic int ones6(logic [5:0] code);
    int count;
    count = 0;
    for (int i = 0; i < 6; i++) begin
      count += int'(code[i]);
    end
    return count;
  endfunction

  // The positive column complements every unbalanced code, and D.07 too
  function automatic logic [5:0] code6(int value, logic rd_positive);
    logic [5:0] printed;
    printed = printed6_negative(value);
    if (rd_positive && (ones6(printed) != 3 || value == 7)) begin
      printed = ~printed;
    end
    return line6(printed);
  endfunction

  function automatic logic [3:0] code4(int value, logic rd_positive);
    logic [3:0] printed;
    printed = printed4_negative(value);
    if (rd_positive && (printed != 4'b1001 && printed != 4'b0101 && printed != 4'b1010
                        && printed != 4'b0110)) begin
      printed = ~printed;
    end
    return line4(printed);
  endfunction

  localparam logic [5:0] K28_SIX_NEGATIVE = 6'b111100;
  localparam logic [5:0] K28_SIX_POSITIVE = 6'b000011;

  // Encode one character in line order, bit a in bit 0
  function automatic logic [9:0] encode_char(logic [7:0] value, logic k, logic rd_positive);
    int         low;
    int         high;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_middle;
    low = int'(value[4:0]);
    high = int'(value[7:5]);

    // take the 5b/6b code
    if (k && low == 28) begin
      six = rd_positive ? K28_SIX_POSITIVE : K28_SIX_NEGATIVE;
    end else begin
      six = code6(low, rd_positive);
    end
    rd_middle = (ones6(six) == 3) ? rd_positive : ~rd_positive;

    // take the 3b/4b code
    if (k && low == 28) begin
      four = line4(printed4_k28(high));
      if (rd_positive) begin
        four = ~four;
      end
    end else if (high == 7 && (k || (!rd_middle && (low == 17 || low == 18 || low == 20))
                                || (rd_middle && (low == 11 || low == 13 || low == 14)))) begin
      four = code4(8, rd_middle);
    end else begin
      four = code4(high, rd_middle);
    end
    return {four, six};
  endfunction

  // Running disparity after a valid character
  function automatic logic disparity_after(logic [9:0] code, logic rd_positive);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) begin
      count += int'(code[i]);
    end
    if (count == 5) begin
      return rd_positive;
    end
    return (count > 5);
  endfunction

  // Special characters and bytes
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam int         K_CODES = 12;

  function automatic logic [7:0] k_value(int index);
    case (index)
      0:       return 8'h1C;
      1:       return 8'h3C;
      2:       return 8'h5C;
      3:       return 8'h7C;
      4:       return 8'h9C;
      5:       return 8'hBC;
      6:       return 8'hDC;
      7:       return 8'hFC;
      8:       return 8'hF7;
      9:       return 8'hFB;
      10:      return 8'hFD;
      default: return 8'hFE;
    endcase
  endfunction

  // Second characters of a deletable dword: ALIGN(0) to ALIGN(3), then NOTIFY
  localparam int DELETABLE_SECONDS = 5;

  function automatic logic [7:0] deletable_second(int index);
    case (index)
      0:       return 8'h4A;
      1:       return 8'h07;
      2:       return 8'h61;
      3:       return 8'h7B;
      default: return 8'h7F;
    endcase
  endfunction

  // Code tables for the logic, entry 2 i + 1 for a positive running disparity
  typedef logic [2*K_CODES-1:0][9:0]           k_table_t;
  typedef logic [2*DELETABLE_SECONDS-1:0][9:0] deletable_table_t;
  typedef logic [63:0][5:0]                    six_table_t;
  typedef logic [17:0][3:0]                    four_table_t;

  function automatic k_table_t build_k_table();
    k_table_t table_out;
    for (int i = 0; i < 2 * K_CODES; i++) begin
      table_out[i] = encode_char(k_value(i / 2), 1'b1, i[0]);
    end
    return table_out;
  endfunction

  function automatic deletable_table_t build_deletable_table();
    deletable_table_t table_out;
    for (int i = 0; i < 2 * DELETABLE_SECONDS; i++) begin
      table_out[i] = encode_char(deletable_second(i / 2), 1'b0, i[0]);
    end
    return table_out;
  endfunction

  function automatic six_table_t build_six_table();
    six_table_t table_out;
    for (int i = 0; i < 64; i++) begin
      table_out[i] = code6(i / 2, i[0]);
    end
    return table_out;
  endfunction

  function automatic four_table_t build_four_table();
    four_table_t table_out;
    for (int i = 0; i < 18; i++) begin
      table_out[i] = code4(i / 2, i[0]);
    end
    return table_out;
  endfunction

  localparam k_table_t         K_TABLE = build_k_table();
  localparam deletable_table_t DELETABLE_TABLE = build_deletable_table();
  localparam six_table_t       SIX_TABLE = build_six_table();
  localparam four_table_t      FOUR_TABLE = build_four_table();
  localparam logic [9:0]       K28_5_NEGATIVE = encode_char(K28_5, 1'b1, 1'b0);
  localparam logic [9:0]       K28_5_POSITIVE = encode_char(K28_5, 1'b1, 1'b1);

  // 22.5G blocks
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [7:0] TRAIN_BLOCK_TYPE = 8'h4B;

  localparam int CODEWORD_BITS = 300;
  localparam int CODEWORD_WORDS = 15;
  localparam int DATA_SYMBOLS = 26;
  localparam int PARITY_SYMBOLS = 4;

  // Build the idle codeword: two idle blocks, then the RS(30,26) parity. Symbol j is
  // the coefficient of x^(29-j), and the generator has the roots a^0 to a^3.
  function automatic logic [CODEWORD_BITS-1:0] idle_codeword();
    logic [CODEWORD_BITS-1:0] codeword;
    symbol_t                  generator [PARITY_SYMBOLS+1];
    symbol_t                  remainder [PARITY_SYMBOLS];
    symbol_t                  feedback;
    symbol_t                  message;

    // place the two idle block headers
    codeword = '0;
    codeword[1:0] = HEADER_CONTROL;
    codeword[131:130] = HEADER_CONTROL;

    // multiply out the generator, lowest degree first
    generator[0] = 10'd1;
    for (int degree = 1; degree <= PARITY_SYMBOLS; degree++) begin
      generator[degree] = '0;
    end
    for (int root = 0; root < PARITY_SYMBOLS; root++) begin
      for (int degree = PARITY_SYMBOLS; degree > 0; degree--) begin
        generator[degree] = generator[degree - 1] ^ gf10_multiply(generator[degree], gf10_alpha_power(root));
      end
      generator[0] = gf10_multiply(generator[0], gf10_alpha_power(root));
    end

    // divide the message by the generator
    for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
      remainder[degree] = '0;
    end
    for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
      message = codeword[10 * symbol +: 10];
      feedback = message ^ remainder[PARITY_SYMBOLS - 1];
      for (int degree = PARITY_SYMBOLS - 1; degree > 0; degree--) begin
        remainder[degree] = remainder[degree - 1] ^ gf10_multiply(feedback, generator[degree]);
      end
      remainder[0] = gf10_multiply(feedback, generator[0]);
    end

    // append the parity, highest degree first
    for (int degree = 0; degree < PARITY_SYMBOLS; degree++) begin
      codeword[10 * (DATA_SYMBOLS + degree) +: 10] = remainder[PARITY_SYMBOLS - 1 - degree];
    end
    return codeword;
  endfunction

  localparam logic [CODEWORD_BITS-1:0] IDLE_CODEWORD = idle_codeword();

endpackage
