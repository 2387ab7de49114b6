// OOB burst detector

module oob_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_22g,
  input  logic        rx_idle,
  input  logic [15:0] idle_min,
  input  logic [15:0] idle_t1,
  input  logic [15:0] idle_t2,
  input  logic [15:0] idle_max,
  output logic        detected,
  output logic [1:0]  last_class
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] COMINIT = 2'd1;
  localparam logic [1:0] COMSAS = 2'd2;
  localparam logic [1:0] COMWAKE = 2'd3;
  localparam logic [16:0] BURST_MIN = 17'd450;
  localparam logic [16:0] BURST_MAX = 17'd1440;

  // The duration has one bit more than the 16-bit limits, so that a gap longer than
  // any limit, 0xFFFF included, compares as longer. It saturates at 0x1FFFF.
  logic [16:0] step;
  logic        idle_last;
  logic [16:0] duration;
  logic [17:0] duration_sum;

  assign step = rate_22g ? 17'd8 : 17'd15;
  assign duration_sum = {1'b0, duration} + {1'b0, step};

  // measure the current burst or gap in ticks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_last <= 1'b1;
      duration  <= '0;
    end else begin
      idle_last <= rx_idle;
      if (rx_idle != idle_last) begin
        duration <= step;
      end else if (duration_sum[17]) begin
        duration <= 17'h1ffff;
      end else begin
        duration <= duration_sum[16:0];
      end
    end
  end

  // classify the period that has just ended
  logic       burst_end;
  logic       gap_end;
  logic       long_gap;
  logic       burst_valid;
  logic [1:0] gap_class;

  assign burst_end   = rx_idle & !idle_last;
  assign gap_end     = !rx_idle & idle_last;
  assign long_gap    = idle_last & (duration > {1'b0, idle_max});
  assign burst_valid = (duration >= BURST_MIN) & (duration <= BURST_MAX);

  always_comb begin
    if (duration < {1'b0, idle_min}) begin
      gap_class = NONE;
    end else if (duration <= {1'b0, idle_t1}) begin
      gap_class = COMWAKE;
    end else if (duration <= {1'b0, idle_t2}) begin
      gap_class = COMINIT;
    end else begin
      gap_class = COMSAS;
    end
  end

  // count gaps of one class between valid bursts
  logic       burst_ok;
  logic [1:0] pending_class;
  logic [1:0] run_class;
  logic [2:0] run_count;
  logic       reported;
  logic [2:0] count_next;

  assign count_next = (pending_class != run_class) ? 3'd1 :
                      (run_count == 3'd4) ? 3'd4 : run_count + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ok      <= 1'b0;
      pending_class <= NONE;
      run_class     <= NONE;
      run_count     <= '0;
      reported      <= 1'b0;
      detected      <= 1'b0;
      last_class    <= NONE;
    end else begin
      detected <= 1'b0;
      if (long_gap) begin
        burst_ok      <= 1'b0;
        pending_class <= NONE;
        run_count     <= '0;
        reported      <= 1'b0;
      end else if (gap_end) begin
        pending_class <= burst_ok ? gap_class : NONE;
        if (gap_class == NONE) begin
          run_count <= '0;
        end
      end else if (burst_end) begin
        burst_ok      <= burst_valid;
        pending_class <= NONE;
        if (!burst_valid) begin
          run_count <= '0;
        end else if (pending_class != NONE) begin
          run_class <= pending_class;
          run_count <= count_next;
          if ((count_next == 3'd4) & !reported) begin
            reported   <= 1'b1;
            detected   <= 1'b1;
            last_class <= pending_class;
          end
        end
      end
    end
  end

endmodule
