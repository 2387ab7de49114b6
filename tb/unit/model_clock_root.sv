// Simulation model of the quad clock root
// core_clk and cfg_clk come from one process, so that their shared rising edges fall in one time step and
// every register samples the values from before the edge, as on silicon. The divider, its reset and the
// reset synchronizers follow the real clock root, and a rate step is a plain change of period.
module clock_root (
  input  logic pll22_clk,
  input  logic pll12_clk,
  input  logic rate_sel,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  output logic core_clk,
  output logic cfg_clk,
  output logic rate_22g,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic divider_rst_n
);

  logic       divider;
  logic       rate_running;
  logic [1:0] core_reset_stage;
  logic [1:0] divider_reset_stage;
  logic [1:0] cfg_reset_stage;
  logic [1:0] rate_stage;

  // Generate both clocks
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    divider = 1'b0;
    rate_running = 1'b1;
    forever begin
      if (rate_running) begin
        #0.4445;
      end else begin
        #0.8335;
      end
      if (divider_rst_n === 1'b1) begin
        divider = ~divider;
      end else begin
        divider = 1'b0;
      end
      core_clk = 1'b1;
      cfg_clk = divider;
      if (rate_running) begin
        #0.4445;
      end else begin
        #0.8335;
      end
      core_clk = 1'b0;
      rate_running = rate_sel;
    end
  end

  // Synchronize the resets
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_stage <= 2'b00;
    end else begin
      core_reset_stage <= {core_reset_stage[0], 1'b1};
    end
  end

  always_ff @(posedge core_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      divider_reset_stage <= 2'b00;
    end else begin
      divider_reset_stage <= {divider_reset_stage[0], 1'b1};
    end
  end

  always_ff @(posedge cfg_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      cfg_reset_stage <= 2'b00;
    end else begin
      cfg_reset_stage <= {cfg_reset_stage[0], 1'b1};
    end
  end

  assign core_rst_sync_n = core_reset_stage[1];
  assign divider_rst_n = divider_reset_stage[1];
  assign cfg_rst_sync_n = cfg_reset_stage[1];

  // Report the running rate
  always_ff @(posedge core_clk) begin
    rate_stage <= {rate_stage[0], rate_running};
  end

  assign rate_22g = rate_stage[1];

endmodule
