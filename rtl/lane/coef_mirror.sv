// Coefficient request mirror

module coef_mirror (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mirror_en,
  input  logic [7:0] request,
  output logic [7:0] tx_coef
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_coef <= '0;
    end else begin
      tx_coef <= mirror_en ? request : 8'd0;
    end
  end

endmodule
