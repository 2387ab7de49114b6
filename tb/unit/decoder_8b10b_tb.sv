// 8b/10b decoder unit bench

`timescale 1ns / 1ps

module decoder_8b10b_tb;

  import line_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [19:0] in_word;
  logic        out_valid;
  logic [15:0] out_data;
  logic [1:0]  out_k;
  logic [1:0]  out_error;

  decoder_8b10b dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_word   (in_word),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_k     (out_k),
    .out_error (out_error)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  typedef struct {
    logic        valid;
    logic [15:0] data;
    logic [1:0]  k;
    logic [1:0]  error;
  } expect_t;

  expect_t expected[$];
  int      errors;
  bit      finished;
  int      checked;
  logic    rd_positive;

  // check each output against the word sent two cycles before
  always @(negedge clk) begin
    expect_t due;
    if (rst_n && expected.size() > 2) begin
      due = expected.pop_front();
      if (out_valid !== due.valid) begin
        errors++;
        $display("  FAIL at %0t: valid %b, expected %b", $time, out_valid, due.valid);
      end else if (due.valid) begin
        checked++;
        if (out_error !== due.error || (due.error == 2'b00 && (out_data !== due.data || out_k !== due.k))) begin
          errors++;
          if (errors <= 10) begin
            $display("  FAIL at %0t: %04h k %b error %b, expected %04h k %b error %b", $time, out_data,
                     out_k, out_error, due.data, due.k, due.error);
          end
        end
      end
    end
  end

  // Send one word; the hand-typed codes anchor the package tables
  task automatic send(logic [9:0] code0, logic [9:0] code1, expect_t result);
    @(negedge clk);
    in_valid <= result.valid;
    in_word <= {code1, code0};
    expected.push_back(result);
  endtask

  task automatic send_chars(logic [7:0] char0, logic k0, logic [7:0] char1, logic k1);
    logic [9:0] code0;
    logic [9:0] code1;
    code0 = encode_char(char0, k0, rd_positive);
    rd_positive = disparity_after(code0, rd_positive);
    code1 = encode_char(char1, k1, rd_positive);
    rd_positive = disparity_after(code1, rd_positive);
    send(code0, code1, '{valid: 1'b1, data: {char1, char0}, k: {k1, k0}, error: 2'b00});
  endtask

  function automatic logic [9:0] printed(string text);
    logic [9:0] code;
    for (int i = 0; i < 10; i++) begin
      code[i] = (text[i] == "1");
    end
    return code;
  endfunction

  initial begin
    logic [7:0] value;
    logic [9:0] code;
    errors = 0;
    checked = 0;
    rd_positive = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_word = '0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    expected.push_back('{valid: 1'b0, data: '0, k: '0, error: '0});
    expected.push_back('{valid: 1'b0, data: '0, k: '0, error: '0});

    // hand-typed codes in abcdei fghj order
    $display("known codes");
    send(printed("0011111010"), printed("1010101010"), '{valid: 1'b1, data: 16'hB5BC, k: 2'b01, error: 2'b00});
    send(printed("1100000101"), printed("0101010101"), '{valid: 1'b1, data: 16'h4ABC, k: 2'b01, error: 2'b00});
    send(printed("0011110011"), printed("0110001011"), '{valid: 1'b1, data: 16'h007C, k: 2'b01, error: 2'b00});
    rd_positive = 1'b1;

    // every data byte and control character, with running disparity
    $display("all characters");
    for (int i = 0; i < 256; i += 2) begin
      send_chars(8'(i), 1'b0, 8'(i + 1), 1'b0);
    end
    for (int i = 0; i < K_CODES; i++) begin
      send_chars(k_value(i), 1'b1, 8'($urandom), 1'b0);
    end
    for (int i = 0; i < 2000; i++) begin
      send_chars(8'($urandom), 1'b0, 8'($urandom), 1'b0);
    end

    // a character of the wrong disparity
    $display("errors");
    code = encode_char(8'h00, 1'b0, ~rd_positive);
    rd_positive = disparity_after(code, ~rd_positive);
    send(code, encode_char(8'h03, 1'b0, rd_positive), '{valid: 1'b1, data: 16'h0300, k: 2'b00, error: 2'b01});
    rd_positive = disparity_after(encode_char(8'h03, 1'b0, rd_positive), rd_positive);
    for (int i = 0; i < 20; i++) begin
      send_chars(8'($urandom), 1'b0, 8'($urandom), 1'b0);
    end

    // a code outside the table, then a gap that restarts the disparity
    send(10'b1111100000, encode_char(8'h4A, 1'b0, rd_positive),
         '{valid: 1'b1, data: 16'h4A00, k: 2'b00, error: 2'b01});
    send(10'b0, 10'b0, '{valid: 1'b0, data: '0, k: '0, error: '0});
    rd_positive = ~rd_positive;
    for (int i = 0; i < 20; i++) begin
      send_chars(8'($urandom), 1'b0, 8'($urandom), 1'b0);
    end
    repeat (4) @(negedge clk);

    $display("checked %0d words", checked);
    finished = 1'b1;
    $finish;
  end

  // Print the verdict after the simulator's own $finish line. A run that ends any
  // other way fails.
  final begin
    if (finished && errors == 0 && checked > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
