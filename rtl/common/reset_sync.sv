// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] reset_sync_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_sync_stage <= 2'b00;
    end else begin
      reset_sync_stage[0] <= 1'b1;
      reset_sync_stage[1] <= reset_sync_stage[0];
    end
  end

  // Bypass in test mode so that the tester controls every reset
  assign rst_n_out = test_mode ? rst_n_in : reset_sync_stage[1];

endmodule
