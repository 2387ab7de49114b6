// Register bridge from cfg_clk to core_clk
module cfg_core_bridge (
  input  logic             cfg_clk,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             divider_rst_n,
  input  logic             cfg_request_open,
  input  logic             cfg_request_valid,
  input  logic             cfg_request_write,
  input  logic [13:0]      cfg_request_address,
  input  logic [31:0]      cfg_request_data,
  input  logic [3:0]       cfg_request_strobe,
  output logic             cfg_core_ready,
  output logic             core_response_valid,
  output logic             core_response_error,
  output logic [63:0]      core_response_data,
  output logic             access_quad,
  output logic [3:0]       access_lane,
  output logic [3:0]       access_log,
  output logic             access_write,
  output logic [7:0]       access_index,
  output logic             access_entry,
  output logic             access_side,
  output logic [31:0]      access_data,
  output logic [3:0]       access_strobe,
  input  logic [1:0]       band_read_done,
  input  logic [1:0][63:0] band_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESULT,
    HOLD
  } state_t;

  state_t      state;
  logic        cfg_phase;
  logic [1:0]  capture_phase;
  logic        response_update;
  logic [3:0]  response_load;
  logic [1:0]  result_clear;
  logic        core_request_valid;
  logic        core_request_blocked;
  logic [1:0]  cfg_edges_seen;
  logic        core_request_write;
  logic [13:0] core_request_address;
  logic [31:0] core_request_data;
  logic [3:0]  core_request_strobe;
  logic        core_result_error;
  logic [63:0] core_result_data;
  logic        target_quad;
  logic        target_lane;
  logic        target_log_register;
  logic        target_log_entry;
  logic        result_done;
  logic [63:0] result_data;
  logic        core_run;

  // Show the core reset to the cfg side
  // The slave only uses it to refuse a new access at once. The core side answers for everything that it has
  // been passed, so a late view here can refuse an access but never lose one.
  sync_bit #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (cfg_clk),
    .d   (core_rst_n),
    .q   (cfg_core_ready)
  );

  // Take the core reset into the sequencer through a synchronizer
  // The reset falls asynchronously, so no register that keeps running through it may take it as data
  // directly: the flops of one state register could take it in different cycles. Every sequencing term
  // reads this copy instead. Only the response's error flag, a single register, also takes the reset
  // directly, so that a response that the reset overtakes is an error at once.
  sync_bit #(
    .STAGES (2)
  ) u_core_run_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_run)
  );

  // Mark the core cycle that ends on a rising cfg_clk edge
  // Reset with the divider, so that it is 1 in the first cycle after the divider starts. Two copies mark the
  // same cycles for the wide request captures, so that cfg_phase itself drives only the control logic.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      cfg_phase <= 1'b1;
      capture_phase <= '1;
    end else begin
      cfg_phase <= ~cfg_phase;
      capture_phase <= ~capture_phase;
    end
  end

  // Count the first cfg_clk edges after the divider starts
  // cfg_clk is stopped during the cfg reset, so the slave's registers are cleared only at the first of these
  // edges, and what the first capture below sees is their power-up state. The request valid is therefore not
  // captured at that edge.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      cfg_edges_seen <= 2'd0;
    end else if (cfg_phase && cfg_edges_seen != 2'd2) begin
      cfg_edges_seen <= cfg_edges_seen + 2'd1;
    end
  end

  // Capture the request from cfg_clk
  // Multicycle: u_axi_slave launches cfg_request_* on a rising cfg_clk edge, and these registers capture them
  // only at the end of a cfg_phase cycle, two core periods later (slow to fast: setup 2, hold 1, at the end).
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      core_request_valid <= 1'b0;
    end else if (cfg_phase && cfg_edges_seen != 2'd0) begin
      core_request_valid <= cfg_request_valid;
    end
  end

  // Block a transaction that either reset has overtaken
  // Such a transaction gets an error and is never carried out. The block lifts only when the cfg side is seen
  // between transactions, so it also covers one accepted but not yet passed on, and one frozen in the cfg_clk
  // registers while cfg_clk stops for the cfg reset.
  always_ff @(posedge core_clk) begin
    if (!core_run || !divider_rst_n) begin
      core_request_blocked <= 1'b1;
    end else if (cfg_phase && !cfg_request_open && cfg_edges_seen == 2'd2) begin
      core_request_blocked <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_phase[0]) begin
      core_request_write <= cfg_request_write;
      core_request_address <= cfg_request_address;
      core_request_strobe <= cfg_request_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_phase[1]) begin
      core_request_data <= cfg_request_data;
    end
  end

  // Decode the target from the word address
  always_comb begin
    target_quad = core_request_address[13:2] == 12'd0;
    target_lane = core_request_address[13:6] == 8'd1;
    target_log_register = core_request_address[13:4] == 10'd8;
    target_log_entry = core_request_address[13:12] == 2'b01;
  end

  // Sequence one access
  // The handshake follows the cfg_clk domain's reset, so it runs on through a core reset and answers every
  // request made during one, or overtaken by one before its result, with an error.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      state <= IDLE;
      access_quad <= 1'b0;
      access_lane <= '0;
      access_log <= '0;
    end else begin
      access_quad <= 1'b0;
      access_lane <= '0;
      access_log <= '0;
      case (state)
        IDLE: begin
          if (core_request_valid && !core_request_blocked && core_run) begin
            access_quad <= target_quad;
            access_lane <= target_lane ? 4'd1 << core_request_address[5:4] : 4'd0;
            if (target_log_entry) begin
              access_log <= 4'd1 << core_request_address[11:10];
            end else if (target_log_register) begin
              access_log <= 4'd1 << core_request_address[3:2];
            end
            state <= ACCESS;
          end else if (core_request_valid) begin
            state <= RESULT;
          end
        end
        ACCESS: begin
          if (result_done || core_request_blocked || !core_run) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (response_update) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (response_update) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Format the index fields for the units
  // Write, data and strobe go straight from the captured request, which stays put until the response.
  assign access_write = core_request_write;
  assign access_data = core_request_data;
  assign access_strobe = core_request_strobe;

  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      access_entry <= target_log_entry;
      if (target_log_entry) begin
        access_index <= core_request_address[8:1];
        access_side <= core_request_address[9];
      end else begin
        access_index <= core_request_address[7:0];
        access_side <= core_request_address[1];
      end
    end
  end

  // Gather the band results
  // Only the addressed unit answers, and the others hold their data at zero.
  assign result_done = |band_read_done;
  assign result_data = band_read_data[0] | band_read_data[1];

  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      core_result_error <= 1'b1;
    end else if (state == ACCESS && result_done && !core_request_blocked && core_run) begin
      core_result_error <= 1'b0;
    end
  end

  // Collect the data of each access
  // The bands bring zero in every cycle but that of the answer, so the data does not wait for the done and
  // error terms that come from the far band, and a result with an error is never used. The clear follows
  // the idle state a cycle late, from a register for each half. No answer comes in the first cycle of an
  // access, so the clear is still in time.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      result_clear <= '1;
    end else begin
      result_clear <= {2{state == IDLE}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_clear[0]) begin
      core_result_data[31:0] <= '0;
    end else begin
      core_result_data[31:0] <= core_result_data[31:0] | result_data[31:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_clear[1]) begin
      core_result_data[63:32] <= '0;
    end else begin
      core_result_data[63:32] <= core_result_data[63:32] | result_data[63:32];
    end
  end

  // Time each response change one cycle ahead
  // cfg_phase toggles, so a strobe set in a cycle without it falls in the next cfg_phase cycle.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      response_update <= 1'b0;
      response_load <= '0;
    end else begin
      response_update <= !cfg_phase && (state == RESULT || (state == HOLD && !core_request_valid));
      response_load <= {4{!cfg_phase && state == RESULT}};
    end
  end

  // Launch the response toward cfg_clk
  // Multicycle: these registers change only at the end of a cfg_phase cycle, and u_axi_slave captures them on
  // the next rising cfg_clk edge, two core periods later (fast to slow: setup 2, hold 1, at the start). The
  // cfg reset may clear them at any edge, while cfg_clk is stopped and its registers are held in reset.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      core_response_valid <= 1'b0;
    end else if (response_update) begin
      core_response_valid <= state == RESULT;
    end
  end

  // Load the response with registers of its own, equal to response_update in state RESULT
  // The state leaves RESULT only on response_update, which is never set in two cycles in a row. Each quarter
  // of the data has its own copy of the load, to bound its fan-out.
  always_ff @(posedge core_clk) begin
    if (response_load[0]) begin
      core_response_error <= core_result_error | core_request_blocked | ~core_run | ~core_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (response_load[quarter]) begin
        core_response_data[quarter * 16 +: 16] <= core_result_data[quarter * 16 +: 16];
      end
    end
  end

  // Check the related 2:1 pairing behind the multicycle constraints
  // Every cfg_clk to core_clk path is given two core periods, which holds only while cfg_phase marks the core
  // cycle that ends on a rising cfg_clk edge. cfg_clk, as sampled before each core edge, is then low exactly
  // when cfg_phase is 1. The check waits until it has seen the divider's reset, because before that the
  // registers hold whatever state they started in.
`ifndef SYNTHESIS
  logic divider_reset_seen;

  initial divider_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!divider_rst_n) begin
      divider_reset_seen <= 1'b1;
    end
  end

  cfg_phase_aligned: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen) cfg_phase == !cfg_clk);

  // Check every load enable of the crossing registers against cfg_phase
  // In zero-delay simulation a capture one core cycle early or late still takes the right value, so the
  // enables are checked directly, and each register may change only after a cfg_phase cycle.
  capture_phase_copies: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    capture_phase == {2{cfg_phase}});

  response_update_phase: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    response_update |-> cfg_phase);

  response_load_phase: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    response_load != '0 |-> cfg_phase);

  request_valid_loaded: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    !$stable(core_request_valid) |-> $past(cfg_phase));

  request_block_lifted: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    $fell(core_request_blocked) |-> $past(cfg_phase));

  request_fields_loaded: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    !$stable({core_request_write, core_request_address, core_request_strobe}) |-> $past(cfg_phase));

  request_data_loaded: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    !$stable(core_request_data) |-> $past(cfg_phase));

  response_valid_loaded: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    !$stable(core_response_valid) |-> $past(cfg_phase));

  response_fields_loaded: assert property (@(posedge core_clk) disable iff (!divider_rst_n || !divider_reset_seen)
    !$stable({core_response_error, core_response_data}) |-> $past(cfg_phase));
`endif

endmodule
