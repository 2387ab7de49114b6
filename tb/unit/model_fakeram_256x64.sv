// Simulation model of the log SRAM macro
// Writes replace the stored word, and the read data is registered at the clock edge. Without an enable the
// output takes a marker value, so that a late capture shows up in the checks.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 64'hBAD0_BAD0_BAD0_BAD0;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 64'hDEAD_DEAD_DEAD_DEAD;
    end
  end

endmodule
