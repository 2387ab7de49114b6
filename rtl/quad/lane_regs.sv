// Lane control and status registers
module lane_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_select,
  input  logic         access_write,
  input  logic [3:0]   access_index,
  input  logic [31:0]  access_data,
  input  logic [3:0]   access_strobe,
  output logic         read_done,
  output logic [31:0]  read_data,
  output logic [140:0] lane_ctrl,
  input  logic [127:0] lane_status
);

  // Number the registers in words from the lane's base address
  localparam logic [3:0] INDEX_LANE_CTRL = 4'd0;
  localparam logic [3:0] INDEX_RCDT_LIMIT = 4'd1;
  localparam logic [3:0] INDEX_SNTT_LIMIT = 4'd2;
  localparam logic [3:0] INDEX_SNLT_LIMIT = 4'd3;
  localparam logic [3:0] INDEX_OOB_IDLE_MIN = 4'd4;
  localparam logic [3:0] INDEX_OOB_IDLE_T1 = 4'd5;
  localparam logic [3:0] INDEX_OOB_IDLE_T2 = 4'd6;
  localparam logic [3:0] INDEX_OOB_IDLE_MAX = 4'd7;
  localparam logic [3:0] INDEX_STATUS_A = 4'd8;
  localparam logic [3:0] INDEX_STATUS_B = 4'd9;
  localparam logic [3:0] INDEX_FEC_A = 4'd10;
  localparam logic [3:0] INDEX_FEC_B = 4'd11;

  // Reset to 0x1C and to the SAS times in ticks
  localparam logic [4:0] RESET_CONTROL = 5'h1C;
  localparam logic [23:0] RESET_RCDT_LIMIT = 24'd4500000;
  localparam logic [23:0] RESET_SNTT_LIMIT = 24'd983040;
  localparam logic [23:0] RESET_SNLT_LIMIT = 24'd921600;
  localparam logic [15:0] RESET_OOB_IDLE_MIN = 16'd495;
  localparam logic [15:0] RESET_OOB_IDLE_T1 = 16'd1575;
  localparam logic [15:0] RESET_OOB_IDLE_T2 = 16'd4725;
  localparam logic [15:0] RESET_OOB_IDLE_MAX = 16'd14175;

  logic [4:0]   control;
  logic [23:0]  rcdt_limit;
  logic [23:0]  sntt_limit;
  logic [23:0]  snlt_limit;
  logic [15:0]  oob_idle_min;
  logic [15:0]  oob_idle_t1;
  logic [15:0]  oob_idle_t2;
  logic [15:0]  oob_idle_max;
  logic [127:0] status;
  logic [31:0]  read_value;
  logic [23:0]  write_value;

  // Merge the written bytes into the addressed register's value
  always_comb begin
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      if (access_strobe[byte_index]) begin
        write_value[byte_index * 8 +: 8] = access_data[byte_index * 8 +: 8];
      end else begin
        write_value[byte_index * 8 +: 8] = read_value[byte_index * 8 +: 8];
      end
    end
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= RESET_CONTROL;
      rcdt_limit <= RESET_RCDT_LIMIT;
      sntt_limit <= RESET_SNTT_LIMIT;
      snlt_limit <= RESET_SNLT_LIMIT;
      oob_idle_min <= RESET_OOB_IDLE_MIN;
      oob_idle_t1 <= RESET_OOB_IDLE_T1;
      oob_idle_t2 <= RESET_OOB_IDLE_T2;
      oob_idle_max <= RESET_OOB_IDLE_MAX;
    end else if (access_select && access_write) begin
      case (access_index)
        INDEX_LANE_CTRL: control <= write_value[4:0];
        INDEX_RCDT_LIMIT: rcdt_limit <= write_value[23:0];
        INDEX_SNTT_LIMIT: sntt_limit <= write_value[23:0];
        INDEX_SNLT_LIMIT: snlt_limit <= write_value[23:0];
        INDEX_OOB_IDLE_MIN: oob_idle_min <= write_value[15:0];
        INDEX_OOB_IDLE_T1: oob_idle_t1 <= write_value[15:0];
        INDEX_OOB_IDLE_T2: oob_idle_t2 <= write_value[15:0];
        INDEX_OOB_IDLE_MAX: oob_idle_max <= write_value[15:0];
        default: ;
      endcase
    end
  end

  assign lane_ctrl = {oob_idle_max, oob_idle_t2, oob_idle_t1, oob_idle_min, snlt_limit, sntt_limit, rcdt_limit,
                      control};

  // Register the lane's status words
  always_ff @(posedge clk) begin
    status <= lane_status;
  end

  // Select the read value
  always_comb begin
    case (access_index)
      INDEX_LANE_CTRL: read_value = {27'd0, control};
      INDEX_RCDT_LIMIT: read_value = {8'd0, rcdt_limit};
      INDEX_SNTT_LIMIT: read_value = {8'd0, sntt_limit};
      INDEX_SNLT_LIMIT: read_value = {8'd0, snlt_limit};
      INDEX_OOB_IDLE_MIN: read_value = {16'd0, oob_idle_min};
      INDEX_OOB_IDLE_T1: read_value = {16'd0, oob_idle_t1};
      INDEX_OOB_IDLE_T2: read_value = {16'd0, oob_idle_t2};
      INDEX_OOB_IDLE_MAX: read_value = {16'd0, oob_idle_max};
      INDEX_STATUS_A: read_value = status[31:0];
      INDEX_STATUS_B: read_value = status[63:32];
      INDEX_FEC_A: read_value = status[95:64];
      INDEX_FEC_B: read_value = status[127:96];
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
