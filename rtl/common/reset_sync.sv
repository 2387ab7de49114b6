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
  // The bypass is a cell instance, so synthesis cannot merge the raw reset into the logic that it feeds.
  clock_mux u_test_bypass (
    .clk_0   (reset_sync_stage[1]),
    .clk_1   (rst_n_in),
    .select  (test_mode),
    .clk_out (rst_n_out)
  );

endmodule
