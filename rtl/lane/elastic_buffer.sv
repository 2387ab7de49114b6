// Elastic buffer

module elastic_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [19:0] wr_word,
  input  logic        wr_unit_first,
  input  logic        wr_unit_last,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_22g,
  input  logic        on_rclk,
  input  logic        switch_busy,
  output logic [19:0] rd_word,
  output logic        rd_valid,
  output logic [4:0]  level,
  output logic        recentred,
  output logic [1:0]  recentre_cause
);

  // Thresholds on the level, which runs two to three words below the stored occupancy.
  // The delete thresholds exceed the unit length, so a unit found at the head by a
  // delete has its last word in the buffer already.
  localparam int DEPTH = 32;
  localparam logic [4:0] INSERT_BELOW_12G = 5'd3;
  localparam logic [4:0] DELETE_ABOVE_12G = 5'd4;
  localparam logic [4:0] INSERT_BELOW_22G = 5'd3;
  localparam logic [4:0] DELETE_ABOVE_22G = 5'd17;
  localparam logic [4:0] RESTART_BEHIND = 5'd3;
  localparam logic [4:0] LEVEL_LIMIT = 5'd27;
  localparam logic [2:0] STEADY_STEPS = 3'd6;
  localparam logic [4:0] UNIT_12G = 5'd2;
  localparam logic [4:0] UNIT_22G = 5'd15;

  // Write side

  logic [DEPTH-1:0][19:0] words;
  logic [DEPTH-1:0]       unit_first;
  logic [DEPTH-1:0]       unit_last;
  logic [4:0]             write_pointer;
  logic [4:0]             write_next;
  logic [4:0]             write_gray;

  assign write_next = write_pointer + 5'd1;

  // advance the pointer and its Gray copy
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_valid) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Store the word and its tags. Each entry has a clock gate of its own, open
  // only in the cycle that writes it, so the entry needs no hold path.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_valid & (write_pointer == 5'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      words[entry]      <= wr_word;
      unit_first[entry] <= wr_unit_first;
      unit_last[entry]  <= wr_unit_last;
    end
  end

  // Read side

  logic [4:0] gray_seen;
  logic [4:0] gray_binary;
  logic [4:0] write_seen;
  logic [4:0] write_seen_last;

  // synchronize the Gray pointer
  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_bit #(.STAGES(2)) u_sync (
      .clk (clk),
      .d   (write_gray[i]),
      .q   (gray_seen[i])
    );
  end

  // register the pointer in binary
  for (genvar i = 0; i < 5; i++) begin : g_pointer_binary
    assign gray_binary[i] = ^gray_seen[4:i];
  end

  always_ff @(posedge clk) begin
    write_seen      <= gray_binary;
    write_seen_last <= write_seen;
  end

  logic       running;
  logic [2:0] steady_steps;
  logic       on_rclk_last;
  logic [4:0] read_pointer;
  logic [4:0] read_address;
  logic [4:0] read_head;
  logic [4:0] read_unit_end;
  logic [4:0] level_now;
  logic [4:0] write_step;
  logic       switch_seen;
  logic       restart;
  logic       stop;

  // pick the thresholds of the rate
  logic [4:0] unit_length;
  logic [4:0] insert_below;
  logic [4:0] delete_above;

  assign unit_length  = rate_22g ? UNIT_22G : UNIT_12G;
  assign insert_below = rate_22g ? INSERT_BELOW_22G : INSERT_BELOW_12G;
  assign delete_above = rate_22g ? DELETE_ABOVE_22G : DELETE_ABOVE_12G;

  // Judge the level and the writer's step a cycle ahead of their use. A flag made
  // before a pointer jump is one cycle old after it, so the cycle after a jump or
  // a restart neither compensates nor leaves on the range check.
  logic insert_wanted;
  logic delete_wanted;
  logic out_of_range;
  logic level_high;
  logic single_step;
  logic write_jump;
  logic pointer_moved;

  assign level_now  = write_seen - read_pointer;
  assign write_step = write_seen - write_seen_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_wanted <= 1'b0;
      delete_wanted <= 1'b0;
      out_of_range  <= 1'b0;
      level_high    <= 1'b0;
      single_step   <= 1'b0;
      write_jump    <= 1'b0;
    end else begin
      insert_wanted <= level_now < insert_below;
      delete_wanted <= level_now > delete_above;
      out_of_range  <= (level_now == 5'd0) | (level_now > LEVEL_LIMIT);
      level_high    <= level_now > LEVEL_LIMIT;
      single_step   <= write_step == 5'd1;
      write_jump    <= write_step > 5'd2;
    end
  end

  // Pick the compensation. The head (read_pointer + 1) and the end of a unit there
  // (read_pointer + unit length) are kept in registers of their own, and every next
  // value is formed beside the tag lookups, so one cycle holds only a tag mux and the
  // choice.
  logic       insert_unit;
  logic       delete_unit;
  logic [4:0] restart_pointer;
  logic       range_stop;
  logic       head_published;

  assign switch_seen     = switch_busy | (on_rclk != on_rclk_last);
  assign restart         = !running & !switch_seen & single_step & (steady_steps == STEADY_STEPS);
  assign range_stop      = out_of_range & !pointer_moved;
  assign stop            = running & (switch_seen | write_jump | range_stop);
  assign insert_unit     = insert_wanted & !pointer_moved & head_published & unit_last[read_pointer];
  assign delete_unit     = delete_wanted & !pointer_moved & unit_first[read_head] & unit_last[read_unit_end];
  assign restart_pointer = write_seen - RESTART_BEHIND;

  // Take no insert at level 0, where the head's tag is the one of an entry that the
  // synchronized pointer has not published. The insert would move the pointer and
  // so hide the range stop that follows. A delete looks only at entries below the
  // level, which exceeds its unit.
  assign head_published  = write_seen != read_pointer;

  // Hold until the writer steps steadily, then restart behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      steady_steps  <= '0;
      pointer_moved <= 1'b0;
    end else if (restart) begin
      running       <= 1'b1;
      steady_steps  <= '0;
      pointer_moved <= 1'b1;
    end else if (stop) begin
      running       <= 1'b0;
      pointer_moved <= 1'b0;
    end else if (running) begin
      pointer_moved <= insert_unit | delete_unit;
    end else if (switch_seen | !single_step) begin
      steady_steps  <= '0;
    end else if (steady_steps != STEADY_STEPS) begin
      steady_steps  <= steady_steps + 3'd1;
    end
  end

  // Step the read pointers while running. They hold while the buffer waits, so
  // their clock is gated then. The data mux reads through its own copy of the
  // pointer, which keeps its load off the tag lookups.
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = !rst_n | restart | (running & !stop);

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      read_address  <= '0;
      read_head     <= 5'd1;
      read_unit_end <= UNIT_12G;
    end else if (restart) begin
      read_pointer  <= restart_pointer;
      read_address  <= restart_pointer;
      read_head     <= restart_pointer + 5'd1;
      read_unit_end <= restart_pointer + unit_length;
    end else if (insert_unit) begin
      read_pointer  <= read_head - unit_length;
      read_address  <= read_head - unit_length;
      read_head     <= read_head - unit_length + 5'd1;
      read_unit_end <= read_head;
    end else if (delete_unit) begin
      read_pointer  <= read_head + unit_length;
      read_address  <= read_head + unit_length;
      read_head     <= read_head + unit_length + 5'd1;
      read_unit_end <= read_head + unit_length + unit_length;
    end else begin
      read_pointer  <= read_head;
      read_address  <= read_head;
      read_head     <= read_head + 5'd1;
      read_unit_end <= read_head + unit_length;
    end
  end

  // track the clock mux
  always_ff @(posedge clk) begin
    on_rclk_last <= on_rclk;
  end

  // read the head word
  always_ff @(posedge clk) begin
    rd_word <= words[read_address];
  end

  // A read is valid only from an entry that the synchronized write pointer has
  // published and that the writer cannot be changing: a level of 1 to LEVEL_LIMIT.
  // The range check above stops the buffer a cycle later, so without this term the
  // read made at level 0 would pass the entry at the write pointer.
  logic level_published;

  assign level_published = (level_now != 5'd0) & (level_now <= LEVEL_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      level    <= '0;
    end else begin
      rd_valid <= running & !stop & on_rclk & level_published;
      level    <= running ? level_now : 5'd0;
    end
  end

  // Report a re-centre of a running buffer. A stop at a mux switch is left out,
  // because the CDR lock event already tells of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentred      <= 1'b0;
      recentre_cause <= '0;
    end else begin
      recentred      <= running & !switch_seen & (write_jump | range_stop);
      recentre_cause <= {write_jump, level_high & range_stop};
    end
  end

endmodule
