// Bit synchronizer with asynchronous clear
module sync_bit_clear #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage[0] <= d;
      for (int i = 1; i < STAGES; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
