// Quad status, time and log enable registers
module quad_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_22g,
  input  logic [31:0] timestamp,
  input  logic        access_select,
  input  logic        access_write,
  input  logic [1:0]  access_index,
  input  logic [7:0]  access_data,
  input  logic        access_strobe,
  output logic [7:0]  log_enable,
  output logic        read_done,
  output logic [31:0] read_data
);

  localparam logic [1:0] INDEX_QUAD_STATUS = 2'd1;
  localparam logic [1:0] INDEX_TIMESTAMP = 2'd2;
  localparam logic [1:0] INDEX_LOG_ENABLE = 2'd3;

  logic [31:0] read_value;

  // Write LOG_ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_enable <= 8'hFF;
    end else if (access_select && access_write && access_strobe && access_index == INDEX_LOG_ENABLE) begin
      log_enable <= access_data;
    end
  end

  // Select the read value
  always_comb begin
    case (access_index)
      INDEX_QUAD_STATUS: read_value = {31'd0, rate_22g};
      INDEX_TIMESTAMP: read_value = timestamp;
      INDEX_LOG_ENABLE: read_value = {24'd0, log_enable};
      default: read_value = '0;
    endcase
  end

  // Return the result one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= access_select;
    end
  end

  always_ff @(posedge clk) begin
    if (access_select && !access_write) begin
      read_data <= read_value;
    end else begin
      read_data <= '0;
    end
  end

endmodule
