// TRAIN_Tx pattern detection

module train_detect
  import line_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rate_22g,
  input  logic         char_valid,
  input  logic [15:0]  char_data,
  input  logic [1:0]   char_k,
  input  logic [1:0]   char_error,
  input  logic         block_valid,
  input  logic [129:0] block_data,
  input  logic         block_failed,
  output logic [7:0]   coef_request
);

  localparam int PATTERNS_IN_A_ROW = 4;

  // Find a TRAIN_Tx dword: K28.3 and R, then ~R and D21.5
  logic       dword_open;
  logic [7:0] open_request;
  logic       dword_found;
  logic [7:0] dword_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dword_open <= 1'b0;
      dword_found <= 1'b0;
    end else begin
      dword_open <= char_valid & (char_error == 2'b00) & (char_k == 2'b01) & (char_data[7:0] == K28_3);
      dword_found <= dword_open & char_valid & (char_error == 2'b00) & (char_k == 2'b00)
                   & (char_data[7:0] == ~open_request) & (char_data[15:8] == D21_5);
    end
  end

  always_ff @(posedge clk) begin
    open_request <= char_data[15:8];
    dword_request <= open_request;
  end

  // Find a TRAIN_Tx block in a correctable codeword
  logic       block_found;
  logic [7:0] block_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_found <= 1'b0;
    end else begin
      block_found <= block_valid & ~block_failed & (block_data[1:0] == HEADER_CONTROL)
                   & (block_data[9:2] == TRAIN_BLOCK_TYPE) & (block_data[25:18] == ~block_data[17:10])
                   & (block_data[129:26] == '0);
    end
  end

  always_ff @(posedge clk) begin
    block_request <= block_data[17:10];
  end

  // Count patterns with the same request and take it on the fourth
  logic       pattern_found;
  logic [7:0] pattern_request;
  logic [7:0] candidate;
  logic [2:0] run_count;

  assign pattern_found = rate_22g ? block_found : dword_found;
  assign pattern_request = rate_22g ? block_request : dword_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      run_count <= '0;
      coef_request <= '0;
    end else if (pattern_found) begin
      if (run_count != 3'd0 && pattern_request == candidate) begin
        if (run_count != 3'(PATTERNS_IN_A_ROW)) begin
          run_count <= run_count + 3'd1;
        end
        if (run_count >= 3'(PATTERNS_IN_A_ROW - 1)) begin
          coef_request <= pattern_request;
        end
      end else begin
        candidate <= pattern_request;
        run_count <= 3'd1;
      end
    end
  end

endmodule
