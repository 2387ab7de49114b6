// Event queue testbench

module event_queue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DUTS = 3;
  localparam int DEPTHS [DUTS] = '{4, 8, 16};

  logic        clk;
  logic        rst_n;
  logic        status_rst_n;
  logic        events_en;
  logic        rate_22g;
  logic [31:0] timestamp;
  logic        oob_detected;
  logic [1:0]  oob_class;
  logic        window_end;
  logic [4:0]  window_result;
  logic        cdr_lock;
  logic        align_lock;
  logic [7:0]  request;
  logic        recentred;
  logic [1:0]  recentre_cause;
  logic        evt_ready;
  logic        evt_valid [DUTS];
  logic [63:0] evt_data [DUTS];
  logic [6:0]  dropped [DUTS];

  // one queue of each accepted depth, on the same stimulus
  for (genvar d = 0; d < DUTS; d++) begin : g_dut
    event_queue #(.DEPTH(DEPTHS[d])) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .status_rst_n  (status_rst_n),
      .events_en     (events_en),
      .rate_22g      (rate_22g),
      .timestamp     (timestamp),
      .oob_detected  (oob_detected),
      .oob_class     (oob_class),
      .window_end    (window_end),
      .window_result (window_result),
      .cdr_lock      (cdr_lock),
      .align_lock    (align_lock),
      .request       (request),
      .recentred     (recentred),
      .recentre_cause (recentre_cause),
      .evt_valid     (evt_valid[d]),
      .evt_ready     (evt_ready),
      .evt_data      (evt_data[d]),
      .dropped       (dropped[d])
    );
  end

  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #0.444444;
      clk = !clk;
    end
  end

  // Reference model of the sources, the pick and one queue, written from the event
  // rules: one pending event per source, the lowest code first, one a cycle, and a
  // drop when the queue is full at the start of the cycle or a pending event is
  // replaced. The drop count shows a cycle's drops one cycle later.
  class queue_model;
    int          depth;
    bit [5:0]    pending;
    bit [27:0]   payload [6];
    bit [63:0]   entries [$];
    int          dropped;
    int          drops_last;
    int          queued;

    function new(int queue_depth);
      depth = queue_depth;
      pending = '0;
      dropped = 0;
      drops_last = 0;
      queued = 0;
    endfunction

    function void reset();
      pending = '0;
      entries.delete();
      dropped = 0;
      drops_last = 0;
    endfunction

    function void step(bit enabled, bit [5:0] raise, bit [27:0] raise_payload [6], bit [31:0] time_now,
                       bit ready);
      int picked;
      int drops;
      picked = -1;
      drops = 0;
      for (int k = 5; k >= 0; k--) begin
        if (pending[k]) begin
          picked = k;
        end
      end
      if (ready && entries.size() != 0) begin
        void'(entries.pop_front());
      end
      if (enabled && picked >= 0) begin
        if (entries.size() + ((ready && entries.size() != 0) ? 1 : 0) >= depth) begin
          drops++;
        end else begin
          entries.push_back({time_now, 4'(picked + 1), payload[picked]});
          queued++;
        end
      end
      for (int k = 0; k < 6; k++) begin
        if (enabled && raise[k] && pending[k] && k != picked) begin
          drops++;
        end
        if (raise[k]) begin
          payload[k] = raise_payload[k];
        end
        if (!enabled) begin
          pending[k] = 1'b0;
        end else if (raise[k]) begin
          pending[k] = 1'b1;
        end else if (k == picked) begin
          pending[k] = 1'b0;
        end
      end
      dropped = (dropped + drops_last > 127) ? 127 : dropped + drops_last;
      drops_last = drops;
    endfunction
  endclass

  queue_model models [DUTS];
  bit        cdr_last;
  bit        align_last;
  bit [7:0]  request_last;

  // step the models on each rising edge with the values the design samples
  always @(posedge clk) begin
    bit [5:0]  raise;
    bit [27:0] raise_payload [6];
    raise[0] = oob_detected;
    raise[1] = window_end;
    raise[2] = cdr_lock != cdr_last;
    raise[3] = align_lock != align_last;
    raise[4] = request != request_last;
    raise[5] = recentred;
    raise_payload[0] = {26'd0, oob_class};
    raise_payload[1] = {22'd0, rate_22g, window_result};
    raise_payload[2] = {27'd0, cdr_lock};
    raise_payload[3] = {26'd0, rate_22g, align_lock};
    raise_payload[4] = {20'd0, request};
    raise_payload[5] = {26'd0, recentre_cause};
    for (int d = 0; d < DUTS; d++) begin
      if (!rst_n) begin
        models[d].reset();
      end else begin
        models[d].step(events_en, raise, raise_payload, timestamp, evt_ready);
      end
    end
    cdr_last     = cdr_lock;
    align_last   = status_rst_n ? align_lock : 1'b0;
    request_last = status_rst_n ? request : 8'd0;
  end

  // compare on each falling edge
  int compared = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < DUTS; d++) begin
        compared++;
        if ($isunknown({evt_valid[d], dropped[d]})) begin
          fail($sformatf("depth %0d: control output unknown", DEPTHS[d]));
        end
        if (evt_valid[d] != (models[d].entries.size() != 0)) begin
          fail($sformatf("depth %0d: valid %b, model holds %0d", DEPTHS[d], evt_valid[d], models[d].entries.size()));
        end else if (evt_valid[d] && evt_data[d] != models[d].entries[0]) begin
          fail($sformatf("depth %0d: event %016h, expected %016h", DEPTHS[d], evt_data[d], models[d].entries[0]));
        end
        if (int'(dropped[d]) != models[d].dropped) begin
          fail($sformatf("depth %0d: dropped %0d, expected %0d", DEPTHS[d], dropped[d], models[d].dropped));
        end
      end
    end
  end

  always @(posedge clk) begin
    timestamp <= timestamp + (rate_22g ? 32'd8 : 32'd15);
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic quiet();
    oob_detected = 1'b0;
    window_end   = 1'b0;
    recentred    = 1'b0;
  endtask

  // Random traffic: event rates in percent, ready in percent
  task automatic random_traffic(int count, int event_rate, int ready_rate);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      oob_detected  = ($urandom_range(99) < event_rate);
      oob_class     = 2'($urandom_range(3, 1));
      window_end    = ($urandom_range(99) < event_rate);
      window_result = 5'($urandom);
      recentred      = ($urandom_range(99) < event_rate);
      recentre_cause = 2'($urandom_range(3, 1));
      if ($urandom_range(99) < event_rate) begin
        cdr_lock = !cdr_lock;
      end
      if (status_rst_n && $urandom_range(99) < event_rate) begin
        align_lock = !align_lock;
      end
      if (status_rst_n && $urandom_range(99) < event_rate) begin
        request = 8'($urandom);
      end
      evt_ready = ($urandom_range(99) < ready_rate);
      if ($urandom_range(999) == 0) begin
        rate_22g = !rate_22g;
      end
    end
    @(negedge clk);
    quiet();
  endtask

  task automatic expect_head(int d, int code, bit [27:0] payload);
    if (!evt_valid[d] || int'(evt_data[d][31:28]) != code || evt_data[d][27:0] != payload) begin
      fail($sformatf("depth %0d: head %016h, expected code %0d payload %07h", DEPTHS[d], evt_data[d], code, payload));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int d = 0; d < DUTS; d++) begin
      models[d] = new(DEPTHS[d]);
    end
    rst_n         = 1'b0;
    status_rst_n  = 1'b0;
    events_en     = 1'b1;
    rate_22g      = 1'b1;
    timestamp     = '0;
    oob_detected  = 1'b0;
    oob_class     = '0;
    window_end    = 1'b0;
    window_result = '0;
    cdr_lock      = 1'b0;
    align_lock    = 1'b0;
    request       = '0;
    recentred     = 1'b0;
    recentre_cause = '0;
    evt_ready     = 1'b0;
    cycles(4);
    rst_n        = 1'b1;
    status_rst_n = 1'b1;
    cycles(2);

    // all six sources in one cycle leave in code order
    $display("event_queue_tb: six sources at once");
    oob_detected  = 1'b1;
    oob_class     = 2'd2;
    window_end    = 1'b1;
    window_result = 5'h13;
    cdr_lock      = 1'b1;
    align_lock    = 1'b1;
    request       = 8'ha5;
    recentred     = 1'b1;
    recentre_cause = 2'd2;
    cycles(1);
    quiet();
    cycles(7);
    expect_head(2, 1, 28'h2);
    for (int code = 1; code <= 6; code++) begin
      case (code)
        1: expect_head(2, 1, 28'h2);
        2: expect_head(2, 2, 28'h33);
        3: expect_head(2, 3, 28'h1);
        4: expect_head(2, 4, 28'h3);
        5: expect_head(2, 5, 28'ha5);
        default: expect_head(2, 6, 28'h2);
      endcase
      evt_ready = 1'b1;
      cycles(1);
      evt_ready = 1'b0;
    end
    if (evt_valid[2]) begin
      fail("queue not empty after six events");
    end

    // A side reset clears the status copies without raising events. The copies
    // clear on the first edge of the reset, as the status receiver's do.
    $display("event_queue_tb: status reset");
    status_rst_n = 1'b0;
    cycles(1);
    align_lock   = 1'b0;
    request      = 8'd0;
    cycles(5);
    status_rst_n = 1'b1;
    cycles(5);
    if (evt_valid[2]) begin
      fail("status reset raised an event");
    end

    // disabled events are neither queued nor counted
    $display("event_queue_tb: events disabled");
    events_en = 1'b0;
    random_traffic(300, 20, 50);
    cycles(4);
    if (evt_valid[2] || dropped[2] != 7'd0) begin
      fail("events queued or counted while disabled");
    end
    events_en = 1'b1;

    // a full queue drops and counts, up to saturation
    $display("event_queue_tb: full queues");
    random_traffic(2000, 30, 0);
    cycles(2);
    if (dropped[0] != 7'd127) begin
      fail($sformatf("drop count %0d did not saturate", dropped[0]));
    end
    random_traffic(500, 0, 100);

    // core reset in mid-traffic, then traffic in the first cycle after it
    $display("event_queue_tb: reset in mid-traffic");
    random_traffic(100, 30, 30);
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    random_traffic(100, 30, 30);

    // long random runs at several loads
    $display("event_queue_tb: random traffic");
    for (int run = 0; run < 12; run++) begin
      random_traffic(4000, 2 + 4 * run, 10 + 8 * run);
      if (run % 4 == 3) begin
        events_en = 1'b0;
        random_traffic(50, 20, 50);
        events_en = 1'b1;
        status_rst_n = 1'b0;
        cycles(1);
        align_lock   = 1'b0;
        request      = 8'd0;
        random_traffic(20, 20, 50);
        status_rst_n = 1'b1;
      end
    end
    random_traffic(200, 0, 100);

    $display("event_queue_tb: %0d comparisons, %0d, %0d and %0d events queued", compared, models[0].queued,
             models[1].queued, models[2].queued);
    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("event_queue_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
