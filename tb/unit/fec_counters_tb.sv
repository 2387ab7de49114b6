// FEC counters unit bench

`timescale 1ns / 1ps

module fec_counters_tb;

  logic        clk;
  logic        rst_n;
  logic        cw_done;
  logic [1:0]  cw_corrected;
  logic        cw_failed;
  logic [15:0] corrected_count;
  logic [15:0] failed_count;

  fec_counters dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cw_done         (cw_done),
    .cw_corrected    (cw_corrected),
    .cw_failed       (cw_failed),
    .corrected_count (corrected_count),
    .failed_count    (failed_count)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors;
  int corrected_model;
  int failed_model;
  bit finished;

  task automatic compare(string when);
    if (corrected_count !== 16'(corrected_model) || failed_count !== 16'(failed_model)) begin
      errors++;
      if (errors <= 10) begin
        $display("  FAIL %s: %0d and %0d, expected %0d and %0d", when, corrected_count, failed_count,
                 corrected_model, failed_model);
      end
    end
  endtask

  // Drive one codeword result a cycle and model the saturating counts
  task automatic run(int cycles, int done_percent);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      compare("while counting");
      cw_done <= ($urandom_range(0, 99) < done_percent);
      cw_corrected <= 2'($urandom_range(0, 2));
      cw_failed <= ($urandom_range(0, 3) == 0);
      @(posedge clk);
      if (cw_done && cw_corrected != 0 && corrected_model < 65535) begin
        corrected_model++;
      end
      if (cw_done && cw_failed && failed_model < 65535) begin
        failed_model++;
      end
    end
  endtask

  initial begin
    errors = 0;
    corrected_model = 0;
    failed_model = 0;
    rst_n = 1'b0;
    cw_done = 1'b0;
    cw_corrected = '0;
    cw_failed = 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    $display("random results");
    run(2000, 7);
    $display("  %0d corrected, %0d failed", corrected_count, failed_count);

    $display("results every cycle until both counts saturate");
    run(300000, 100);
    $display("  %0d corrected, %0d failed", corrected_count, failed_count);
    if (corrected_count !== 16'hFFFF || failed_count !== 16'hFFFF) begin
      errors++;
      $display("  FAIL: counts did not saturate");
    end

    $display("reset clears both");
    @(negedge clk);
    rst_n <= 1'b0;
    cw_done <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    corrected_model = 0;
    failed_model = 0;
    compare("in reset");
    rst_n <= 1'b1;
    run(500, 50);

    finished = 1'b1;
    $finish;
  end

  // Print the verdict after the simulator's own $finish line. A run that ends any
  // other way fails.
  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
