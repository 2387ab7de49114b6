// Quad top unit testbench: registers, logs, resets and the register bridge

module snt_quad_unit_tb;

  localparam logic [31:0] ID_VALUE = 32'h534E_5401;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int STAGE_PRESENTED = 1;
  localparam int STAGE_ACCEPTED = 2;
  localparam int STAGE_ANSWERED = 3;

  logic        pll22_clk;
  logic        pll12_clk;
  logic        rate_sel;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        cfg_clk_out;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [19:0] scan_out;

  int          errors;
  int          checks;

  // Register and log reference
  logic [31:0] register_model [int];
  logic [63:0] log_model [8][256];
  int          log_pointer [8];
  int          log_count [8];
  int          log_lost [8];
  logic [31:0] high_model;

  snt_quad u_dut (
    .pll22_clk           (pll22_clk),
    .pll12_clk           (pll12_clk),
    .rate_sel            (rate_sel),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_clk_out         (cfg_clk_out),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .lane0_a_rclk        (1'b0),
    .lane0_a_cdr_lock    (1'b0),
    .lane0_a_rx_idle     (1'b1),
    .lane0_a_rx_word     ('0),
    .lane0_a_tx_word     (),
    .lane0_a_tx_idle     (),
    .lane0_a_tx_coef     (),
    .lane0_b_rclk        (1'b0),
    .lane0_b_cdr_lock    (1'b0),
    .lane0_b_rx_idle     (1'b1),
    .lane0_b_rx_word     ('0),
    .lane0_b_tx_word     (),
    .lane0_b_tx_idle     (),
    .lane0_b_tx_coef     (),
    .lane1_a_rclk        (1'b0),
    .lane1_a_cdr_lock    (1'b0),
    .lane1_a_rx_idle     (1'b1),
    .lane1_a_rx_word     ('0),
    .lane1_a_tx_word     (),
    .lane1_a_tx_idle     (),
    .lane1_a_tx_coef     (),
    .lane1_b_rclk        (1'b0),
    .lane1_b_cdr_lock    (1'b0),
    .lane1_b_rx_idle     (1'b1),
    .lane1_b_rx_word     ('0),
    .lane1_b_tx_word     (),
    .lane1_b_tx_idle     (),
    .lane1_b_tx_coef     (),
    .lane2_a_rclk        (1'b0),
    .lane2_a_cdr_lock    (1'b0),
    .lane2_a_rx_idle     (1'b1),
    .lane2_a_rx_word     ('0),
    .lane2_a_tx_word     (),
    .lane2_a_tx_idle     (),
    .lane2_a_tx_coef     (),
    .lane2_b_rclk        (1'b0),
    .lane2_b_cdr_lock    (1'b0),
    .lane2_b_rx_idle     (1'b1),
    .lane2_b_rx_word     ('0),
    .lane2_b_tx_word     (),
    .lane2_b_tx_idle     (),
    .lane2_b_tx_coef     (),
    .lane3_a_rclk        (1'b0),
    .lane3_a_cdr_lock    (1'b0),
    .lane3_a_rx_idle     (1'b1),
    .lane3_a_rx_word     ('0),
    .lane3_a_tx_word     (),
    .lane3_a_tx_idle     (),
    .lane3_a_tx_coef     (),
    .lane3_b_rclk        (1'b0),
    .lane3_b_cdr_lock    (1'b0),
    .lane3_b_rx_idle     (1'b1),
    .lane3_b_rx_word     ('0),
    .lane3_b_tx_word     (),
    .lane3_b_tx_idle     (),
    .lane3_b_tx_coef     (),
    .scan_clk            (1'b0),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // The clock model makes core_clk itself; the PLL pins only need a level
  initial begin
    pll22_clk = 1'b0;
    pll12_clk = 1'b0;
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endfunction

  // Register map
  function automatic logic [31:0] reset_value(input int address);
    int offset;
    if (address == 'h000C) begin
      return 32'hFF;
    end
    offset = address & 'h3F;
    case (offset)
      'h00: return 32'h1C;
      'h04: return 32'd4500000;
      'h08: return 32'd983040;
      'h0C: return 32'd921600;
      'h10: return 32'd495;
      'h14: return 32'd1575;
      'h18: return 32'd4725;
      'h1C: return 32'd14175;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] writable_mask(input int address);
    if (address == 'h000C) begin
      return 32'hFF;
    end
    case (address & 'h3F)
      'h00: return 32'h1F;
      'h04, 'h08, 'h0C: return 32'hFF_FFFF;
      default: return 32'hFFFF;
    endcase
  endfunction

  function automatic int lane_register(input int lane, input int index);
    return 'h100 + 'h40 * lane + 4 * index;
  endfunction

  task automatic reset_register_model();
    register_model.delete();
    register_model['h000C] = reset_value('h000C);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 8; index++) begin
        register_model[lane_register(lane, index)] = reset_value(lane_register(lane, index));
      end
    end
    for (int log_index = 0; log_index < 8; log_index++) begin
      log_pointer[log_index] = 0;
      log_count[log_index] = 0;
      log_lost[log_index] = 0;
    end
  endtask

  // Note how far the access had gone when the core reset came
  int  access_stage;
  int  stage_at_reset;
  bit  published_before_reset;

  always @(negedge core_rst_n) begin
    stage_at_reset = access_stage;
    published_before_reset = u_dut.u_cfg_core_bridge.core_response_valid
                             || u_dut.u_cfg_core_bridge.state == 2'd3;
  end

  // AXI4-Lite master
  task automatic axi_write(input int address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(posedge cfg_clk_out);
    #0.1;
    access_stage = STAGE_PRESENTED;
    s_axi_awaddr = 16'(address);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk_out);
      address_done |= s_axi_awready;
      data_done |= s_axi_wready;
      if (address_done && data_done) begin
        access_stage = STAGE_ACCEPTED;
      end
      #0.1;
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!s_axi_bvalid);
    access_stage = STAGE_ANSWERED;
    response = s_axi_bresp;
    #0.1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output logic [1:0] response);
    @(posedge cfg_clk_out);
    #0.1;
    access_stage = STAGE_PRESENTED;
    s_axi_araddr = 16'(address);
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!s_axi_arready);
    access_stage = STAGE_ACCEPTED;
    #0.1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge cfg_clk_out);
    end while (!s_axi_rvalid);
    access_stage = STAGE_ANSWERED;
    data = s_axi_rdata;
    response = s_axi_rresp;
    #0.1;
    s_axi_rready = 1'b0;
  endtask

  // Write through the model and compare the response
  task automatic write_register(input int address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    logic [31:0] merged;
    axi_write(address, data, strobe, response);
    if (register_model.exists(address)) begin
      check(response == OKAY, $sformatf("write %h: response %b", address, response));
      merged = register_model[address];
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (strobe[byte_index]) begin
          merged[byte_index * 8 +: 8] = data[byte_index * 8 +: 8];
        end
      end
      register_model[address] = merged & writable_mask(address);
    end else begin
      check(response == SLVERR, $sformatf("write %h (not writable): response %b", address, response));
    end
  endtask

  task automatic read_expect(input int address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == expected_response && data == expected,
          $sformatf("read %h: %h %b, expected %h %b", address, data, response, expected, expected_response));
  endtask

  task automatic check_registers();
    foreach (register_model[address]) begin
      read_expect(address, register_model[address], OKAY);
    end
  endtask

  // Compare every lane's control word with the registers
  task automatic check_lane_ctrl(input string when);
    logic [140:0] expected [4];
    logic [140:0] seen [4];
    for (int lane = 0; lane < 4; lane++) begin
      expected[lane] = {register_model[lane_register(lane, 7)][15:0], register_model[lane_register(lane, 6)][15:0],
                        register_model[lane_register(lane, 5)][15:0], register_model[lane_register(lane, 4)][15:0],
                        register_model[lane_register(lane, 3)][23:0], register_model[lane_register(lane, 2)][23:0],
                        register_model[lane_register(lane, 1)][23:0], register_model[lane_register(lane, 0)][4:0]};
    end
    seen[0] = u_dut.u_lane0.lane_ctrl;
    seen[1] = u_dut.u_lane1.lane_ctrl;
    seen[2] = u_dut.u_lane2.lane_ctrl;
    seen[3] = u_dut.u_lane3.lane_ctrl;
    for (int lane = 0; lane < 4; lane++) begin
      check(seen[lane] == expected[lane], $sformatf("%s: lane %0d lane_ctrl %h, expected %h", when, lane,
            seen[lane], expected[lane]));
    end
  endtask

  // Events through the lane models
  function automatic void push_event(input int log_index, input logic [63:0] data);
    case (log_index / 2)
      0: u_dut.u_lane0.push_event(log_index[0], data);
      1: u_dut.u_lane1.push_event(log_index[0], data);
      2: u_dut.u_lane2.push_event(log_index[0], data);
      default: u_dut.u_lane3.push_event(log_index[0], data);
    endcase
    log_model[log_index][log_pointer[log_index]] = data;
    log_pointer[log_index] = (log_pointer[log_index] + 1) % 256;
    if (log_count[log_index] < 256) begin
      log_count[log_index]++;
    end else if (log_lost[log_index] < 65535) begin
      log_lost[log_index]++;
    end
  endfunction

  function automatic int queued(input int log_index);
    case (log_index / 2)
      0: return u_dut.u_lane0.queued(log_index[0]);
      1: return u_dut.u_lane1.queued(log_index[0]);
      2: return u_dut.u_lane2.queued(log_index[0]);
      default: return u_dut.u_lane3.queued(log_index[0]);
    endcase
  endfunction

  task automatic wait_logs_drained();
    int pending;
    do begin
      repeat (4) @(posedge cfg_clk_out);
      pending = 0;
      for (int log_index = 0; log_index < 8; log_index++) begin
        pending += queued(log_index);
      end
    end while (pending != 0);
    repeat (4) @(posedge cfg_clk_out);
  endtask

  task automatic check_log(input int log_index, input int stride);
    logic [31:0] data;
    logic [1:0] response;
    read_expect('h200 + 8 * log_index, {15'd0, 9'(log_count[log_index]), 8'(log_pointer[log_index])}, OKAY);
    read_expect('h204 + 8 * log_index, 32'(log_lost[log_index]), OKAY);
    for (int entry = 0; entry < log_count[log_index]; entry += stride) begin
      axi_read('h4000 + 'h800 * log_index + 8 * entry, data, response);
      check(response == OKAY && data == log_model[log_index][entry][31:0],
            $sformatf("log %0d entry %0d low: %h %b, expected %h", log_index, entry, data, response,
                      log_model[log_index][entry][31:0]));
      high_model = log_model[log_index][entry][63:32];
      read_expect('h4004 + 'h800 * log_index + 8 * entry, high_model, OKAY);
    end
  endtask

  // Bridge timing: the crossing registers move only on a rising cfg_clk edge
  logic        cfg_at_fall;
  logic [51:0] request_before;
  logic [65:0] response_before;
  logic        phase_before;
  logic        divider_running_before;

  always @(negedge u_dut.core_clk) begin
    cfg_at_fall = u_dut.cfg_clk;
  end

  always @(posedge u_dut.core_clk) begin
    request_before = {u_dut.u_cfg_core_bridge.core_request_valid, u_dut.u_cfg_core_bridge.core_request_write,
                      u_dut.u_cfg_core_bridge.core_request_address, u_dut.u_cfg_core_bridge.core_request_data,
                      u_dut.u_cfg_core_bridge.core_request_strobe};
    response_before = {u_dut.u_cfg_core_bridge.core_response_valid, u_dut.u_cfg_core_bridge.core_response_error,
                       u_dut.u_cfg_core_bridge.core_response_data};
    phase_before = u_dut.u_cfg_core_bridge.cfg_phase;
    divider_running_before = u_dut.divider_rst_n;
    #0.05;
    if (divider_running_before) begin
      check(phase_before == (u_dut.cfg_clk && !cfg_at_fall), "cfg_phase out of step with cfg_clk");
      if (!(u_dut.cfg_clk && !cfg_at_fall)) begin
        check(response_before === {u_dut.u_cfg_core_bridge.core_response_valid,
                                   u_dut.u_cfg_core_bridge.core_response_error,
                                   u_dut.u_cfg_core_bridge.core_response_data},
              "core_response changed off a cfg_clk edge");
        check(request_before === {u_dut.u_cfg_core_bridge.core_request_valid,
                                  u_dut.u_cfg_core_bridge.core_request_write,
                                  u_dut.u_cfg_core_bridge.core_request_address,
                                  u_dut.u_cfg_core_bridge.core_request_data,
                                  u_dut.u_cfg_core_bridge.core_request_strobe},
              "core_request captured off a cfg_clk edge");
      end
    end
  end

  // No ready or valid while the cfg_clk domain is in reset
  always @(u_dut.cfg_rst_sync_n or s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid)
  begin
    if (u_dut.cfg_rst_sync_n === 1'b0) begin
      check({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} == 5'd0,
            "AXI ready or valid during cfg reset");
    end
  end

  // Equal timestamp at every lane, one cycle behind the counter
  logic [31:0] count_before;

  always @(posedge u_dut.core_clk) begin
    if (u_dut.core_rst_sync_n) begin
      check(u_dut.u_lane0.timestamp == count_before && u_dut.u_lane1.timestamp == count_before
            && u_dut.u_lane2.timestamp == count_before && u_dut.u_lane3.timestamp == count_before,
            "lane timestamps differ from the counter");
    end
    count_before = u_dut.time_count;
  end

  task automatic idle_bus();
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Test cases
  task automatic test_reset_values();
    $display("snt_quad_unit_tb: identification and reset values");
    read_expect('h0000, ID_VALUE, OKAY);
    read_expect('h0004, 32'd1, OKAY);
    check_registers();
    check_lane_ctrl("after reset");
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 8; index < 12; index++) begin
        read_expect(lane_register(lane, index), 32'd0, OKAY);
      end
    end
  endtask

  task automatic test_writes();
    $display("snt_quad_unit_tb: writes with byte strobes");
    for (int round = 0; round < 3; round++) begin
      foreach (register_model[address]) begin
        write_register(address, $urandom(), 4'($urandom_range(1, 15)));
      end
    end
    check_registers();
    check_lane_ctrl("after writes");
  endtask

  task automatic test_refused();
    logic [31:0] data;
    logic [1:0] response;
    int refused_reads [] = '{'h0010, 'h00FC, 'h0130, 'h013C, 'h01F0, 'h0240, 'h3FFC, 'h8000, 'hC004, 'hFFFC};
    int refused_writes [] = '{'h0000, 'h0004, 'h0008, 'h0120, 'h016C, 'h0200, 'h0204, 'h4000, 'h4004, 'h7FFC,
                             'h0010, 'h8000};
    $display("snt_quad_unit_tb: unmapped and read-only addresses");
    foreach (refused_reads[index]) begin
      read_expect(refused_reads[index], 32'd0, SLVERR);
    end
    foreach (refused_writes[index]) begin
      axi_write(refused_writes[index], 32'hFFFF_FFFF, 4'hF, response);
      check(response == SLVERR, $sformatf("write %h: response %b", refused_writes[index], response));
    end
    read_expect('h0000, ID_VALUE, OKAY);
    check_registers();
    axi_read('h0008, data, response);
    check(response == OKAY && data != 0, "TIMESTAMP not running");
  endtask

  task automatic test_status();
    logic [127:0] status [4];
    $display("snt_quad_unit_tb: status words");
    for (int lane = 0; lane < 4; lane++) begin
      status[lane] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    u_dut.u_lane0.status_value = status[0];
    u_dut.u_lane1.status_value = status[1];
    u_dut.u_lane2.status_value = status[2];
    u_dut.u_lane3.status_value = status[3];
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 4; index++) begin
        read_expect(lane_register(lane, 8 + index), status[lane][32 * index +: 32], OKAY);
      end
    end
  endtask

  task automatic test_write_and_read_together();
    logic [1:0] response;
    logic [31:0] value;
    bit write_done;
    $display("snt_quad_unit_tb: write and read valid in the same cycle");
    value = $urandom() & 32'hFF_FFFF;
    @(posedge cfg_clk_out);
    #0.1;
    s_axi_awaddr = 16'(lane_register(2, 1));
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = 16'(lane_register(2, 1));
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_done = 1'b0;
    forever begin
      @(posedge cfg_clk_out);
      check(!(s_axi_arready && !write_done), "read taken before the write");
      if (s_axi_bvalid) begin
        write_done = 1'b1;
        check(s_axi_bresp == OKAY, "write response");
      end
      if (s_axi_rvalid) begin
        check(write_done && s_axi_rdata == value && s_axi_rresp == OKAY,
              $sformatf("read with write: %h, expected %h", s_axi_rdata, value));
        break;
      end
      #0.1;
      if (s_axi_awready) begin
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wready) begin
        s_axi_wvalid = 1'b0;
      end
      if (s_axi_arready) begin
        s_axi_arvalid = 1'b0;
      end
    end
    #0.1;
    idle_bus();
    register_model[lane_register(2, 1)] = value;
  endtask

  task automatic test_logs();
    logic [31:0] low;
    logic [1:0] response;
    $display("snt_quad_unit_tb: events into all eight logs");
    write_register('h000C, 32'hFF, 4'h1);
    for (int count = 0; count < 40; count++) begin
      for (int log_index = 0; log_index < 8; log_index++) begin
        push_event(log_index, {$urandom(), $urandom()});
      end
    end
    wait_logs_drained();
    for (int log_index = 0; log_index < 8; log_index++) begin
      check_log(log_index, 7);
    end

    $display("snt_quad_unit_tb: log wrap and the 64-bit capture");
    axi_read('h4000 + 'h800 * 5 + 8 * 3, low, response);
    high_model = log_model[5][3][63:32];
    check(response == OKAY && low == log_model[5][3][31:0], "low word before the wrap");
    for (int count = 0; count < 300; count++) begin
      push_event(5, {$urandom(), $urandom()});
    end
    wait_logs_drained();
    read_expect('h4004 + 'h800 * 6 + 8 * 100, high_model, OKAY);
    check_log(5, 13);

    $display("snt_quad_unit_tb: log disabled and enabled again");
    write_register('h000C, 32'hF7, 4'h1);
    for (int count = 0; count < 5; count++) begin
      push_event(3, {$urandom(), $urandom()});
    end
    repeat (20) @(posedge cfg_clk_out);
    check(queued(3) == 5, $sformatf("disabled log 3 drained: %0d left", queued(3)));
    write_register('h000C, 32'hFF, 4'h1);
    wait_logs_drained();
    check_log(3, 1);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    realtime start;
    $display("snt_quad_unit_tb: core reset alone");
    core_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk_out);
    start = $realtime;
    read_expect(lane_register(1, 2), 32'd0, SLVERR);
    check($realtime - start < 7 * 1.778, "core access in reset waited");
    read_expect('h0000, ID_VALUE, OKAY);
    read_expect('h4004, high_model, OKAY);
    read_expect('h4000, 32'd0, SLVERR);
    axi_write('h000C, 32'h0, 4'hF, response);
    check(response == SLVERR, "write in core reset not refused");
    check(u_dut.u_quad_regs.log_enable == 8'hFF, "write in core reset changed LOG_ENABLE");

    // release, with an access in the first cycle after it
    @(posedge cfg_clk_out);
    #0.1;
    core_rst_n = 1'b1;
    reset_register_model();
    axi_read(lane_register(0, 0), data, response);
    check((response == SLVERR && data == 0) || (response == OKAY && data == 32'h1C),
          $sformatf("first access after core reset: %h %b", data, response));
    start = $realtime;
    check_registers();
    check_lane_ctrl("after core reset");
  endtask

  task automatic test_core_reset_in_flight();
    logic [31:0] data;
    logic [1:0] response;
    int refused_in_flight;
    int completed;
    $display("snt_quad_unit_tb: core reset with an access in flight");
    refused_in_flight = 0;
    completed = 0;
    for (int delay = 0; delay < 24; delay++) begin
      write_register(lane_register(3, 2), 32'h00AB_CD00 + delay, 4'hF);
      fork
        begin
          if (delay % 2 == 0) begin
            axi_read(lane_register(3, 2), data, response);
          end else begin
            axi_write(lane_register(3, 3), 32'h0012_3400 + delay, 4'hF, response);
            data = 32'd0;
          end
        end
        begin
          repeat (1 + delay / 2) @(posedge cfg_clk_out);
          #0.3;
          core_rst_n = 1'b0;
        end
      join
      // an access still in flight when the reset is asserted ends with SLVERR, unless the core had already
      // sent its response
      if (response == SLVERR) begin
        refused_in_flight++;
      end else begin
        completed++;
      end
      if (stage_at_reset == STAGE_ANSWERED || published_before_reset) begin
        check((response == OKAY && data == ((delay % 2 == 0) ? 32'h00AB_CD00 + delay : 32'd0))
              || (stage_at_reset != STAGE_ANSWERED && response == SLVERR && data == 0),
              $sformatf("delay %0d: completed access: %h %b", delay, data, response));
      end else begin
        check(response == SLVERR && data == 0, $sformatf("delay %0d: in flight through core reset: %h %b",
              delay, data, response));
      end
      repeat (3) @(posedge cfg_clk_out);
      core_rst_n = 1'b1;
      reset_register_model();
      repeat (8) @(posedge cfg_clk_out);
      read_expect(lane_register(3, 2), 32'd983040, OKAY);
      read_expect(lane_register(3, 3), 32'd921600, OKAY);
    end
    $display("snt_quad_unit_tb: %0d accesses ended with SLVERR, %0d completed before the reset", refused_in_flight,
             completed);
    check(refused_in_flight >= 12, "too few accesses caught in flight");
    check_lane_ctrl("after core resets in flight");
  endtask

  // A core reset too short for the cfg_clk side to see must still end the access with SLVERR
  task automatic test_core_reset_pulse();
    logic [31:0] data;
    logic [1:0] response;
    int refused_in_flight;
    $display("snt_quad_unit_tb: short core reset pulse with an access in flight");
    refused_in_flight = 0;
    for (int delay = 0; delay < 40; delay++) begin
      write_register(lane_register(0, 2), 32'h0077_0000 + delay, 4'hF);
      access_stage = 0;
      fork
        begin
          if (delay % 2 == 0) begin
            axi_read(lane_register(0, 2), data, response);
          end else begin
            axi_write(lane_register(0, 3), 32'h0066_0000 + delay, 4'hF, response);
            data = 32'd0;
          end
        end
        begin
          repeat (1 + delay / 4) @(posedge cfg_clk_out);
          // step off the clock edges, where the order of reset and capture is not defined
          #0.05;
          repeat (delay % 4) #0.2;
          core_rst_n = 1'b0;
          #0.3;
          core_rst_n = 1'b1;
        end
      join
      if (response == SLVERR) begin
        refused_in_flight++;
      end
      if (stage_at_reset < STAGE_ACCEPTED) begin
        check((response == OKAY && data == ((delay % 2 == 0) ? 32'h000F_0000 : 32'd0))
              || (response == SLVERR && data == 0),
              $sformatf("pulse delay %0d: access after the reset: %h %b", delay, data, response));
      end else if (stage_at_reset == STAGE_ANSWERED || published_before_reset) begin
        check((response == OKAY && data == ((delay % 2 == 0) ? 32'h0077_0000 + delay : 32'd0))
              || (stage_at_reset != STAGE_ANSWERED && response == SLVERR && data == 0),
              $sformatf("pulse delay %0d: completed access: %h %b", delay, data, response));
      end else begin
        check(response == SLVERR && data == 0, $sformatf("pulse delay %0d: in flight through core reset: %h %b",
              delay, data, response));
      end
      reset_register_model();
      repeat (8) @(posedge cfg_clk_out);
      read_expect(lane_register(0, 2), 32'd983040, OKAY);
      read_expect(lane_register(0, 3), 32'd921600, OKAY);
    end
    $display("snt_quad_unit_tb: %0d accesses ended with SLVERR", refused_in_flight);
    check(refused_in_flight >= 10, "too few accesses caught in flight");
    check_registers();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    logic [1:0] response;
    realtime release_time;
    $display("snt_quad_unit_tb: cfg reset alone with a write in flight");
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          fork
            axi_write(lane_register(1, 5), 32'h0000_5A00 + delay, 4'hF, response);
          join_none
          repeat (1 + delay) @(posedge u_dut.core_clk);
          #0.2;
          cfg_rst_n = 1'b0;
          repeat (10) @(posedge u_dut.core_clk);
          disable fork;
        end
      join
      idle_bus();
      // the write may have reached the core domain before the reset
      if (u_dut.u_lane1.lane_ctrl[108:93] == 16'h5A00 + 16'(delay)) begin
        register_model[lane_register(1, 5)] = 32'h0000_5A00 + delay;
      end
      check_lane_ctrl("in cfg reset");
      #0.2;
      cfg_rst_n = 1'b1;
      release_time = $realtime;
      axi_read(lane_register(1, 5), data, response);
      check(response == OKAY && data == register_model[lane_register(1, 5)],
            $sformatf("read after cfg reset: %h %b, expected %h", data, response,
                      register_model[lane_register(1, 5)]));
      check($realtime - release_time < 14 * 1.778, "first access after cfg reset too late");
    end
    check_registers();
    check_lane_ctrl("after cfg resets");
  endtask

  task automatic test_rate();
    logic [31:0] first;
    logic [31:0] second;
    logic [1:0] response;
    $display("snt_quad_unit_tb: time base at 12G and back at 22.5G");
    rate_sel = 1'b0;
    repeat (10) @(posedge cfg_clk_out);
    read_expect('h0004, 32'd0, OKAY);
    axi_read('h0008, first, response);
    axi_read('h0008, second, response);
    check(second > first && (second - first) % 15 == 0, $sformatf("12G ticks %0d", second - first));
    rate_sel = 1'b1;
    repeat (10) @(posedge cfg_clk_out);
    read_expect('h0004, 32'd1, OKAY);
    axi_read('h0008, first, response);
    axi_read('h0008, second, response);
    check(second > first && (second - first) % 8 == 0, $sformatf("22.5G ticks %0d", second - first));
    check_registers();
  endtask

  initial begin
    int seed;
    errors = 0;
    checks = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle_bus();
    rate_sel = 1'b1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_register_model();
    high_model = '0;
    #20;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #20;

    test_reset_values();
    test_writes();
    test_refused();
    test_status();
    test_write_and_read_together();
    test_logs();
    test_core_reset();
    test_core_reset_in_flight();
    test_core_reset_pulse();
    test_cfg_reset();
    test_rate();

    $display("snt_quad_unit_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #400000;
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
