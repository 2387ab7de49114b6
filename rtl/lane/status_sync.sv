// Toggle-qualified status crossing

module status_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_word,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_word,
  output logic             dst_update
);

  // A source reset can withdraw a request toggle that the destination is still
  // sampling, so the source waits this many cycles before it loads held_word again.
  // Six covers three destination cycles with the source clock up to twice as fast.
  localparam int QUIET_CYCLES = 6;

  logic             request;
  logic             request_synced;
  logic             ack;
  logic             ack_synced;
  logic             ready;
  logic             ready_synced;
  logic [WIDTH-1:0] held_word;
  logic             resend;
  logic [2:0]       quiet_count;
  logic             send;
  logic             capture;
  logic             src_running;
  logic [1:0]       reset_tail;
  logic             receiver_rst_n;
  logic             first_word;

  // Synchronize the handshake
  sync_bit u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_synced)
  );

  sync_bit u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_synced)
  );

  sync_bit u_ready_sync (
    .clk (src_clk),
    .d   (ready),
    .q   (ready_synced)
  );

  // Load and announce a new word. The source sends again after its own reset, and
  // while the destination reports that it has taken nothing since its reset.
  assign send = (request == ack_synced) & (quiet_count == '0) & ((src_word != held_word) | resend);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      resend <= 1'b1;
      quiet_count <= 3'(QUIET_CYCLES);
    end else begin
      if (send) begin
        request <= ~request;
      end
      resend <= (resend & ~send) | ~ready_synced;
      if (quiet_count != '0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (send) begin
      held_word <= src_word;
    end
  end

  // The receiver takes nothing while it sees the source in reset, through a
  // synchronizer, and its own reset lasts two cycles beyond dst_rst_n, which covers
  // the synchronizer's delay where the destination's reset is the shorter. A toggle
  // sent just before the reset then arrives while one of the two holds, and the
  // acknowledge absorbs it.
  sync_bit u_source_reset_sync (
    .clk (dst_clk),
    .d   (src_rst_n),
    .q   (src_running)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      reset_tail <= '0;
    end else begin
      reset_tail <= {reset_tail[0], 1'b1};
    end
  end

  assign receiver_rst_n = dst_rst_n & reset_tail[1];

  // The source's reset withdraws its request toggle from 1 to 0, possibly after the
  // destination has acknowledged it, and with the source clock stopped in reset the
  // withdrawal can arrive as late as the source's release. The receiver therefore
  // takes only a rising toggle from either reset until its first capture. The first
  // word that the source sends after its reset always raises the toggle, and a
  // withdrawn toggle always lowers it, whatever order the two synchronizers give.
  always_ff @(posedge dst_clk) begin
    if (!receiver_rst_n | !src_running) begin
      first_word <= 1'b1;
    end else if (capture) begin
      first_word <= 1'b0;
    end
  end

  // Take the held word on a request toggle and return the toggle as the acknowledge.
  // The acknowledge follows the request in reset too, so that a toggle seen in reset
  // is never taken from a held word that may be changing.
  always_ff @(posedge dst_clk) begin
    ack <= request_synced;
  end

  assign capture = (request_synced != ack) & src_running & (request_synced | ~first_word);

  always_ff @(posedge dst_clk) begin
    if (!receiver_rst_n) begin
      ready <= 1'b0;
      dst_word <= '0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= capture;
      if (capture) begin
        ready <= 1'b1;
        dst_word <= held_word;
      end
    end
  end

endmodule
