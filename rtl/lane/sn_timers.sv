// Speed-negotiation window timers

module sn_timers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_22g,
  input  logic        oob_detected,
  input  logic [1:0]  oob_class,
  input  logic        align_lock,
  input  logic [23:0] rcdt_limit,
  input  logic [23:0] sntt_limit,
  input  logic [23:0] snlt_limit,
  output logic [1:0]  state,
  output logic [3:0]  window,
  output logic        window_end,
  output logic [4:0]  window_result
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RCDT = 2'd1;
  localparam logic [1:0] SNTT = 2'd2;
  localparam logic [1:0] DONE = 2'd3;
  localparam logic [1:0] COMINIT = 2'd1;
  localparam logic [1:0] COMSAS = 2'd2;

  logic [24:0] step;
  logic [24:0] elapsed;
  logic        phase_over;
  logic        lock_time;
  logic        checked;
  logic        locked;
  logic        lock_result;
  logic        timing;
  logic        cominit;
  logic        comsas;

  assign cominit     = oob_detected & (oob_class == COMINIT);
  assign comsas      = oob_detected & (oob_class == COMSAS);
  assign step        = rate_22g ? 25'd8 : 25'd15;
  assign timing      = (state == RCDT) | (state == SNTT);
  assign lock_result = checked ? locked : (lock_time & align_lock);

  // Count the ticks of the phase, starting with the first cycle's own ticks. The
  // comparisons are registered, so a phase ends one or two core periods after its
  // limit has passed. Both phase limits are compared at once, to keep the state out
  // of the comparator's inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      window        <= '0;
      elapsed       <= '0;
      phase_over    <= 1'b0;
      lock_time     <= 1'b0;
      checked       <= 1'b0;
      locked        <= 1'b0;
      window_end    <= 1'b0;
      window_result <= '0;
    end else begin
      window_end <= 1'b0;
      phase_over <= (state == SNTT) ? (elapsed >= {1'b0, sntt_limit}) : (elapsed >= {1'b0, rcdt_limit});
      lock_time  <= elapsed >= {1'b0, snlt_limit};
      elapsed    <= elapsed + step;

      if (cominit) begin
        state      <= IDLE;
        phase_over <= 1'b0;
        lock_time  <= 1'b0;
      end else if (comsas) begin
        state      <= RCDT;
        window     <= '0;
        elapsed    <= step;
        phase_over <= 1'b0;
        lock_time  <= 1'b0;
      end else if (!timing) begin
        elapsed <= '0;
      end else if (phase_over & (state == RCDT)) begin
        state      <= SNTT;
        elapsed    <= step;
        phase_over <= 1'b0;
        lock_time  <= 1'b0;
        checked    <= 1'b0;
        locked     <= 1'b0;
      end else if (phase_over) begin
        window_end    <= 1'b1;
        window_result <= {lock_result, window};
        elapsed       <= step;
        phase_over    <= 1'b0;
        lock_time     <= 1'b0;
        if (lock_result) begin
          state <= DONE;
        end else if (window == 4'd15) begin
          state <= IDLE;
        end else begin
          state  <= RCDT;
          window <= window + 4'd1;
        end
      end else if ((state == SNTT) & lock_time & !checked) begin
        checked <= 1'b1;
        locked  <= align_lock;
      end
    end
  end

endmodule
