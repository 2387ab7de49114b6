// Time base and lane distribution
module timestamp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rate_22g,
  output logic [31:0]      count,
  output logic [3:0][31:0] lane_timestamp
);

  localparam logic [15:0] TICKS_22G = 16'd8;
  localparam logic [15:0] TICKS_12G = 16'd15;

  logic        reset_load;
  logic [15:0] low_22g;
  logic [15:0] low_12g;
  logic [15:0] low_next;
  logic        carry_22g;
  logic        carry_12g;
  logic        carry;
  logic [15:0] high_next;

  // Reset through a register of the unit's own
  // It only chooses the loaded values, so the reset does not pass through the carry logic.
  always_ff @(posedge clk) begin
    reset_load <= !rst_n;
  end

  // Add the ticks of both rates to the low half
  assign low_22g = count[15:0] + TICKS_22G;
  assign low_12g = count[15:0] + TICKS_12G;
  assign low_next = rate_22g ? low_22g : low_12g;

  // Find the carries out of the next low half a cycle ahead
  // The upper half then takes its increment on a carry that comes from a register. rate_22g comes a long way
  // from the clock root, so it only picks between finished terms.
  always_ff @(posedge clk) begin
    if (reset_load) begin
      carry_22g <= 1'b0;
      carry_12g <= 1'b0;
    end else begin
      carry_22g <= &low_next[15:3];
      carry_12g <= &low_next[15:4] && low_next[3:0] != 4'd0;
    end
  end

  assign carry = rate_22g ? carry_22g : carry_12g;
  assign high_next = count[31:16] + 16'd1;

  // Advance by one core period in ticks
  always_ff @(posedge clk) begin
    if (reset_load) begin
      count <= '0;
    end else begin
      count[15:0] <= low_next;
      if (carry) begin
        count[31:16] <= high_next;
      end
    end
  end

  // Copy once per lane, placed in that lane's band
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_timestamp[lane] <= count;
    end
  end

endmodule
