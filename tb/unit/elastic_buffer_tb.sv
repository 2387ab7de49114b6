// Elastic buffer and transmit output testbench

module elastic_buffer_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int HISTORY = 4096;

  // Run settings
  string test_name;
  int    seed;
  bit    unit_end_stops;
  bit    rate_fast;
  int    unit_spacing;
  real   core_period;
  real   write_ppm;
  real   ssc_ppm;
  real   ssc_period;
  int    occupancy_min;
  int    occupancy_max;
  real   latency_max;

  // DUT ports
  logic        wr_clk;
  logic        wr_rst_n;
  logic        wr_valid;
  logic [19:0] wr_word;
  logic        wr_unit_first;
  logic        wr_unit_last;
  logic        clk;
  logic        rst_n;
  logic        rate_22g;
  logic        on_rclk;
  logic        switch_busy;
  logic        rx_idle;
  logic [19:0] rd_word;
  logic        rd_valid;
  logic [4:0]  level;
  logic        recentred;
  logic [1:0]  recentre_cause;
  logic [19:0] tx_word;
  logic        tx_idle;

  elastic_buffer dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_valid      (wr_valid),
    .wr_word       (wr_word),
    .wr_unit_first (wr_unit_first),
    .wr_unit_last  (wr_unit_last),
    .test_mode     (1'b0),
    .clk           (clk),
    .rst_n         (rst_n),
    .rate_22g      (rate_22g),
    .on_rclk       (on_rclk),
    .switch_busy   (switch_busy),
    .rd_word       (rd_word),
    .rd_valid      (rd_valid),
    .level         (level),
    .recentred     (recentred),
    .recentre_cause (recentre_cause)
  );

  tx_out u_tx_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rate_22g  (rate_22g),
    .on_rclk   (on_rclk),
    .rd_word   (rd_word),
    .rd_valid  (rd_valid),
    .rx_idle   (rx_idle),
    .tx_word   (tx_word),
    .tx_idle   (tx_idle)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Unit marks by position number: a deletable dword every unit_spacing dwords at
  // 12G, and at 22.5G the first word of every codeword and the last word of every
  // unit_spacing-th codeword, which is the idle one.
  function automatic int unit_length();
    return rate_fast ? 15 : 2;
  endfunction

  function automatic bit is_first(int position);
    if (rate_fast) begin
      return (position % 15) == 0;
    end
    return ((position / 2) % unit_spacing == 0) && (position % 2 == 0);
  endfunction

  function automatic bit is_last(int position);
    if (rate_fast) begin
      return ((position / 15) % unit_spacing == 0) && (position % 15 == 14);
    end
    return ((position / 2) % unit_spacing == 0) && (position % 2 == 1);
  endfunction

  // Classify a word that follows another: 0 the next word, 1 the first word of a
  // unit read again, 2 the word after a deleted unit, -1 none of these
  function automatic int step_kind(int previous, int current);
    if (current == previous + 1) begin
      return 0;
    end
    if (is_last(previous) && current == previous - unit_length() + 1) begin
      return 1;
    end
    if (is_first(previous + 1) && is_last(previous + unit_length()) && current == previous + unit_length() + 1) begin
      return 2;
    end
    return -1;
  endfunction

  // Find the phase of a word in the OOB square wave, or -1. Its runs are 8 line
  // bits long at 12G and 15 at 22.5G.
  function automatic int square_phase(logic [19:0] word);
    int          run;
    logic [19:0] wave;
    run = rate_fast ? 15 : 8;
    for (int phase = 0; phase < 2 * run; phase++) begin
      for (int i = 0; i < 20; i++) begin
        wave[i] = ((phase + i) % (2 * run)) < run;
      end
      if (word == wave) begin
        return phase;
      end
    end
    return -1;
  endfunction

  // Clocks
  real  elapsed_write;
  bit   write_clock_stopped;

  initial begin
    clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk = !clk;
    end
  end

  // The write clock follows a constant offset plus a triangular SSC profile.
  initial begin
    real ppm;
    real phase;
    wr_clk = 1'b0;
    elapsed_write = 0.0;
    forever begin
      phase = (ssc_period > 0.0) ? ($realtime / ssc_period) - $floor($realtime / ssc_period) : 0.0;
      ppm = write_ppm + ssc_ppm * ((phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase));
      #(core_period / (2.0 * (1.0 + ppm * 1.0e-6)));
      if (!write_clock_stopped) begin
        wr_clk = !wr_clk;
      end
    end
  end

  // Writer: the bench plays rx_side, whose input register holds a word one write
  // cycle before it is driven on wr_word.
  int  next_sequence;
  real input_time [HISTORY];
  int  occupancy_at_write [HISTORY];
  real last_write_edge;
  bit  writing;

  // Record the occupancy only while the read side runs, since a held read
  // pointer gives no count.
  always @(posedge wr_clk) begin
    if (wr_valid && wr_rst_n) begin
      occupancy_at_write[wr_word % HISTORY] = dut.running ? int'(5'(dut.write_pointer - dut.read_pointer)) : -1;
    end
    if (writing && wr_rst_n) begin
      wr_valid      <= 1'b1;
      wr_word       <= 20'(next_sequence);
      wr_unit_first <= is_first(next_sequence);
      wr_unit_last  <= is_last(next_sequence);
      input_time[next_sequence % HISTORY] = last_write_edge;
      next_sequence++;
    end else begin
      wr_valid      <= 1'b0;
      wr_unit_first <= 1'b0;
      wr_unit_last  <= 1'b0;
    end
    last_write_edge = $realtime;
  end

  // Monitor on the falling core edge, when the output register has settled
  bit  have_previous;
  int  previous;
  int  newest = -1;
  int  inserted;
  int  deleted;
  int  restarts;
  int  words_out;
  int  stored_low = 99;
  int  stored_high = -1;
  real latency_high = 0.0;
  real beyond_low = 99.0;
  real beyond_high = -99.0;
  bit  measuring = 1'b0;
  bit  expect_idle = 1'b0;
  int  idle_cycles;

  // outputs are known from the first reset edge on, in a four-state simulator too
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
  end

  // on_rclk as the output stage sampled it for the word now at the output
  logic [1:0] on_rclk_sampled = 2'b11;

  always @(posedge clk) begin
    on_rclk_sampled <= {on_rclk_sampled[0], on_rclk};
  end

  always @(negedge clk) begin
    int  current;
    int  stored;
    int  kind;
    real latency;
    if (reset_seen && $isunknown({tx_idle, tx_word, rd_valid, level})) begin
      fail("output unknown after reset");
    end
    if (expect_idle && !tx_idle) begin
      fail("tx_idle low while the stream must be held");
    end
    if (tx_idle) begin
      idle_cycles++;
      if (tx_word != 20'd0) begin
        fail($sformatf("tx_word %05h while idle", tx_word));
      end
      if (have_previous) begin
        restarts++;
      end
      have_previous = 1'b0;
    end else if (!on_rclk_sampled[1]) begin
      if (square_phase(tx_word) < 0) begin
        fail($sformatf("tx_word %05h is not the square wave while the mux passes core_clk", tx_word));
      end
      if (have_previous) begin
        restarts++;
      end
      have_previous = 1'b0;
    end else begin
      current = int'(tx_word);
      kind = have_previous ? step_kind(previous, current) : 0;
      if (!have_previous) begin
        have_previous = 1'b1;
        if (current <= newest) begin
          fail($sformatf("word %0d after a gap, not newer than word %0d", current, newest));
        end
      end else if (kind == 0) begin
        stored = occupancy_at_write[current % HISTORY];
        latency = ($realtime - core_period / 2.0 - input_time[current % HISTORY]) / core_period;
        if (measuring && stored >= 0) begin
          stored_low   = (stored < stored_low) ? stored : stored_low;
          stored_high  = (stored > stored_high) ? stored : stored_high;
          latency_high = (latency > latency_high) ? latency : latency_high;
          beyond_low   = (latency - stored < beyond_low) ? latency - stored : beyond_low;
          beyond_high  = (latency - stored > beyond_high) ? latency - stored : beyond_high;
          if (stored < occupancy_min || stored > occupancy_max) begin
            fail($sformatf("word %0d stored behind %0d words", current, stored));
          end
          if (latency > latency_max) begin
            fail($sformatf("word %0d took %.2f cycles", current, latency));
          end
        end
      end else if (kind == 1) begin
        inserted++;
      end else if (kind == 2) begin
        deleted++;
      end else begin
        fail($sformatf("word %0d follows %0d", current, previous));
      end
      previous = current;
      newest = (current > newest) ? current : newest;
      words_out++;
    end
  end

  // Check that the read address never meets or laps a running write pointer. A
  // stopped writer is met when the read side drains the buffer, and the output
  // checks then decide, because that read must not be passed on.
  int distance_low = 99;
  int distance_high = -1;

  always @(posedge clk) begin
    int distance;
    if (rst_n === 1'b1 && dut.running && !dut.stop && !write_clock_stopped) begin
      distance = int'(5'(dut.write_pointer - dut.read_address));
      distance_low  = (distance < distance_low) ? distance : distance_low;
      distance_high = (distance > distance_high) ? distance : distance_high;
      if (distance == 0) begin
        fail("read address met the write pointer");
      end
    end
  end

  // Check the buffer's own output. A valid read is a word that the bench has
  // written, it follows the word read before it in line order or by a whole unit,
  // and after a gap it is newer than every word read so far.
  bit read_continued = 1'b0;
  int read_previous;
  int read_newest = -1;

  always @(negedge clk) begin
    int current;
    if (rst_n === 1'b1 && rd_valid === 1'b1) begin
      current = int'(rd_word);
      if (current >= next_sequence) begin
        fail($sformatf("read word %0d, which was never written", current));
      end else if (read_continued && step_kind(read_previous, current) < 0) begin
        fail($sformatf("read word %0d after %0d, which the line did not carry there", current, read_previous));
      end else if (!read_continued && current <= read_newest) begin
        fail($sformatf("read word %0d after a gap, not newer than word %0d", current, read_newest));
      end
      read_previous = current;
      read_newest = (current > read_newest) ? current : read_newest;
    end
    read_continued = (rst_n === 1'b1) && (rd_valid === 1'b1);
  end

  // Count the re-centre reports and their causes
  int recentres = 0;
  int causes [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst_n === 1'b1 && recentred === 1'b1) begin
      recentres++;
      causes[recentre_cause]++;
    end
  end

  task automatic expect_reports(int count, int cause);
    if (recentres != count || causes[cause] != count) begin
      fail($sformatf("%0d re-centre reports (causes %0d %0d %0d %0d), expected %0d of cause %0d", recentres,
                     causes[0], causes[1], causes[2], causes[3], count, cause));
    end
  endtask

  // Run tasks, which change inputs on falling edges only
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_reset(bit value);
    @(negedge wr_clk);
    wr_rst_n = value;
  endtask

  task automatic start_clean();
    rst_n       = 1'b0;
    wr_rst_n    = 1'b0;
    writing     = 1'b0;
    on_rclk     = 1'b1;
    switch_busy = 1'b0;
    rx_idle     = 1'b0;
    rate_22g    = rate_fast;
    next_sequence = 0;
    core_cycles(10);
    rst_n = 1'b1;
    write_reset(1'b1);
    writing  = 1'b1;
  endtask

  task automatic wait_for_stream();
    int waited;
    waited = 0;
    while (tx_idle && waited < 200) begin
      core_cycles(1);
      waited++;
    end
    if (tx_idle) begin
      fail("stream did not restart");
    end
    $display("elastic_buffer_tb: stream running after %0d cycles", waited);
  endtask

  task automatic check_restart_position();
    int stored;
    core_cycles(1);
    stored = int'(5'(dut.write_pointer - dut.read_pointer));
    $display("elastic_buffer_tb: restart stored %0d words, level %0d", stored, level);
    if (stored < 5 || stored > 7) begin
      fail($sformatf("restart stored %0d words", stored));
    end
  endtask

  // Drift: hold the occupancy window against a clock offset and SSC
  task automatic run_drift(int cycles);
    start_clean();
    wait_for_stream();
    check_restart_position();
    core_cycles(3000);
    measuring = 1'b1;
    core_cycles(cycles);
    measuring = 1'b0;
    if (restarts != 0) begin
      fail($sformatf("%0d restarts during drift", restarts));
    end
    expect_reports(0, 0);
    if (inserted + deleted == 0 && (write_ppm != 0.0 || ssc_ppm != 0.0)) begin
      fail("no compensation happened");
    end
  endtask

  // Reset each end alone and both together in mid-traffic
  task automatic run_resets();
    start_clean();
    wait_for_stream();
    core_cycles(500);

    $display("elastic_buffer_tb: both ends in reset");
    rst_n = 1'b0;
    write_reset(1'b0);
    core_cycles(3);
    expect_idle = 1'b1;
    core_cycles(40);
    rst_n = 1'b1;
    core_cycles(30);
    write_reset(1'b1);
    core_cycles(4);
    expect_idle = 1'b0;
    wait_for_stream();
    check_restart_position();
    core_cycles(500);

    $display("elastic_buffer_tb: read end alone in reset");
    rst_n = 1'b0;
    core_cycles(3);
    expect_idle = 1'b1;
    core_cycles(20);
    rst_n = 1'b1;
    core_cycles(1);
    expect_idle = 1'b0;
    wait_for_stream();
    check_restart_position();
    core_cycles(500);

    expect_reports(0, 0);

    // In the lane the side reset holds the read end first, so the write end is
    // never reset alone. Here the buffer sees the write pointer jump to zero and
    // reports it.
    $display("elastic_buffer_tb: write end alone in reset");
    write_reset(1'b0);
    core_cycles(30);
    write_reset(1'b1);
    core_cycles(10);
    wait_for_stream();
    check_restart_position();
    measuring = 1'b1;
    core_cycles(2000);
    measuring = 1'b0;
    expect_reports(1, 2);
  endtask

  // Switch the write clock's mux, with a dead time, and pass idle through. The
  // receiver is held idle while the mux passes core_clk, because tx_out then
  // forwards a square wave for OOB signals in place of words.
  task automatic run_switch();
    start_clean();
    wait_for_stream();
    core_cycles(300);

    $display("elastic_buffer_tb: mux switch with dead time");
    switch_busy = 1'b1;
    core_cycles(3);
    expect_idle = 1'b1;
    write_clock_stopped = 1'b1;
    core_cycles(12);
    write_clock_stopped = 1'b0;
    core_cycles(5);
    rx_idle = 1'b1;
    on_rclk = 1'b0;
    switch_busy = 1'b0;
    core_cycles(50);
    switch_busy = 1'b1;
    core_cycles(10);
    on_rclk = 1'b1;
    rx_idle = 1'b0;
    switch_busy = 1'b0;
    core_cycles(1);
    expect_idle = 1'b0;
    wait_for_stream();
    check_restart_position();
    core_cycles(300);

    $display("elastic_buffer_tb: on_rclk change alone");
    rx_idle = 1'b1;
    on_rclk = 1'b0;
    core_cycles(3);
    expect_idle = 1'b1;
    core_cycles(20);
    on_rclk = 1'b1;
    rx_idle = 1'b0;
    core_cycles(1);
    expect_idle = 1'b0;
    wait_for_stream();
    check_restart_position();
    core_cycles(300);

    $display("elastic_buffer_tb: receiver idle");
    rx_idle = 1'b1;
    core_cycles(3);
    expect_idle = 1'b1;
    core_cycles(20);
    expect_idle = 1'b0;
    rx_idle = 1'b0;
    core_cycles(3);
    if (tx_idle) begin
      fail("tx_idle held after rx_idle fell");
    end
    measuring = 1'b1;
    core_cycles(1000);
    measuring = 1'b0;
    expect_reports(0, 0);
  endtask

  // Without units the level leaves its range and the read side re-centres
  task automatic run_range();
    start_clean();
    wait_for_stream();
    core_cycles(40000);
    $display("elastic_buffer_tb: %0d restarts without units, %0d reported", restarts, recentres);
    $display("FIGURE pointer_distance %0d to %0d", distance_low, distance_high);
    if (restarts < 2) begin
      fail("no re-centring when the level left its range");
    end
    expect_reports(restarts, (write_ppm > 0.0) ? 1 : 0);
  endtask

  // Move the write pointer on by several words, as a glitch on the write clock
  // would, and see one report of the jump
  task automatic run_jump();
    logic [4:0] jumped;
    start_clean();
    wait_for_stream();
    core_cycles(500);
    $display("elastic_buffer_tb: write pointer jump");
    @(negedge wr_clk);
    jumped = dut.write_pointer + 5'd6;
    dut.write_pointer = jumped;
    dut.write_gray = jumped ^ (jumped >> 1);
    next_sequence = next_sequence + 6;
    core_cycles(20);
    wait_for_stream();
    check_restart_position();
    measuring = 1'b1;
    core_cycles(1000);
    measuring = 1'b0;
    if (restarts != 1) begin
      fail($sformatf("%0d restarts after a pointer jump", restarts));
    end
    expect_reports(1, 2);
  endtask

  // Stop the recovered clock while words pass, after a whole high or low phase,
  // with the timing of the lane's clock mux. Its watchdog withdraws the recovered
  // leg 10 to 13 core cycles after the last edge and starts the core leg, on which
  // the writer goes on, and the returning recovered clock is taken through a new
  // handover. The read side keeps reading until it meets the stopped pointer.
  bit stopped_window = 1'b0;
  bit met_pointer = 1'b0;

  always @(posedge clk) begin
    if (stopped_window && rst_n && dut.running && dut.level_now == 5'd0) begin
      met_pointer = 1'b1;
    end
  end

  // With at_unit_end set, each stop leaves the write pointer at an entry whose
  // stale word, written 32 words earlier, is the last word of a unit.
  task automatic run_stop(int stops, bit at_unit_end);
    int  waited;
    int  met = 0;
    int  high_stops = 0;
    bit  high;
    start_clean();
    wait_for_stream();
    core_cycles(1000);
    for (int stop = 0; stop < stops; stop++) begin
      high = stop[0];

      // wait for a level that the read side can drain before the watchdog fires
      waited = 0;
      core_cycles($urandom_range(200, 400));
      while ((level > 5'd6 || tx_idle) && waited < 4000) begin
        core_cycles(1);
        waited++;
      end
      #($urandom_range(0, 999) * core_period / 1000.0);

      // Stop the clock after a whole phase. After a write edge the last word
      // written is next_sequence - 2, and the entry after it last held the word
      // 31 before that.
      waited = 0;
      forever begin
        if (high) begin
          @(posedge wr_clk);
        end else begin
          @(negedge wr_clk);
        end
        waited++;
        if (!at_unit_end || (is_last(next_sequence - 33) && level <= 5'd6 && !tx_idle)) begin
          break;
        end
        if (waited > 40000) begin
          fail("found no moment to stop at a stale unit end");
          break;
        end
      end
      high_stops += high;
      write_clock_stopped = 1'b1;
      stopped_window = 1'b1;
      met_pointer = 1'b0;

      // fall back to the core leg once the watchdog fires
      core_cycles($urandom_range(10, 13));
      on_rclk = 1'b0;
      switch_busy = 1'b1;
      stopped_window = 1'b0;
      met += met_pointer;
      core_cycles(3);
      switch_busy = 1'b0;
      write_clock_stopped = 1'b0;
      core_cycles(40);

      // take the recovered clock again
      switch_busy = 1'b1;
      core_cycles(10);
      on_rclk = 1'b1;
      switch_busy = 1'b0;
      core_cycles(3);
      wait_for_stream();
    end
    $display("elastic_buffer_tb: %0d stops (%0d high, %0d low), the read side met the stopped pointer in %0d",
             stops, high_stops, stops - high_stops, met);
    if (met < stops / 2) begin
      fail("too few stops reached the stopped write pointer");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "drift12";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    unit_end_stops = $test$plusargs("unit_end");
    write_clock_stopped = 1'b0;
    last_write_edge = 0.0;

    // Defaults: 12G with a deletable dword every 200 dwords, SSC on a 100 ppm offset
    rate_fast     = 1'b0;
    unit_spacing  = 200;
    core_period   = 1.666667;
    write_ppm     = 100.0;
    ssc_ppm       = 2300.0;
    ssc_period    = 31500.0;
    occupancy_min = 4;
    occupancy_max = 8;
    latency_max   = 14.0;

    // 22.5G: an idle codeword every 26 codewords
    if (test_name == "drift22") begin
      rate_fast     = 1'b1;
      unit_spacing  = 26;
      core_period   = 0.888889;
      occupancy_max = 21;
      latency_max   = 27.0;
    end else if (test_name == "stop22") begin
      rate_fast     = 1'b1;
      unit_spacing  = 26;
      core_period   = 0.888889;
    end else if (test_name == "resets" || test_name == "switch" || test_name == "jump") begin
      unit_spacing  = 20;
    end else if (test_name == "range") begin
      unit_spacing  = 1 << 30;
      write_ppm     = 2400.0;
      ssc_ppm       = 0.0;
    end
    void'($value$plusargs("spacing=%d", unit_spacing));
    void'($value$plusargs("ppm=%f", write_ppm));
    void'($value$plusargs("ssc=%f", ssc_ppm));

    wr_rst_n      = 1'b0;
    rst_n         = 1'b0;
    wr_valid      = 1'b0;
    wr_word       = '0;
    wr_unit_first = 1'b0;
    wr_unit_last  = 1'b0;
    on_rclk       = 1'b1;
    switch_busy   = 1'b0;
    rx_idle       = 1'b0;
    rate_22g      = 1'b0;

    $display("elastic_buffer_tb: test %s, unit every %0d, offset %.0f ppm, SSC %.0f ppm",
             test_name, unit_spacing, write_ppm, ssc_ppm);
    case (test_name)
      "drift12": run_drift(120000);
      "drift22": run_drift(240000);
      "resets":  run_resets();
      "switch":  run_switch();
      "range":   run_range();
      "jump":    run_jump();
      "stop12":  run_stop(24, unit_end_stops);
      "stop22":  run_stop(24, unit_end_stops);
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("elastic_buffer_tb: %0d words out, %0d units inserted, %0d deleted, %0d restarts",
             words_out, inserted, deleted, restarts);
    if (stored_high >= 0) begin
      $display("FIGURE stored_occupancy %0d to %0d", stored_low, stored_high);
      $display("FIGURE latency_cycles_max %.2f", latency_high);
      $display("FIGURE latency_less_occupancy %.2f to %.2f", beyond_low, beyond_high);
    end
    if (words_out == 0) begin
      fail("no words passed");
    end
    finished = 1'b1;
    $finish;
  end

  // Print the verdict after the simulator's own $finish line. A run that ends any
  // other way fails.
  bit finished = 1'b0;

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("elastic_buffer_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
