// Clock gate of a rate-only path

module rate_gate #(
  parameter int DRAIN_CYCLES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic path_rate,
  input  logic test_mode,
  output logic gated_clk
);

  localparam int COUNT_BITS = $clog2(DRAIN_CYCLES);

  logic [COUNT_BITS-1:0] idle_count;
  logic                  clock_on;

  // Keep the clock on for DRAIN_CYCLES after the rate leaves the path, because words
  // still in the pipeline would otherwise come out at the next rate step. Reset holds
  // it on, so that the path's synchronous reset takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      clock_on <= 1'b1;
    end else if (path_rate) begin
      idle_count <= '0;
      clock_on <= 1'b1;
    end else if (clock_on) begin
      idle_count <= idle_count + COUNT_BITS'(1);
      clock_on <= (idle_count != COUNT_BITS'(DRAIN_CYCLES - 1));
    end
  end

  // Open the gate through reset as well. The synchronizer asserts reset between
  // clock edges, one edge before clock_on follows, and the gated registers must
  // see every reset edge that the rest of the domain sees.
  logic gate_enable;

  assign gate_enable = clock_on | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

endmodule
