// Register bridge testbench for a skewed core reset

module cfg_bridge_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EARLY = 0;
  localparam int LATE = 1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Times in core cycles
  localparam int START_EDGE = 60;
  localparam int LAST_OFFSET = 32;
  localparam int RESET_CYCLES = 48;
  localparam int RESPONSE_BOUND = 2000;
  localparam int RELEASE_CYCLES = 16;

  // Bridge registers whose next state may read the core reset, which the copies swap
  localparam int REGISTERS = 9;

  localparam int ACCESSES = 4;

  logic        core_clk;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic        cfg_rst_sync_n;
  logic        divider_rst_n;
  logic        rate_22g;
  logic        root_core_rst_sync_n;

  logic        core_rst_pin_n [2];
  logic [15:0] s_axi_awaddr [2];
  logic        s_axi_awvalid [2];
  logic        s_axi_awready [2];
  logic [31:0] s_axi_wdata [2];
  logic [3:0]  s_axi_wstrb [2];
  logic        s_axi_wvalid [2];
  logic        s_axi_wready [2];
  logic [1:0]  s_axi_bresp [2];
  logic        s_axi_bvalid [2];
  logic        s_axi_bready [2];
  logic [15:0] s_axi_araddr [2];
  logic        s_axi_arvalid [2];
  logic        s_axi_arready [2];
  logic [31:0] s_axi_rdata [2];
  logic [1:0]  s_axi_rresp [2];
  logic        s_axi_rvalid [2];
  logic        s_axi_rready [2];

  int          cycle = 0;
  int          errors = 0;
  bit          finished = 1'b0;

  // Unit answers and response loads seen in each copy
  int          answers [2];
  logic [63:0] answered_word [2];
  bit          first_open [2];
  int          load_cycle [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Make both clocks and the cfg resets
  clock_root u_clock_root (
    .pll22_clk       (1'b0),
    .pll12_clk       (1'b0),
    .rate_sel        (1'b1),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (cfg_rst_n),
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .rate_22g        (rate_22g),
    .core_rst_sync_n (root_core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .divider_rst_n   (divider_rst_n)
  );

  always @(posedge core_clk) begin
    cycle++;
  end

  // Build two copies that differ only in when their core reset pin falls
  for (genvar c = 0; c < 2; c++) begin : copy
    logic [1:0]       reset_stage;
    logic             core_rst_sync_n;
    logic             band_rst_n;
    logic             bridge_release_n;
    logic             unit_rst_n;
    logic             bridge_core_rst_n;
    logic             cfg_request_open;
    logic             cfg_request_valid;
    logic             cfg_request_write;
    logic [13:0]      cfg_request_address;
    logic [31:0]      cfg_request_data;
    logic [3:0]       cfg_request_strobe;
    logic             cfg_core_ready;
    logic             core_response_valid;
    logic             core_response_error;
    logic [63:0]      core_response_data;
    logic             access_quad;
    logic [3:0]       access_lane;
    logic [3:0]       access_log;
    logic             access_write;
    logic [7:0]       access_index;
    logic             access_entry;
    logic             access_side;
    logic [31:0]      access_data;
    logic [3:0]       access_strobe;
    logic [1:0]       band_read_done;
    logic [1:0][63:0] band_read_data;
    logic [2:0]       countdown;
    logic             answer_band;
    logic [63:0]      answer_word;
    logic             response_valid_before;

    // Synchronize the core reset as the clock root does
    always_ff @(posedge core_clk or negedge core_rst_pin_n[c]) begin
      if (!core_rst_pin_n[c]) begin
        reset_stage <= 2'b00;
      end else begin
        reset_stage <= {reset_stage[0], 1'b1};
      end
    end

    assign core_rst_sync_n = reset_stage[1];

    // Spread it as the quad top does, with the bridge's reset falling at once
    always_ff @(posedge core_clk) begin
      band_rst_n <= core_rst_sync_n;
      bridge_release_n <= band_rst_n;
      unit_rst_n <= band_rst_n;
    end

    assign bridge_core_rst_n = core_rst_sync_n & bridge_release_n;

    axi_slave u_slave (
      .clk                 (cfg_clk),
      .rst_n               (cfg_rst_sync_n),
      .s_axi_awaddr        (s_axi_awaddr[c]),
      .s_axi_awvalid       (s_axi_awvalid[c]),
      .s_axi_awready       (s_axi_awready[c]),
      .s_axi_wdata         (s_axi_wdata[c]),
      .s_axi_wstrb         (s_axi_wstrb[c]),
      .s_axi_wvalid        (s_axi_wvalid[c]),
      .s_axi_wready        (s_axi_wready[c]),
      .s_axi_bresp         (s_axi_bresp[c]),
      .s_axi_bvalid        (s_axi_bvalid[c]),
      .s_axi_bready        (s_axi_bready[c]),
      .s_axi_araddr        (s_axi_araddr[c]),
      .s_axi_arvalid       (s_axi_arvalid[c]),
      .s_axi_arready       (s_axi_arready[c]),
      .s_axi_rdata         (s_axi_rdata[c]),
      .s_axi_rresp         (s_axi_rresp[c]),
      .s_axi_rvalid        (s_axi_rvalid[c]),
      .s_axi_rready        (s_axi_rready[c]),
      .cfg_request_open    (cfg_request_open),
      .cfg_request_valid   (cfg_request_valid),
      .cfg_request_write   (cfg_request_write),
      .cfg_request_address (cfg_request_address),
      .cfg_request_data    (cfg_request_data),
      .cfg_request_strobe  (cfg_request_strobe),
      .cfg_core_ready      (cfg_core_ready),
      .core_response_valid (core_response_valid),
      .core_response_error (core_response_error),
      .core_response_data  (core_response_data)
    );

    cfg_core_bridge u_bridge (
      .cfg_clk             (cfg_clk),
      .core_clk            (core_clk),
      .core_rst_n          (bridge_core_rst_n),
      .divider_rst_n       (divider_rst_n),
      .cfg_request_open    (cfg_request_open),
      .cfg_request_valid   (cfg_request_valid),
      .cfg_request_write   (cfg_request_write),
      .cfg_request_address (cfg_request_address),
      .cfg_request_data    (cfg_request_data),
      .cfg_request_strobe  (cfg_request_strobe),
      .cfg_core_ready      (cfg_core_ready),
      .core_response_valid (core_response_valid),
      .core_response_error (core_response_error),
      .core_response_data  (core_response_data),
      .access_quad         (access_quad),
      .access_lane         (access_lane),
      .access_log          (access_log),
      .access_write        (access_write),
      .access_index        (access_index),
      .access_entry        (access_entry),
      .access_side         (access_side),
      .access_data         (access_data),
      .access_strobe       (access_strobe),
      .band_read_done      (band_read_done),
      .band_read_data      (band_read_data)
    );

    // Answer each access three core cycles later from band01, or five from band23
    // A unit in reset drops the access, as the band registers of the quad do.
    always_ff @(posedge core_clk) begin
      band_read_done <= '0;
      band_read_data <= '0;
      if (!unit_rst_n) begin
        countdown <= '0;
      end else if (access_quad || access_lane != '0 || access_log != '0) begin
        answer_band <= access_lane[3:2] != '0 || access_log[3:2] != '0;
        countdown <= (access_lane[3:2] != '0 || access_log[3:2] != '0) ? 3'd4 : 3'd2;
        answer_word <= {24'h5AC300, access_index, 8'hA5, access_index, 3'd0, access_quad, access_lane, access_log,
                        {3'd0, access_write}, access_data[3:0]};
      end else if (countdown != '0) begin
        countdown <= countdown - 3'd1;
        if (countdown == 3'd1) begin
          band_read_done[answer_band] <= 1'b1;
          band_read_data[answer_band] <= answer_word;
        end
      end
    end

    // Record the answers and the load of the first response
    initial response_valid_before = 1'b0;

    always @(negedge core_clk) begin
      if (band_read_done != '0) begin
        answers[c]++;
        answered_word[c] = band_read_data[0] | band_read_data[1];
      end
      if (core_response_valid && !response_valid_before && first_open[c] && load_cycle[c] < 0) begin
        load_cycle[c] = cycle;
      end
      response_valid_before = core_response_valid;
    end
  end

  // Name, compare and copy the mixed registers
  function automatic string register_name(int index);
    case (index)
      0: return "state[1]";
      1: return "state[0]";
      2: return "core_request_blocked";
      3: return "core_result_error";
      4: return "core_response_error";
      5: return "access_quad";
      6: return "access_lane";
      7: return "access_log";
      default: return "u_core_reset_sync.sync_stage[0]";
    endcase
  endfunction

  function automatic bit register_differs(int index);
    case (index)
      0: return copy[EARLY].u_bridge.state[1] != copy[LATE].u_bridge.state[1];
      1: return copy[EARLY].u_bridge.state[0] != copy[LATE].u_bridge.state[0];
      2: return copy[EARLY].u_bridge.core_request_blocked != copy[LATE].u_bridge.core_request_blocked;
      3: return copy[EARLY].u_bridge.core_result_error != copy[LATE].u_bridge.core_result_error;
      4: return copy[EARLY].u_bridge.core_response_error != copy[LATE].u_bridge.core_response_error;
      5: return copy[EARLY].u_bridge.access_quad != copy[LATE].u_bridge.access_quad;
      6: return copy[EARLY].u_bridge.access_lane != copy[LATE].u_bridge.access_lane;
      7: return copy[EARLY].u_bridge.access_log != copy[LATE].u_bridge.access_log;
      default: return copy[EARLY].u_bridge.u_core_reset_sync.sync_stage[0]
                      != copy[LATE].u_bridge.u_core_reset_sync.sync_stage[0];
    endcase
  endfunction

  // Copy a register's value from one copy into the other between two core edges
  // The flop then holds what it would have taken at the edge just gone, had the reset reached it in the
  // other copy's cycle. No register samples between the edges, so this equals a deposit at the edge.
  task automatic copy_register(int index, bit into_late);
    if (into_late) begin
      case (index)
        0: copy[LATE].u_bridge.state[1] = copy[EARLY].u_bridge.state[1];
        1: copy[LATE].u_bridge.state[0] = copy[EARLY].u_bridge.state[0];
        2: copy[LATE].u_bridge.core_request_blocked = copy[EARLY].u_bridge.core_request_blocked;
        3: copy[LATE].u_bridge.core_result_error = copy[EARLY].u_bridge.core_result_error;
        4: copy[LATE].u_bridge.core_response_error = copy[EARLY].u_bridge.core_response_error;
        5: copy[LATE].u_bridge.access_quad = copy[EARLY].u_bridge.access_quad;
        6: copy[LATE].u_bridge.access_lane = copy[EARLY].u_bridge.access_lane;
        7: copy[LATE].u_bridge.access_log = copy[EARLY].u_bridge.access_log;
        default: copy[LATE].u_bridge.u_core_reset_sync.sync_stage[0]
                   = copy[EARLY].u_bridge.u_core_reset_sync.sync_stage[0];
      endcase
    end else begin
      case (index)
        0: copy[EARLY].u_bridge.state[1] = copy[LATE].u_bridge.state[1];
        1: copy[EARLY].u_bridge.state[0] = copy[LATE].u_bridge.state[0];
        2: copy[EARLY].u_bridge.core_request_blocked = copy[LATE].u_bridge.core_request_blocked;
        3: copy[EARLY].u_bridge.core_result_error = copy[LATE].u_bridge.core_result_error;
        4: copy[EARLY].u_bridge.core_response_error = copy[LATE].u_bridge.core_response_error;
        5: copy[EARLY].u_bridge.access_quad = copy[LATE].u_bridge.access_quad;
        6: copy[EARLY].u_bridge.access_lane = copy[LATE].u_bridge.access_lane;
        7: copy[EARLY].u_bridge.access_log = copy[LATE].u_bridge.access_log;
        default: copy[EARLY].u_bridge.u_core_reset_sync.sync_stage[0]
                   = copy[LATE].u_bridge.u_core_reset_sync.sync_stage[0];
      endcase
    end
  endtask

  function automatic string register_list(int mask);
    string text = "";
    for (int index = 0; index < REGISTERS; index++) begin
      if (mask[index]) begin
        text = {text, text == "" ? "" : " ", register_name(index)};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // Name the state in which a core edge finds the late copy's bridge
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_REQUEST = 1;
  localparam int PHASE_ACCESS = 2;
  localparam int PHASE_RESULT = 3;
  localparam int PHASE_HOLD = 4;

  function automatic int bridge_phase();
    case (2'(copy[LATE].u_bridge.state))
      2'd0: return copy[LATE].u_bridge.core_request_valid ? PHASE_REQUEST : PHASE_IDLE;
      2'd1: return PHASE_ACCESS;
      2'd2: return PHASE_RESULT;
      default: return PHASE_HOLD;
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_IDLE: return "IDLE";
      PHASE_REQUEST: return "IDLE with request";
      PHASE_ACCESS: return "ACCESS";
      PHASE_RESULT: return "RESULT";
      default: return "HOLD";
    endcase
  endfunction

  // Accesses of band01 and band23 units
  function automatic logic [15:0] access_address(int access);
    case (access)
      0: return 16'h0004;
      1: return 16'h01A0;
      2: return 16'h0100;
      default: return 16'h7000;
    endcase
  endfunction

  function automatic bit access_is_write(int access);
    return access == 2;
  endfunction

  function automatic string access_name(int access);
    return $sformatf("%s 0x%04h", access_is_write(access) ? "write" : "read", access_address(access));
  endfunction

  // Wait for the falling core edge after the given rising edge
  task automatic wait_cycle(int target);
    do begin
      @(negedge core_clk);
    end while (cycle < target);
  endtask

  // Make one AXI4-Lite access on one copy, giving up at the deadline
  task automatic axi_access(input int c, input bit write, input logic [15:0] address, input int deadline,
                            output bit done, output logic [1:0] response, output logic [31:0] data);
    bit accepted;
    done = 1'b0;
    response = 2'b11;
    data = '0;
    @(posedge cfg_clk);
    #0.1;
    if (write) begin
      s_axi_awaddr[c] = address;
      s_axi_wdata[c] = 32'h0000_0015;
      s_axi_wstrb[c] = 4'hF;
      s_axi_awvalid[c] = 1'b1;
      s_axi_wvalid[c] = 1'b1;
    end else begin
      s_axi_araddr[c] = address;
      s_axi_arvalid[c] = 1'b1;
    end

    // wait for the address handshake
    do begin
      @(posedge cfg_clk);
      accepted = write ? s_axi_awready[c] && s_axi_wready[c] : s_axi_arready[c];
    end while (!accepted && cycle < deadline);
    #0.1;
    s_axi_awvalid[c] = 1'b0;
    s_axi_wvalid[c] = 1'b0;
    s_axi_arvalid[c] = 1'b0;
    if (!accepted) begin
      return;
    end

    // wait for the response
    s_axi_bready[c] = write;
    s_axi_rready[c] = !write;
    do begin
      @(posedge cfg_clk);
      done = write ? s_axi_bvalid[c] : s_axi_rvalid[c];
    end while (!done && cycle < deadline);
    if (done) begin
      response = write ? s_axi_bresp[c] : s_axi_rresp[c];
      data = write ? 32'd0 : s_axi_rdata[c];
    end
    #0.1;
    s_axi_bready[c] = 1'b0;
    s_axi_rready[c] = 1'b0;
  endtask

  // Scenario settings, shared by the processes of one run
  int reset_edge;
  int release_edge;
  int mix_mask;
  bit mix_into_late;
  int differ_mask;
  int reset_phase;
  bit run_failed;
  string run_name;

  function automatic void run_fail(string message);
    run_failed = 1'b1;
    fail($sformatf("%s: %s", run_name, message));
  endfunction

  // Check that an answer is the unit's own for this access
  function automatic bit answered_since(int c, int answers_before, logic [31:0] data, bit write);
    if (answers[c] == answers_before) begin
      return 1'b0;
    end
    return write || data == answered_word[c][31:0];
  endfunction

  // Run the three accesses of one copy
  task automatic run_copy(int c, int access);
    string who;
    bit write;
    logic [15:0] address;
    bit done;
    logic [1:0] response;
    logic [31:0] data;
    int answers_before;
    who = c == EARLY ? "early copy" : "late copy";
    write = access_is_write(access);
    address = access_address(access);

    // the access in flight when the reset comes
    wait_cycle(START_EDGE - 1);
    answers_before = answers[c];
    first_open[c] = 1'b1;
    axi_access(c, write, address, (reset_edge > START_EDGE ? reset_edge : START_EDGE) + RESPONSE_BOUND,
               done, response, data);
    first_open[c] = 1'b0;
    if (!done) begin
      run_fail($sformatf("%s: no response within %0d core cycles of the reset (state %s, request valid %b)",
               who, RESPONSE_BOUND, c == EARLY ? copy[EARLY].u_bridge.state.name() : copy[LATE].u_bridge.state.name(),
               c == EARLY ? copy[EARLY].cfg_request_valid : copy[LATE].cfg_request_valid));
      return;
    end
    if (response == SLVERR) begin
      first_errors++;
    end else begin
      first_okays++;
    end

    // A response loaded at the reset edge itself may be either, since the reset reaches the flops at that
    // edge or the next. One that the bridge never loaded was refused by the slave.
    if (load_cycle[c] >= 0 && load_cycle[c] < reset_edge) begin
      if (response != OKAY || !answered_since(c, answers_before, data, write)) begin
        run_fail($sformatf("%s: response %b data %h loaded before the reset, expected OKAY with the unit's data",
                 who, response, data));
      end
    end else if (load_cycle[c] == reset_edge) begin
      if (!(response == SLVERR && data == 0) && !(response == OKAY && answered_since(c, answers_before, data, write)))
      begin
        run_fail($sformatf("%s: response %b data %h loaded at the reset edge", who, response, data));
      end
    end else if (response != SLVERR || data != 0) begin
      run_fail($sformatf("%s: response %b data %h, expected SLVERR for an access that the reset overtook",
               who, response, data));
    end

    // an access in the first cfg cycle after the release
    wait_cycle(release_edge);
    answers_before = answers[c];
    axi_access(c, write, address, release_edge + RESPONSE_BOUND, done, response, data);
    if (!done) begin
      run_fail($sformatf("%s: access at the release not answered", who));
      return;
    end
    if (!(response == SLVERR && data == 0) && !(response == OKAY && answered_since(c, answers_before, data, write)))
    begin
      run_fail($sformatf("%s: access at the release answered %b data %h", who, response, data));
    end

    // an access once the release has passed, which must be served
    wait_cycle(cycle > release_edge + RELEASE_CYCLES ? cycle : release_edge + RELEASE_CYCLES);
    answers_before = answers[c];
    axi_access(c, write, address, cycle + RESPONSE_BOUND, done, response, data);
    if (!done || response != OKAY || !answered_since(c, answers_before, data, write)) begin
      run_fail($sformatf("%s: access after the release answered %0s %b data %h, expected OKAY", who,
               done ? "" : "never,", response, data));
    end
  endtask

  // Drop the two reset pins one core edge apart and mix the registers at that edge
  task automatic drive_reset();
    wait_cycle(reset_edge - 1);
    reset_phase = bridge_phase();
    core_rst_pin_n[EARLY] = 1'b0;
    wait_cycle(reset_edge);
    core_rst_pin_n[LATE] = 1'b0;
    differ_mask = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_differs(index)) begin
        differ_mask |= 1 << index;
      end
    end
    for (int index = 0; index < REGISTERS; index++) begin
      if (mix_mask[index]) begin
        copy_register(index, mix_into_late);
      end
    end
    wait_cycle(release_edge);
    core_rst_pin_n[EARLY] = 1'b1;
    core_rst_pin_n[LATE] = 1'b1;
  endtask

  // Run one access with the reset at one edge and one mix
  task automatic run_once(int access, int offset, int mask, bit into_late);
    run_failed = 1'b0;
    run_name = $sformatf("%s, reset at +%0d, %s %s", access_name(access), offset, register_list(mask),
                         into_late ? "from the early copy into the late" : "from the late copy into the early");

    // restart both copies from the cfg and core resets
    for (int c = 0; c < 2; c++) begin
      s_axi_awvalid[c] = 1'b0;
      s_axi_wvalid[c] = 1'b0;
      s_axi_arvalid[c] = 1'b0;
      s_axi_bready[c] = 1'b0;
      s_axi_rready[c] = 1'b0;
      core_rst_pin_n[c] = 1'b0;
      load_cycle[c] = -1;
      first_open[c] = 1'b0;
    end
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (12) @(negedge core_clk);
    core_rst_pin_n[EARLY] = 1'b1;
    core_rst_pin_n[LATE] = 1'b1;
    cycle = 0;

    reset_edge = START_EDGE + offset;
    release_edge = reset_edge + RESET_CYCLES;
    mix_mask = mask;
    mix_into_late = into_late;
    fork
      drive_reset();
      run_copy(EARLY, access);
      run_copy(LATE, access);
    join
  endtask

  // Sweep the reset edge over one access, and every mix of the registers that differ at that edge
  int phases_seen [ACCESSES][5];
  int runs = 0;
  int failed_runs = 0;
  int first_errors = 0;
  int first_okays = 0;

  // Tally the runs in which the two state bits took the reset in different cycles
  int split_runs [2];
  int split_failures [2];

  function automatic void tally_split(int differ, int mask, bit into_late, bit failed);
    int early_mask;
    if (!(differ[0] && differ[1])) begin
      return;
    end
    early_mask = into_late ? mask : differ & ~mask;
    if (early_mask[0] != early_mask[1]) begin
      split_runs[early_mask[0]]++;
      split_failures[early_mask[0]] += failed;
    end
  endfunction

  task automatic sweep_access(int access);
    int differ;
    int mixes;
    int failures;
    $display("cfg_bridge_reset_tb: %s", access_name(access));
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      run_once(access, offset, 0, 1'b1);
      differ = differ_mask;
      phases_seen[access][reset_phase]++;
      mixes = 1;
      failures = run_failed;
      for (int subset = 1; subset < (1 << $countones(differ)); subset++) begin
        int mask = 0;
        int bit_index = 0;
        for (int index = 0; index < REGISTERS; index++) begin
          if (differ[index]) begin
            if (subset[bit_index]) begin
              mask |= 1 << index;
            end
            bit_index++;
          end
        end
        for (int direction = 0; direction < 2; direction++) begin
          run_once(access, offset, mask, direction == 0);
          if (differ_mask != differ) begin
            fail($sformatf("%s: registers that differ changed from %s to %s between runs", run_name,
                 register_list(differ), register_list(differ_mask)));
          end
          mixes++;
          failures += run_failed;
          tally_split(differ, mask, direction == 0, run_failed);
        end
      end
      runs += mixes;
      failed_runs += failures;
      $display("cfg_bridge_reset_tb: %s, reset at +%0d in %s, differ: %s; %0d runs, %0d failed",
               access_name(access), offset, phase_name(reset_phase), register_list(differ), mixes, failures);
    end

    // every phase of the access must have met the reset
    for (int phase = PHASE_REQUEST; phase <= PHASE_HOLD; phase++) begin
      if (phases_seen[access][phase] == 0) begin
        fail($sformatf("%s: the reset never fell in phase %s", access_name(access), phase_name(phase)));
      end
    end
  endtask

  initial begin
    for (int c = 0; c < 2; c++) begin
      core_rst_pin_n[c] = 1'b0;
      s_axi_awaddr[c] = '0;
      s_axi_wdata[c] = '0;
      s_axi_wstrb[c] = '0;
      s_axi_araddr[c] = '0;
      answers[c] = 0;
      answered_word[c] = '0;
    end
    cfg_rst_n = 1'b0;
    $display("cfg_bridge_reset_tb: mixed registers: %s", register_list((1 << REGISTERS) - 1));

    for (int access = 0; access < ACCESSES; access++) begin
      sweep_access(access);
    end

    $display("cfg_bridge_reset_tb: first accesses answered SLVERR %0d, OKAY %0d", first_errors, first_okays);
    $display("cfg_bridge_reset_tb: state[0] before state[1]: %0d runs, %0d failed", split_runs[0], split_failures[0]);
    $display("cfg_bridge_reset_tb: state[1] before state[0]: %0d runs, %0d failed", split_runs[1], split_failures[1]);
    $display("cfg_bridge_reset_tb: %0d runs, %0d failed", runs, failed_runs);
    finished = 1'b1;
    $finish;
  end

  final begin
    if (finished && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("cfg_bridge_reset_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
  end

endmodule
