// Recovered clock mux
module rclk_mux #(
  parameter int WATCHDOG_CYCLES = 8
) (
  input  logic core_clk,
  input  logic rclk,
  input  logic core_rst_n,
  input  logic cdr_lock,
  input  logic test_mode,
  output logic clk_out,
  output logic on_rclk,
  output logic switch_busy
);

  localparam int COUNT_WIDTH = $clog2(WATCHDOG_CYCLES + 1);

  typedef enum logic [2:0] {
    CORE_RUN,
    CORE_STOP,
    RCLK_START,
    RCLK_RUN,
    RCLK_STOP,
    FORCED,
    FORCE_HOLD
  } mux_state_t;

  // The request is a two-bit Gray code whose odd steps ask for the recovered
  // leg. An off code that follows an unacknowledged on code is then new, and
  // an acknowledgement left over from before the request never matches it.
  function automatic logic [1:0] next_code(input logic [1:0] code);
    return {code[0], ~code[1]};
  endfunction

  logic                   lock_synced;
  logic                   beat_synced;
  logic [1:0]             ack_synced;
  logic                   beat_last;
  logic [COUNT_WIDTH-1:0] watchdog_count;
  logic                   lock_ok;
  logic                   rclk_stalled;
  logic                   acked;
  mux_state_t             mux_state;
  mux_state_t             state_next;
  logic                   clkmux_en_core;
  logic [1:0]             clkmux_request;
  logic                   clkmux_force;
  logic [1:0]             clkmux_force_delay;
  logic                   en_core_next;
  logic [1:0]             request_next;
  logic                   force_next;
  logic                   force_late;

  logic                   rclk_rst_n;
  logic [1:0]             request_rclk;
  logic                   clkmux_en_rclk;
  logic [1:0]             clkmux_ack;
  logic                   clkmux_beat_half;
  logic                   clkmux_beat;

  logic                   core_leg;
  logic                   rclk_gated;
  logic                   rclk_held;
  logic                   rclk_leg;
  logic                   legs_clk;

  // Synchronize into core_clk
  sync_bit u_lock_sync (
    .clk (core_clk),
    .d   (cdr_lock),
    .q   (lock_synced)
  );

  sync_bit u_beat_sync (
    .clk (core_clk),
    .d   (clkmux_beat),
    .q   (beat_synced)
  );

  sync_bit u_ack_sync0 (
    .clk (core_clk),
    .d   (clkmux_ack[0]),
    .q   (ack_synced[0])
  );

  sync_bit u_ack_sync1 (
    .clk (core_clk),
    .d   (clkmux_ack[1]),
    .q   (ack_synced[1])
  );

  // Watch for recovered clock edges
  // The beat changes on every second rclk edge, so that a recovered clock
  // faster than core_clk cannot alias into an apparent stall.
  assign rclk_stalled = (watchdog_count == COUNT_WIDTH'(WATCHDOG_CYCLES));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_last <= 1'b0;
      watchdog_count <= '0;
    end else begin
      beat_last <= beat_synced;
      if (beat_synced != beat_last) begin
        watchdog_count <= '0;
      end else if (!rclk_stalled) begin
        watchdog_count <= watchdog_count + 1'b1;
      end
    end
  end

  // Sequence the handover
  assign lock_ok = lock_synced && !test_mode;
  assign acked = (ack_synced == clkmux_request);
  assign force_late = clkmux_force_delay[1];

  always_comb begin
    state_next = mux_state;
    en_core_next = clkmux_en_core;
    request_next = clkmux_request;
    force_next = clkmux_force;
    case (mux_state)
      CORE_RUN: begin
        if (lock_ok && !rclk_stalled && !force_late) begin
          en_core_next = 1'b0;
          state_next = CORE_STOP;
        end
      end
      CORE_STOP: begin
        request_next = next_code(clkmux_request);
        state_next = RCLK_START;
      end
      RCLK_START, RCLK_RUN: begin
        if (rclk_stalled) begin
          force_next = 1'b1;
          request_next = next_code(clkmux_request);
          state_next = FORCED;
        end else if (!lock_ok) begin
          request_next = next_code(clkmux_request);
          state_next = RCLK_STOP;
        end else if (acked) begin
          state_next = RCLK_RUN;
        end
      end
      RCLK_STOP: begin
        if (rclk_stalled) begin
          force_next = 1'b1;
          state_next = FORCED;
        end else if (acked) begin
          en_core_next = 1'b1;
          state_next = CORE_RUN;
        end
      end
      FORCED: begin
        if (force_late) begin
          en_core_next = 1'b1;
          state_next = FORCE_HOLD;
        end
      end
      FORCE_HOLD: begin
        if (acked) begin
          force_next = 1'b0;
          state_next = CORE_RUN;
        end
      end
      default: begin
        force_next = 1'b1;
        state_next = FORCED;
      end
    endcase
  end

  // Set the leg enables, request and force at once on reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clkmux_en_core <= 1'b1;
      clkmux_request <= 2'b00;
      clkmux_force <= 1'b1;
      clkmux_force_delay <= 2'b11;
    end else begin
      clkmux_en_core <= en_core_next;
      clkmux_request <= request_next;
      clkmux_force <= force_next;
      clkmux_force_delay <= {clkmux_force_delay[0], clkmux_force};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mux_state <= FORCE_HOLD;
      on_rclk <= 1'b0;
      switch_busy <= 1'b0;
    end else begin
      mux_state <= state_next;
      on_rclk <= (state_next == RCLK_RUN);
      switch_busy <= (state_next == CORE_STOP) || (state_next == RCLK_START)
                  || (state_next == RCLK_STOP) || (state_next == FORCED);
    end
  end

  // Follow the request in the rclk domain
  // This reset is released on rclk edges. With no recovered clock the rclk
  // side stays in reset, no acknowledgement comes and the force stays on.
  reset_sync u_clkmux_rclk_reset_sync (
    .clk       (rclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rclk_rst_n)
  );

  sync_bit_clear u_clkmux_request_sync0 (
    .clk     (rclk),
    .clear_n (rclk_rst_n),
    .d       (clkmux_request[0]),
    .q       (request_rclk[0])
  );

  sync_bit_clear u_clkmux_request_sync1 (
    .clk     (rclk),
    .clear_n (rclk_rst_n),
    .d       (clkmux_request[1]),
    .q       (request_rclk[1])
  );

  // Acknowledge a code only after the enable has matched it for a whole
  // rclk cycle. An acknowledged off code then proves that the gate latched
  // its closed state during a full low phase.
  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      clkmux_en_rclk <= 1'b0;
      clkmux_ack <= 2'b10;
      clkmux_beat_half <= 1'b0;
      clkmux_beat <= 1'b0;
    end else begin
      clkmux_en_rclk <= ^request_rclk;
      if (clkmux_en_rclk == ^request_rclk) begin
        clkmux_ack <= request_rclk;
      end
      clkmux_beat_half <= !clkmux_beat_half;
      clkmux_beat <= clkmux_beat ^ clkmux_beat_half;
    end
  end

  // Gate the legs
  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (clkmux_en_core),
    .test_enable (1'b0),
    .gated_clk   (core_leg)
  );

  clock_gate u_rclk_gate (
    .clk         (rclk),
    .enable      (clkmux_en_rclk),
    .test_enable (1'b0),
    .gated_clk   (rclk_gated)
  );

  // The second gate takes the force only while the recovered leg is low, so
  // a pulse that has begun is never cut. The AND after it takes the force two
  // core cycles later and ends a recovered clock that has stopped high.
  clock_gate u_rclk_hold_gate (
    .clk         (rclk_gated),
    .enable      (!clkmux_force),
    .test_enable (1'b0),
    .gated_clk   (rclk_held)
  );

  clock_and u_rclk_force_gate (
    .clk       (rclk_held),
    .enable    (!(force_late || test_mode)),
    .gated_clk (rclk_leg)
  );

  clock_or u_leg_or (
    .clk_a   (core_leg),
    .clk_b   (rclk_leg),
    .clk_out (legs_clk)
  );

  clock_mux u_test_mux (
    .clk_0   (legs_clk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
