// Event arbiter and log SRAM unit testbench

module event_arbiter_tb;

  localparam int LOST_LIMIT = 65535;

  logic        clk;
  logic        rst_n;
  logic [1:0]  log_enable;
  logic [1:0]  evt_valid;
  logic [1:0]  evt_ready;
  logic [63:0] evt_data [2];
  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [63:0] sram_write_data [2];
  logic [63:0] sram_read_data [2];
  logic        access_select;
  logic        access_entry;
  logic        access_side;
  logic [7:0]  access_index;
  logic        read_done;
  logic [63:0] read_data;

  // Reference state of each log
  logic [63:0] expected_entry [2][256];
  int          expected_pointer [2];
  int          expected_count [2];
  int          expected_lost [2];
  logic [63:0] queue [2][$];
  int          errors;
  int          checks;
  longint      cycle;

  event_arbiter u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .log_enable        (log_enable),
    .evt_a_valid       (evt_valid[0]),
    .evt_a_ready       (evt_ready[0]),
    .evt_a_data        (evt_data[0]),
    .evt_b_valid       (evt_valid[1]),
    .evt_b_ready       (evt_ready[1]),
    .evt_b_data        (evt_data[1]),
    .sram_a_enable     (sram_enable[0]),
    .sram_a_write      (sram_write[0]),
    .sram_a_address    (sram_address[0]),
    .sram_a_write_data (sram_write_data[0]),
    .sram_a_read_data  (sram_read_data[0]),
    .sram_b_enable     (sram_enable[1]),
    .sram_b_write      (sram_write[1]),
    .sram_b_address    (sram_address[1]),
    .sram_b_write_data (sram_write_data[1]),
    .sram_b_read_data  (sram_read_data[1]),
    .access_select     (access_select),
    .access_entry      (access_entry),
    .access_side       (access_side),
    .access_index      (access_index),
    .read_done         (read_done),
    .read_data         (read_data)
  );

  sram_log u_log_a (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  sram_log u_log_b (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  initial begin
    clk = 1'b0;
    forever #0.4445 clk = ~clk;
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // Follow the logs and capture the reference of each access
  // LOG_PTR and LOG_LOST show the state before the access cycle's write, an entry the state after it.
  logic [63:0] expected_read;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 500000) begin
      $display("ERROR: time-out");
      $display("BENCH FAIL");
      $finish;
    end
    if (access_select && !access_entry) begin
      if (access_index[0]) begin
        expected_read = 64'(expected_lost[access_side]);
      end else begin
        expected_read = {47'd0, 9'(expected_count[access_side]), 8'(expected_pointer[access_side])};
      end
    end
    for (int side = 0; side < 2; side++) begin
      if (evt_valid[side] && evt_ready[side] && rst_n) begin
        expected_entry[side][expected_pointer[side]] = evt_data[side];
        expected_pointer[side] = (expected_pointer[side] + 1) % 256;
        if (expected_count[side] < 256) begin
          expected_count[side]++;
        end else if (expected_lost[side] < LOST_LIMIT) begin
          expected_lost[side]++;
        end
      end
      if (!evt_valid[side] || evt_ready[side]) begin
        if (queue[side].size() > 0) begin
          evt_valid[side] <= 1'b1;
          evt_data[side] <= queue[side].pop_front();
        end else begin
          evt_valid[side] <= 1'b0;
        end
      end
    end
    if (access_select && access_entry) begin
      expected_read = expected_entry[access_side][access_index];
    end
  end

  // Check that a read waits at most one cycle for its SRAM
  always @(posedge clk) begin
    if (rst_n && access_select && access_entry) begin
      fork
        begin
          automatic int side = int'(access_side);
          automatic bit issued = sram_enable[side] && !sram_write[side];
          if (!issued) begin
            @(posedge clk);
            issued = sram_enable[side] && !sram_write[side];
          end
          check(issued, "entry read not issued within one cycle");
        end
      join_none
    end
  end

  // No transfer is accepted once reset has been sampled
  logic reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen) begin
      check(evt_ready == 2'b00, "ready asserted in reset");
    end
  end

  function automatic logic [63:0] random_event();
    return {$urandom(), $urandom()};
  endfunction

  // Read one register or entry and compare
  task automatic read_and_check(input bit side, input bit entry, input int index);
    @(posedge clk);
    #0.1;
    access_select = 1'b1;
    access_entry = entry;
    access_side = side;
    access_index = 8'(index);
    @(posedge clk);
    #0.1;
    access_select = 1'b0;
    for (int wait_cycles = 0; !read_done; wait_cycles++) begin
      if (wait_cycles == 20) begin
        check(1'b0, "no read_done within 20 cycles");
        break;
      end
      @(posedge clk);
      #0.1;
    end
    check(read_data === expected_read, $sformatf("%s side %0d index %0d: %h, expected %h",
          entry ? "entry" : (index[0] ? "LOG_LOST" : "LOG_PTR"), side, index, read_data, expected_read));
  endtask

  task automatic wait_drained();
    while (queue[0].size() > 0 || queue[1].size() > 0 || evt_valid != 2'b00) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    for (int side = 0; side < 2; side++) begin
      expected_pointer[side] = 0;
      expected_count[side] = 0;
      expected_lost[side] = 0;
      queue[side].delete();
    end
    rst_n = 1'b1;
  endtask

  task automatic check_log(input bit side);
    read_and_check(side, 1'b0, 0);
    read_and_check(side, 1'b0, 1);
    for (int index = 0; index < expected_count[side]; index += 1 + $urandom_range(0, 6)) begin
      read_and_check(side, 1'b1, index);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    cycle = 0;
    rst_n = 1'b0;
    log_enable = 2'b11;
    evt_valid = 2'b00;
    access_select = 1'b0;
    access_entry = 1'b0;
    access_side = 1'b0;
    access_index = '0;
    if (!$value$plusargs("seed=%d", errors)) begin
      errors = 1;
    end
    void'($urandom(errors));
    errors = 0;
    reset_all();

    $display("event_arbiter_tb: events on both sides with gaps");
    for (int count = 0; count < 170; count++) begin
      queue[count % 2].push_back(random_event());
      if ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
      end
    end
    wait_drained();
    check_log(1'b0);
    check_log(1'b1);

    $display("event_arbiter_tb: reads during back-to-back writes");
    for (int count = 0; count < 400; count++) begin
      queue[0].push_back(random_event());
    end
    repeat (20) @(posedge clk);
    for (int count = 0; count < 40; count++) begin
      // read the entry that is being written in the access cycle, or one near it
      read_and_check(1'b0, 1'b1, (expected_pointer[0] + $urandom_range(0, 2)) % 256);
      read_and_check(1'b0, 1'b0, $urandom_range(0, 1));
    end
    wait_drained();
    check_log(1'b0);

    $display("event_arbiter_tb: wrap past 256 entries");
    for (int count = 0; count < 600; count++) begin
      queue[1].push_back(random_event());
    end
    wait_drained();
    check(expected_count[1] == 256, "reference count not full");
    check_log(1'b1);

    $display("event_arbiter_tb: log disabled");
    log_enable = 2'b10;
    @(posedge clk);
    @(posedge clk);
    for (int count = 0; count < 20; count++) begin
      queue[0].push_back(random_event());
    end
    repeat (40) @(posedge clk);
    check(evt_ready[0] == 1'b0 && evt_valid[0] == 1'b1, "disabled log still drains");
    log_enable = 2'b11;
    wait_drained();
    check_log(1'b0);

    $display("event_arbiter_tb: lost count saturates");
    for (int count = 0; count < 66000; count++) begin
      queue[0].push_back(random_event());
    end
    wait_drained();
    check(expected_lost[0] == LOST_LIMIT, "reference lost count not saturated");
    check_log(1'b0);

    $display("event_arbiter_tb: reset in mid-traffic");
    for (int count = 0; count < 50; count++) begin
      queue[1].push_back(random_event());
    end
    repeat (20) @(posedge clk);
    reset_all();
    for (int count = 0; count < 30; count++) begin
      queue[1].push_back(random_event());
    end
    wait_drained();
    check_log(1'b1);
    check_log(1'b0);

    $display("event_arbiter_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
