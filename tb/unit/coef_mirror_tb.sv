// Coefficient mirror testbench

module coef_mirror_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic       rst_n;
  logic       mirror_en;
  logic [7:0] request;
  logic [7:0] tx_coef;

  coef_mirror dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .mirror_en (mirror_en),
    .request   (request),
    .tx_coef   (tx_coef)
  );

  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #0.444444;
      clk = !clk;
    end
  end

  // the output follows the inputs of the cycle before
  logic [7:0] expected;

  always @(posedge clk) begin
    expected <= !rst_n ? 8'd0 : (mirror_en ? request : 8'd0);
  end

  always @(negedge clk) begin
    if (!$isunknown(expected)) begin
      checks++;
      if (tx_coef !== expected) begin
        fail($sformatf("tx_coef %02h, expected %02h", tx_coef, expected));
      end
    end
  end

  initial begin
    rst_n     = 1'b0;
    mirror_en = 1'b1;
    request   = 8'h5a;
    repeat (3) @(negedge clk);
    if (tx_coef !== 8'd0) begin
      fail("tx_coef not cleared by reset");
    end

    // change the request and the enable at random, with resets between
    rst_n = 1'b1;
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk);
      if ($urandom_range(9) == 0) begin
        request = 8'($urandom);
      end
      if ($urandom_range(49) == 0) begin
        mirror_en = !mirror_en;
      end
      rst_n = ($urandom_range(299) != 0);
    end

    $display("coef_mirror_tb: %0d cycles checked", checks);
    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("coef_mirror_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
