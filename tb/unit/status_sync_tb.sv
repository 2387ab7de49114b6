// Status crossing unit bench

`timescale 1ns / 1ps

module status_sync_tb;

  localparam int WIDTH = 41;
  localparam int BOUND_CYCLES = 12;
  localparam real APERTURE_NS = 0.1;

  logic             src_clk;
  logic             src_rst_n;
  logic [WIDTH-1:0] src_word;
  logic             dst_clk;
  logic             dst_rst_n;
  logic [WIDTH-1:0] dst_word;
  logic             dst_update;

  status_sync #(.WIDTH(WIDTH)) dut (
    .src_clk    (src_clk),
    .src_rst_n  (src_rst_n),
    .src_word   (src_word),
    .dst_clk    (dst_clk),
    .dst_rst_n  (dst_rst_n),
    .dst_word   (dst_word),
    .dst_update (dst_update)
  );

  real src_half;
  real dst_half;
  real bound_ns;
  real settle_from;
  real held_changed;
  real worst_latency;
  bit  settled;
  int  errors;
  int  captures;
  int  converged;
  int  resets;
  bit  running;
  bit  finished;

  // The source clock can follow the destination clock, as a lane side does while its
  // mux passes core_clk
  bit same_clock = 1'b0;

  // The source clock can also stop high, as a recovered clock does that stops while
  // its lock holds, and restart with a rising edge at src_restart
  bit  src_stop = 1'b0;
  real src_restart;

  initial begin
    src_clk = 1'b0;
    forever begin
      if (same_clock) begin
        @(dst_clk);
        src_clk = dst_clk;
      end else begin
        #(src_half) src_clk = ~src_clk;
        if (src_stop && src_clk) begin
          wait (!src_stop);
          src_clk = 1'b0;
          #(src_restart - $realtime) src_clk = 1'b1;
        end
      end
    end
  end

  initial begin
    dst_clk = 1'b0;
    forever #(dst_half) dst_clk = ~dst_clk;
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("  FAIL at %0t: %s", $time, what);
    end
  endtask

  // Note the source edge at which the held word last moved
  logic [WIDTH-1:0] held_seen;

  initial begin
    forever begin
      @(posedge src_clk);
      #0.001;
      if (dut.held_word !== held_seen) begin
        held_seen = dut.held_word;
        held_changed = $realtime - 0.001;
      end
    end
  end

  // Change the source word in bursts and quiet stretches
  always @(negedge src_clk) begin
    if (running && $urandom_range(0, 99) < 6) begin
      src_word <= {9'($urandom), 32'($urandom)};
      settle_from = $realtime;
    end
  end

  // Note the time of the last destination edge
  real dst_edge_time;

  always @(posedge dst_clk) begin
    dst_edge_time = $realtime;
  end

  // Check every destination cycle, against the resets as the clocks sampled them
  logic [WIDTH-1:0] dst_last;
  logic             src_reset_sampled;
  logic             dst_reset_sampled;

  always @(posedge src_clk) begin
    if (src_rst_n && !src_reset_sampled) begin
      settle_from = $realtime;
    end
    src_reset_sampled <= src_rst_n;
  end

  always @(posedge dst_clk) begin
    if (dst_rst_n && !dst_reset_sampled) begin
      settle_from = $realtime;
    end
    dst_reset_sampled <= dst_rst_n;
  end

  always @(negedge dst_clk) begin
    if (!dst_reset_sampled) begin
      if (dst_word !== '0 || dst_update !== 1'b0) begin
        fail("destination not cleared in reset");
      end
    end else begin

      // a capture takes a held word that has been still for a whole cycle
      if (dst_update) begin
        captures++;
        if ($realtime - dst_half - held_changed < 2.0 * dst_half) begin
          fail($sformatf("held word moved %.3f ns before the capture", $realtime - dst_half - held_changed));
        end
      end else if (dst_word !== dst_last) begin
        fail("destination word changed without an update");
      end

      // the source word arrives within the bound
      if (src_reset_sampled && dst_word === src_word && !settled) begin
        settled = 1'b1;
        converged++;
        if ($realtime - settle_from > worst_latency) begin
          worst_latency = $realtime - settle_from;
        end
      end else if (dst_word !== src_word) begin
        settled = 1'b0;
      end
      if (src_reset_sampled && dst_word !== src_word && $realtime - settle_from > bound_ns) begin
        fail($sformatf("word %h not shown %.1f ns after it settled", src_word, $realtime - settle_from));
        settle_from = $realtime;
      end
    end
    dst_last = dst_word;
  end

  // Reset one side or both, with either release first
  task automatic reset_sides(bit source_side, bit destination_side);
    int source_cycles;
    int destination_cycles;
    source_cycles = $urandom_range(1, 6);
    destination_cycles = $urandom_range(1, 6);
    resets++;
    fork
      if (source_side) begin
        @(negedge src_clk);
        src_rst_n <= 1'b0;
        repeat (source_cycles) @(negedge src_clk);
        src_rst_n <= 1'b1;
      end
      if (destination_side) begin
        @(negedge dst_clk);
        dst_rst_n <= 1'b0;
        repeat (destination_cycles) @(negedge dst_clk);
        dst_rst_n <= 1'b1;
      end
    join
  endtask

  // Reset the source a few cycles after it sends, while the destination may still be
  // sampling the request toggle that the reset withdraws
  task automatic reset_after_send(int steps);
    int delay;
    for (int step = 0; step < steps; step++) begin
      #($urandom_range(5, 40) * 1.0);
      @(posedge src_clk iff dut.send);
      delay = $urandom_range(0, 2);
      repeat (delay) @(posedge src_clk);
      @(negedge src_clk);
      src_rst_n <= 1'b0;
      repeat ($urandom_range(1, 2)) @(negedge src_clk);
      src_rst_n <= 1'b1;
      resets++;
    end
  endtask

  task automatic run_phase(real source_period, real destination_period, int steps);
    src_half = source_period / 2.0;
    dst_half = destination_period / 2.0;
    bound_ns = BOUND_CYCLES * ((source_period > destination_period) ? source_period : destination_period);
    worst_latency = 0.0;
    settle_from = $realtime;
    captures = 0;
    converged = 0;
    resets = 0;
    for (int step = 0; step < steps; step++) begin
      #($urandom_range(5, 80) * 1.0);
      case ($urandom_range(0, 3))
        0: reset_sides(1'b1, 1'b0);
        1: reset_sides(1'b0, 1'b1);
        2: reset_sides(1'b1, 1'b1);
        default: ;
      endcase
    end
    reset_after_send(steps);
    #100;
    $display("  %0d captures, %0d settled words, %0d resets, worst %.1f ns (%.1f destination cycles)",
             captures, converged, resets, worst_latency, worst_latency / destination_period);
    if (captures < 100 || converged < 50) begin
      fail("too few transfers");
    end
  endtask

  // Reset both ends as a lane's side reset does. The side bit is a destination
  // register, which clears the source at once through the source's reset synchronizer
  // and releases it on the second source edge after the bit clears. The destination's
  // reset is the bit registered once more. The source's status clears with its reset,
  // so from the destination's reset on the only word that may show is 0.
  int side_resets;
  int side_resets_toggled;
  int side_resets_acknowledged;
  int side_resets_failed;
  int side_resets_late;
  int side_resets_early;
  bit late_stage;

  task automatic wait_shown(logic [WIDTH-1:0] word);
    int waited;
    waited = 0;
    while (dst_word !== word && waited < 100) begin
      @(negedge dst_clk);
      waited++;
    end
    if (dst_word !== word) begin
      fail($sformatf("word %h not shown before a side reset", word));
    end
  endtask

  task automatic send_word(logic [WIDTH-1:0] word);
    @(negedge src_clk);
    src_word <= word;
    settle_from = $realtime;
    wait_shown(word);
  endtask

  task automatic side_reset(int width, bit toggle, bit acknowledged, bit on_send = 1'b0);
    logic [WIDTH-1:0] old_word;
    int               waited;

    // Leave the request toggle at the chosen value, with its transfer acknowledged
    // at the source or only just sent
    send_word({9'($urandom), 32'($urandom)} | 41'd1);
    if (on_send) begin

      // Raise the toggle at the source edge where the reset arrives, so that the
      // destination sees a fresh rise while the reset holds
      if (dut.request) begin
        send_word({9'($urandom), 32'($urandom)} | 41'd1);
      end
      waited = 0;
      while ((dut.ack_synced != dut.request || dut.quiet_count != '0) && waited < 20) begin
        @(posedge src_clk);
        waited++;
      end
      @(negedge dst_clk);
      src_word <= {9'($urandom), 32'($urandom)} | 41'd1;
      settle_from = $realtime;
    end else if ((dut.request == toggle) != acknowledged) begin
      send_word({9'($urandom), 32'($urandom)} | 41'd1);
    end
    if (on_send) begin
    end else if (acknowledged) begin
      waited = 0;
      while (dut.ack_synced != dut.request && waited < 20) begin
        @(posedge src_clk);
        waited++;
      end
    end else begin
      @(negedge src_clk);
      src_word <= {9'($urandom), 32'($urandom)} | 41'd1;
      settle_from = $realtime;
      @(posedge src_clk iff dut.send);
      repeat ($urandom_range(0, 2)) @(posedge src_clk);
    end
    #0.01;
    old_word = on_send ? src_word : dut.held_word;
    side_resets++;
    side_resets_toggled += dut.request;
    side_resets_acknowledged += (dut.ack_synced == dut.request);

    // Every register output here changes 10 ps after its clock edge
    fork
      begin
        logic request_before;
        @(posedge dst_clk);
        #0.01;
        src_rst_n = 1'b0;
        @(posedge src_clk);
        request_before = dut.request;
        #0.001;

        // Resolve the request synchronizer early. When the source edge that withdraws
        // the toggle falls inside the aperture after a destination edge, the first
        // stage takes the new value at that edge. The aperture is set far wider than
        // a flop's so that more resets meet it. A shared clock times the path, so it
        // is left out there.
        if (late_stage && !same_clock && dut.request !== request_before &&
            $realtime - 0.001 - dst_edge_time < APERTURE_NS) begin
          dut.u_request_sync.sync_stage[0] = dut.request;
          side_resets_early++;
        end
        #0.009;
        src_word = '0;
        settle_from = $realtime;
      end

      // Hold the first stage of the source reset synchronizer at 1 for one more
      // edge, as a stage that resolves a cycle late after metastability would.
      // RTL simulation alone never shows src_running fall that late.
      begin
        if (late_stage) begin
          repeat (2) @(posedge dst_clk);
          #0.005;
          if (dut.u_source_reset_sync.sync_stage[0] !== 1'b0) begin
            fail("source reset synchronizer did not take the reset");
          end
          dut.u_source_reset_sync.sync_stage[0] = 1'b1;
          @(posedge dst_clk);
          #0.005;
          if (dut.src_running !== 1'b1) begin
            fail("late first stage did not delay src_running");
          end else begin
            side_resets_late++;
          end
        end
      end

      begin
        repeat (2) @(posedge dst_clk);
        #0.01;
        dst_rst_n = 1'b0;
        repeat (width) @(posedge dst_clk);
        #0.01;
        dst_rst_n = 1'b1;
      end
      begin
        repeat (width + 1) @(posedge dst_clk);
        #0.01;
        repeat (2) @(posedge src_clk);
        #0.01;
        src_rst_n = 1'b1;
      end

      // from the destination's first edge in reset on, the destination shows 0
      begin
        bit returned;
        returned = 1'b0;
        repeat (3) @(posedge dst_clk);
        repeat (40) begin
          @(negedge dst_clk);
          if (dst_word !== '0 && !returned) begin
            fail($sformatf("side reset of %0d cycles, toggle %b: destination shows %h, the old word %h", width, toggle,
                           dst_word, old_word));
            returned = 1'b1;
            side_resets_failed++;
          end
        end
      end
    join
  endtask

  // Reset both ends while the source clock is stopped, as in side_reset, and restart
  // the clock offset ns after the fifth destination edge from the reset. With the
  // source faster than the destination and a small offset, its first two edges fall
  // inside one destination cycle, so the withdrawn toggle and the source's release
  // leave their synchronizers together. The source reset synchronizer releases at
  // the second source edge, as the lane's does.
  int stopped_resets;
  int stopped_failed;

  task automatic stopped_clock_reset(real offset);
    logic [WIDTH-1:0] old_word;
    int               waited;

    // Leave the request toggle at 1, acknowledged
    send_word({9'($urandom), 32'($urandom)} | 41'd1);
    if (!dut.request) begin
      send_word({9'($urandom), 32'($urandom)} | 41'd1);
    end
    waited = 0;
    while ((dut.ack_synced != dut.request || dut.quiet_count != '0) && waited < 20) begin
      @(posedge src_clk);
      waited++;
    end
    old_word = dut.held_word;
    stopped_resets++;

    // Stop the source clock high after its next rising edge
    @(negedge src_clk);
    src_stop = 1'b1;
    @(posedge src_clk);
    @(posedge dst_clk);

    fork
      begin
        #0.01;
        src_rst_n = 1'b0;
        @(posedge dst_clk);
        #0.01;
        dst_rst_n = 1'b0;
        @(posedge dst_clk);
        #0.01;
        dst_rst_n = 1'b1;
        repeat (2) @(posedge dst_clk);
        src_restart = $realtime + 2.0 * dst_half + offset;
        #0.01;
        src_stop = 1'b0;

        // Clear the source's status at its first edge in reset, as the lane's
        // synchronous reset does
        @(posedge src_clk);
        src_word <= '0;
        settle_from = $realtime;
        @(posedge src_clk);
        src_rst_n <= 1'b1;
      end

      // from the destination's first edge in reset on, the destination shows 0
      begin
        bit returned;
        returned = 1'b0;
        repeat (2) @(posedge dst_clk);
        repeat (40) begin
          @(negedge dst_clk);
          if (dst_word !== '0 && !returned) begin
            fail($sformatf("stopped source clock, restart %.3f ns after a destination edge: destination shows %h, the old word %h",
                           offset, dst_word, old_word));
            returned = 1'b1;
            stopped_failed++;
          end
        end
      end
    join
  endtask

  task automatic run_stopped_resets(real source_period, real destination_period, real offset_from, real offset_step);
    src_half = source_period / 2.0;
    dst_half = destination_period / 2.0;
    bound_ns = BOUND_CYCLES * ((source_period > destination_period) ? source_period : destination_period);
    running = 1'b0;
    stopped_resets = 0;
    stopped_failed = 0;
    #20;
    for (int step = 0; step < 24; step++) begin
      stopped_clock_reset(offset_from + (step % 3) * offset_step);
    end
    running = 1'b1;
    $display("  %0d side resets with the source clock stopped, %0d showed an old word", stopped_resets, stopped_failed);
  endtask

  task automatic run_side_resets(real source_period, real destination_period, bit follow, bit late,
                                 bit on_send = 1'b0);
    src_half = source_period / 2.0;
    dst_half = destination_period / 2.0;
    bound_ns = BOUND_CYCLES * ((source_period > destination_period) ? source_period : destination_period);
    same_clock = follow;
    late_stage = late;
    running = 1'b0;
    side_resets = 0;
    side_resets_toggled = 0;
    side_resets_acknowledged = 0;
    side_resets_failed = 0;
    side_resets_late = 0;
    side_resets_early = 0;
    #20;
    for (int step = 0; step < 48; step++) begin
      #($urandom_range(0, 20) * 0.1);
      side_reset(step % 6 + 1, (step / 6) % 2, (step / 12) % 2 == 0, on_send);
    end
    same_clock = 1'b0;
    late_stage = 1'b0;
    running = 1'b1;
    $display("  %0d side resets, %0d with the request toggle at 1, %0d with the toggle acknowledged, %0d showed an old word",
             side_resets, side_resets_toggled, side_resets_acknowledged, side_resets_failed);
    if (late) begin
      $display("  %0d with the source reset's first stage late, %0d with the withdrawn toggle taken early",
               side_resets_late, side_resets_early);
      if (side_resets_late != side_resets) begin
        fail("late first stage not applied in every side reset");
      end
    end
  endtask

  initial begin
    errors = 0;
    running = 1'b0;
    settled = 1'b0;
    held_changed = 0.0;
    late_stage = 1'b0;
    dst_edge_time = 0.0;
    settle_from = 0.0;
    src_half = 0.44335;
    dst_half = 0.444444;
    bound_ns = 100.0;
    src_word = '0;
    dst_last = '0;
    src_rst_n = 1'b0;
    dst_rst_n = 1'b0;
    #20;
    src_rst_n <= 1'b1;
    dst_rst_n <= 1'b1;
    running = 1'b1;

    $display("recovered clock 2,400 ppm fast");
    run_phase(0.8867, 0.888889, 300);
    $display("recovered clock 2,400 ppm slow");
    run_phase(0.891022, 0.888889, 300);
    $display("source at 22.5G, destination at 12G");
    run_phase(0.888889, 1.666667, 200);
    $display("source at 12G, destination at 22.5G");
    run_phase(1.6626, 0.888889, 200);

    $display("side resets, recovered clock 2,400 ppm fast");
    run_side_resets(0.8867, 0.888889, 1'b0, 1'b0);
    $display("side resets, recovered clock 2,400 ppm slow at 12G");
    run_side_resets(1.670673, 1.666667, 1'b0, 1'b0);
    $display("side resets, source on the destination clock");
    run_side_resets(0.888889, 0.888889, 1'b1, 1'b0);

    $display("side resets, source clock stopped, restart just after a destination edge at 12G");
    run_stopped_resets(1.66268, 1.666667, 0.0, 0.001);
    $display("side resets, source clock stopped, restart just after a destination edge at 22.5G");
    run_stopped_resets(0.886761, 0.888889, 0.0, 0.001);
    $display("side resets, source clock stopped, restart mid-cycle at 12G");
    run_stopped_resets(1.66268, 1.666667, 0.8, 0.001);

    // Repeat with the source reset synchronizer resolving late
    if (!$test$plusargs("ideal_sync")) begin
      $display("side resets, late source reset stage, recovered clock 2,400 ppm fast");
      run_side_resets(0.8867, 0.888889, 1'b0, 1'b1);
      $display("side resets, late source reset stage, recovered clock 2,400 ppm slow at 12G");
      run_side_resets(1.670673, 1.666667, 1'b0, 1'b1);
      $display("side resets, late source reset stage, source on the destination clock");
      run_side_resets(0.888889, 0.888889, 1'b1, 1'b1);
      $display("side resets at a send, late source reset stage, recovered clock 2,400 ppm fast");
      run_side_resets(0.8867, 0.888889, 1'b0, 1'b1, 1'b1);
      $display("side resets at a send, late source reset stage, source on the destination clock");
      run_side_resets(0.888889, 0.888889, 1'b1, 1'b1, 1'b1);
    end

    finished = 1'b1;
    $finish;
  end

  // Print the verdict after the simulator's own $finish line. A run that ends any
  // other way fails.
  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
