// Event sources and queue

module event_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        status_rst_n,
  input  logic        events_en,
  input  logic        rate_22g,
  input  logic [31:0] timestamp,
  input  logic        oob_detected,
  input  logic [1:0]  oob_class,
  input  logic        window_end,
  input  logic [4:0]  window_result,
  input  logic        cdr_lock,
  input  logic        align_lock,
  input  logic [7:0]  request,
  input  logic        recentred,
  input  logic [1:0]  recentre_cause,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  output logic [6:0]  dropped
);

  localparam int SOURCES = 6;

  // Watch the state sources for changes. The previous values of the status copies
  // reset with the copies, so a side reset raises no event.
  logic       cdr_lock_last;
  logic       align_lock_last;
  logic [7:0] request_last;

  always_ff @(posedge clk) begin
    cdr_lock_last <= cdr_lock;
  end

  always_ff @(posedge clk) begin
    if (!status_rst_n) begin
      align_lock_last <= 1'b0;
      request_last    <= '0;
    end else begin
      align_lock_last <= align_lock;
      request_last    <= request;
    end
  end

  // raise events by code, code 1 in bit 0
  logic [SOURCES-1:0] raise;

  assign raise[0] = oob_detected;
  assign raise[1] = window_end;
  assign raise[2] = cdr_lock != cdr_lock_last;
  assign raise[3] = align_lock != align_lock_last;
  assign raise[4] = request != request_last;
  assign raise[5] = recentred;

  // Hold one event per source, the newest where a second one arrives. Payloads keep
  // only their listed bits.
  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] picked;
  logic [SOURCES-1:0] lost;
  logic [1:0]         oob_payload;
  logic [5:0]         window_payload;
  logic               cdr_payload;
  logic [1:0]         align_payload;
  logic [7:0]         request_payload;
  logic [1:0]         recentre_payload;
  logic               any_pending;
  logic               full;
  logic               push;
  logic               pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= {SOURCES{events_en}} & (raise | (pending & ~picked));
    end
  end

  always_ff @(posedge clk) begin
    if (raise[0]) begin
      oob_payload <= oob_class;
    end
    if (raise[1]) begin
      window_payload <= {rate_22g, window_result};
    end
    if (raise[2]) begin
      cdr_payload <= cdr_lock;
    end
    if (raise[3]) begin
      align_payload <= {rate_22g, align_lock};
    end
    if (raise[4]) begin
      request_payload <= request;
    end
    if (raise[5]) begin
      recentre_payload <= recentre_cause;
    end
  end

  // pick the lowest pending code
  logic [2:0] picked_code;
  logic [7:0] picked_payload;

  always_comb begin
    picked         = '0;
    picked_code    = 3'd6;
    picked_payload = {6'd0, recentre_payload};
    if (pending[0]) begin
      picked[0]      = 1'b1;
      picked_code    = 3'd1;
      picked_payload = {6'd0, oob_payload};
    end else if (pending[1]) begin
      picked[1]      = 1'b1;
      picked_code    = 3'd2;
      picked_payload = {2'd0, window_payload};
    end else if (pending[2]) begin
      picked[2]      = 1'b1;
      picked_code    = 3'd3;
      picked_payload = {7'd0, cdr_payload};
    end else if (pending[3]) begin
      picked[3]      = 1'b1;
      picked_code    = 3'd4;
      picked_payload = {6'd0, align_payload};
    end else if (pending[4]) begin
      picked[4]      = 1'b1;
      picked_code    = 3'd5;
      picked_payload = request_payload;
    end else begin
      picked[5]      = pending[5];
    end
  end

  assign any_pending = events_en & (pending != '0);
  assign push        = any_pending & !full;
  assign lost        = raise & pending & ~picked;

  // Count events dropped at a full queue or replaced while pending. The count of a
  // cycle is registered before it is added, to keep the change detectors, the sum
  // and the saturation out of one cycle.
  logic [2:0] drop_count;
  logic [2:0] drops;
  logic [7:0] dropped_sum;

  always_comb begin
    drop_count = {2'd0, any_pending & full};
    for (int k = 0; k < SOURCES; k++) begin
      drop_count = drop_count + {2'd0, events_en & lost[k]};
    end
  end

  assign dropped_sum = {1'b0, dropped} + {5'd0, drops};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops   <= '0;
      dropped <= '0;
    end else begin
      drops <= drop_count;
      if (dropped_sum[7]) begin
        dropped <= 7'h7f;
      end else begin
        dropped <= dropped_sum[6:0];
      end
    end
  end

  // Queue

  // Entry 0 is the head and drives the port. An entry is loaded from the one above
  // it, or with the new event where the queue ends, so the head never takes an
  // unwritten entry. An entry holds the timestamp, the code and the eight payload
  // bits that any event uses.
  logic [DEPTH-1:0][42:0] entries;
  logic [DEPTH-1:0]       occupied;
  logic [42:0]            new_entry;

  assign full      = occupied[DEPTH-1];
  assign pop       = occupied[0] & evt_ready;
  assign new_entry = {timestamp, picked_code, picked_payload};

  // Clock each entry only in the cycle that it loads. On a pop it takes the entry
  // above it, or the new event where the queue ends.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_above;
    logic take_new;
    logic entry_clk;

    assign take_above = pop & (i < DEPTH - 1) & occupied[(i + 1) % DEPTH];
    assign take_new   = pop ? (push & occupied[i]) : (push & !occupied[i] & ((i == 0) || occupied[(i + DEPTH - 1) % DEPTH]));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (take_above | take_new),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[i] <= take_above ? entries[(i + 1) % DEPTH] : new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (pop & !push) begin
      occupied <= occupied >> 1;
    end else if (push & !pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end
  end

  assign evt_valid = occupied[0];
  assign evt_data  = {entries[0][42:11], 1'b0, entries[0][10:8], 20'd0, entries[0][7:0]};

endmodule
