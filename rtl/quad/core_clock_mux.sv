// Core PLL clock mux
module core_clock_mux (
  input  logic pll22_clk,
  input  logic pll12_clk,
  input  logic rate_sel,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic mux_clk,
  output logic pll22_selected
);

  typedef enum logic [2:0] {
    RUN22,
    STOP22,
    START12,
    RUN12,
    STOP12
  } mux_state_t;

  logic       rate_synced;
  logic       reset_released;
  logic       ack12_synced;
  mux_state_t clkmux_state;
  logic       clkmux_en22;
  logic       clkmux_req12;

  logic       pll12_rst_n;
  logic       req12_synced;
  logic       clkmux_en12;
  logic       clkmux_ack12;

  logic       pll22_leg;
  logic       pll12_leg;

  // Synchronize into pll22_clk
  sync_bit u_clkmux_rate_sync (
    .clk (pll22_clk),
    .d   (rate_sel),
    .q   (rate_synced)
  );

  sync_bit u_clkmux_reset_level_sync (
    .clk (pll22_clk),
    .d   (core_rst_n),
    .q   (reset_released)
  );

  sync_bit u_clkmux_ack12_sync (
    .clk (pll22_clk),
    .d   (clkmux_ack12),
    .q   (ack12_synced)
  );

  // Sequence the legs from the pll22_clk side
  // The pll22_clk leg is chosen while the core reset is asserted. Its enable
  // is set through the acknowledgement rather than asynchronously, because a
  // reset that arrives while the pll12_clk leg runs would otherwise overlap
  // the two legs and corrupt core_clk and cfg_clk.
  always_ff @(posedge pll22_clk) begin
    if (!reset_released) begin
      clkmux_state <= ack12_synced ? STOP12 : RUN22;
      clkmux_en22 <= !ack12_synced;
      clkmux_req12 <= 1'b0;
    end else begin
      case (clkmux_state)
        RUN22: begin
          if (!rate_synced) begin
            clkmux_en22 <= 1'b0;
            clkmux_state <= STOP22;
          end
        end
        STOP22: begin
          clkmux_req12 <= 1'b1;
          clkmux_state <= START12;
        end
        START12: begin
          if (ack12_synced) begin
            clkmux_state <= RUN12;
          end
        end
        RUN12: begin
          if (rate_synced) begin
            clkmux_req12 <= 1'b0;
            clkmux_state <= STOP12;
          end
        end
        STOP12: begin
          if (!ack12_synced) begin
            clkmux_en22 <= 1'b1;
            clkmux_state <= RUN22;
          end
        end
        default: begin
          clkmux_req12 <= 1'b0;
          clkmux_state <= STOP12;
        end
      endcase
    end
  end

  assign pll22_selected = clkmux_en22;

  // Follow the request in the pll12_clk domain
  reset_sync u_clkmux_pll12_reset_sync (
    .clk       (pll12_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pll12_rst_n)
  );

  sync_bit u_clkmux_req12_sync (
    .clk (pll12_clk),
    .d   (clkmux_req12),
    .q   (req12_synced)
  );

  always_ff @(posedge pll12_clk or negedge pll12_rst_n) begin
    if (!pll12_rst_n) begin
      clkmux_en12 <= 1'b0;
    end else begin
      clkmux_en12 <= req12_synced;
    end
  end

  // A low acknowledgement means the enable was low for a whole cycle, so the
  // gate latched its closed state during the low phase before this edge.
  always_ff @(posedge pll12_clk) begin
    clkmux_ack12 <= clkmux_en12;
  end

  // Gate and combine the legs
  clock_gate u_pll22_gate (
    .clk         (pll22_clk),
    .enable      (clkmux_en22),
    .test_enable (1'b0),
    .gated_clk   (pll22_leg)
  );

  clock_gate u_pll12_gate (
    .clk         (pll12_clk),
    .enable      (clkmux_en12),
    .test_enable (1'b0),
    .gated_clk   (pll12_leg)
  );

  clock_or u_leg_or (
    .clk_a   (pll22_leg),
    .clk_b   (pll12_leg),
    .clk_out (mux_clk)
  );

endmodule
