// FEC codeword counts

module fec_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cw_done,
  input  logic [1:0]  cw_corrected,
  input  logic        cw_failed,
  output logic [15:0] corrected_count,
  output logic [15:0] failed_count
);

  // count up and hold at the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_count <= '0;
      failed_count <= '0;
    end else if (cw_done) begin
      if (cw_corrected != 2'd0 && corrected_count != '1) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (cw_failed && failed_count != '1) begin
        failed_count <= failed_count + 16'd1;
      end
    end
  end

endmodule
