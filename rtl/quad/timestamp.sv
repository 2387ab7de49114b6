// Time base and lane distribution
module timestamp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rate_22g,
  output logic [31:0]      count,
  output logic [3:0][31:0] lane_timestamp
);

  localparam logic [31:0] TICKS_22G = 32'd8;
  localparam logic [31:0] TICKS_12G = 32'd15;

  // Advance by one core period in ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (rate_22g) begin
      count <= count + TICKS_22G;
    end else begin
      count <= count + TICKS_12G;
    end
  end

  // Copy once per lane, placed in that lane's band
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_timestamp[lane] <= count;
    end
  end

endmodule
