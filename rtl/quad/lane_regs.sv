// Lane control and status registers
module lane_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_select,
  input  logic         access_write,
  input  logic [3:0]   access_index,
  // The registers are 24 bits wide at most
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  access_data,
  input  logic [3:0]   access_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [7:0]   reset_load;
  logic         control_load;
  logic [2:0]   rcdt_load;
  logic [2:0]   sntt_load;
  logic [2:0]   snlt_load;
  logic [1:0]   oob_idle_min_load;
  logic [1:0]   oob_idle_t1_load;
  logic [1:0]   oob_idle_t2_load;
  logic [1:0]   oob_idle_max_load;

  // Tell whether the access writes one byte of one register
  function automatic logic writes_byte(input logic [3:0] index, input logic [1:0] byte_index);
    return access_select && access_write && access_index == index && access_strobe[byte_index];
  endfunction

  // Register the loads of the next cycle
  // A reset loads every control register with its reset value, and a write loads its bytes of one register a
  // cycle later, while the access data is still held. Each byte's enable and each register's choice between
  // reset value and data then come straight from a register, and neither the reset nor the decode fans out
  // on the way.
  always_ff @(posedge clk) begin
    reset_load <= {8{!rst_n}};
    control_load <= !rst_n || writes_byte(INDEX_LANE_CTRL, 2'd0);
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      rcdt_load[byte_index] <= !rst_n || writes_byte(INDEX_RCDT_LIMIT, 2'(byte_index));
      sntt_load[byte_index] <= !rst_n || writes_byte(INDEX_SNTT_LIMIT, 2'(byte_index));
      snlt_load[byte_index] <= !rst_n || writes_byte(INDEX_SNLT_LIMIT, 2'(byte_index));
    end
    for (int byte_index = 0; byte_index < 2; byte_index++) begin
      oob_idle_min_load[byte_index] <= !rst_n || writes_byte(INDEX_OOB_IDLE_MIN, 2'(byte_index));
      oob_idle_t1_load[byte_index] <= !rst_n || writes_byte(INDEX_OOB_IDLE_T1, 2'(byte_index));
      oob_idle_t2_load[byte_index] <= !rst_n || writes_byte(INDEX_OOB_IDLE_T2, 2'(byte_index));
      oob_idle_max_load[byte_index] <= !rst_n || writes_byte(INDEX_OOB_IDLE_MAX, 2'(byte_index));
    end
  end

  // Load the control registers
  always_ff @(posedge clk) begin
    if (control_load) begin
      control <= reset_load[INDEX_LANE_CTRL[2:0]] ? RESET_CONTROL : access_data[4:0];
    end
    for (int byte_index = 0; byte_index < 3; byte_index++) begin
      if (rcdt_load[byte_index]) begin
        rcdt_limit[byte_index * 8 +: 8] <= reset_load[INDEX_RCDT_LIMIT[2:0]]
                                           ? RESET_RCDT_LIMIT[byte_index * 8 +: 8]
                                           : access_data[byte_index * 8 +: 8];
      end
      if (sntt_load[byte_index]) begin
        sntt_limit[byte_index * 8 +: 8] <= reset_load[INDEX_SNTT_LIMIT[2:0]]
                                           ? RESET_SNTT_LIMIT[byte_index * 8 +: 8]
                                           : access_data[byte_index * 8 +: 8];
      end
      if (snlt_load[byte_index]) begin
        snlt_limit[byte_index * 8 +: 8] <= reset_load[INDEX_SNLT_LIMIT[2:0]]
                                           ? RESET_SNLT_LIMIT[byte_index * 8 +: 8]
                                           : access_data[byte_index * 8 +: 8];
      end
    end
    for (int byte_index = 0; byte_index < 2; byte_index++) begin
      if (oob_idle_min_load[byte_index]) begin
        oob_idle_min[byte_index * 8 +: 8] <= reset_load[INDEX_OOB_IDLE_MIN[2:0]]
                                             ? RESET_OOB_IDLE_MIN[byte_index * 8 +: 8]
                                             : access_data[byte_index * 8 +: 8];
      end
      if (oob_idle_t1_load[byte_index]) begin
        oob_idle_t1[byte_index * 8 +: 8] <= reset_load[INDEX_OOB_IDLE_T1[2:0]]
                                            ? RESET_OOB_IDLE_T1[byte_index * 8 +: 8]
                                            : access_data[byte_index * 8 +: 8];
      end
      if (oob_idle_t2_load[byte_index]) begin
        oob_idle_t2[byte_index * 8 +: 8] <= reset_load[INDEX_OOB_IDLE_T2[2:0]]
                                            ? RESET_OOB_IDLE_T2[byte_index * 8 +: 8]
                                            : access_data[byte_index * 8 +: 8];
      end
      if (oob_idle_max_load[byte_index]) begin
        oob_idle_max[byte_index * 8 +: 8] <= reset_load[INDEX_OOB_IDLE_MAX[2:0]]
                                             ? RESET_OOB_IDLE_MAX[byte_index * 8 +: 8]
                                             : access_data[byte_index * 8 +: 8];
      end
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
