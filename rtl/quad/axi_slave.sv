// AXI4-Lite register slave
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_request_open,
  output logic        cfg_request_valid,
  output logic        cfg_request_write,
  output logic [13:0] cfg_request_address,
  output logic [31:0] cfg_request_data,
  output logic [3:0]  cfg_request_strobe,
  input  logic        cfg_core_ready,
  input  logic        core_response_valid,
  input  logic        core_response_error,
  input  logic [63:0] core_response_data
);

  localparam logic [31:0] ID_VALUE = 32'h534E_5401;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    DECODE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        address_ready;
  logic        write_ready;
  logic        read_ready;
  logic        write_response_valid;
  logic        read_response_valid;
  logic        response_error;
  logic [31:0] high_capture;
  logic        local_id;
  logic        local_high;
  logic        core_read_only;
  logic        core_writable;
  logic        log_low_word;
  logic        core_target;
  logic        access_refused;

  // Hide every ready and valid while the cfg_clk domain is in reset
  // cfg_clk stops during that reset, so the registers may still hold a handshake from before it.
  assign s_axi_awready = address_ready & rst_n;
  assign s_axi_wready = write_ready & rst_n;
  assign s_axi_arready = read_ready & rst_n;
  assign s_axi_bvalid = write_response_valid & rst_n;
  assign s_axi_rvalid = read_response_valid & rst_n;
  assign s_axi_bresp = response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
  assign s_axi_rresp = response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;

  // Decode the captured word address
  always_comb begin
    local_id = cfg_request_address == 14'd0;
    local_high = cfg_request_address[13:12] == 2'b01 && cfg_request_address[0];
    log_low_word = cfg_request_address[13:12] == 2'b01 && !cfg_request_address[0];
    core_writable = cfg_request_address == 14'd3
                    || (cfg_request_address[13:6] == 8'd1 && !cfg_request_address[3]);
    core_read_only = cfg_request_address == 14'd1
                     || cfg_request_address == 14'd2
                     || (cfg_request_address[13:6] == 8'd1 && cfg_request_address[3:2] == 2'b10)
                     || cfg_request_address[13:4] == 10'd8
                     || log_low_word;
    if (cfg_request_write) begin
      core_target = core_writable;
      access_refused = !core_writable;
    end else begin
      core_target = core_writable || core_read_only;
      access_refused = !(core_writable || core_read_only || local_id || local_high);
    end
  end

  // Take one transaction at a time, a write before a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      address_ready <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
      cfg_request_open <= 1'b0;
      cfg_request_valid <= 1'b0;
      high_capture <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            address_ready <= 1'b1;
            write_ready <= 1'b1;
            cfg_request_open <= 1'b1;
            state <= ACCEPT;
          end else if (s_axi_arvalid && !s_axi_awvalid) begin
            read_ready <= 1'b1;
            cfg_request_open <= 1'b1;
            state <= ACCEPT;
          end
        end
        ACCEPT: begin
          address_ready <= 1'b0;
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          state <= DECODE;
        end
        DECODE: begin
          if (core_target && cfg_core_ready) begin
            if (!core_response_valid) begin
              cfg_request_valid <= 1'b1;
              state <= CORE;
            end
          end else begin
            write_response_valid <= cfg_request_write;
            read_response_valid <= !cfg_request_write;
            state <= RESPOND;
          end
        end
        CORE: begin
          if (core_response_valid) begin
            cfg_request_valid <= 1'b0;
            write_response_valid <= cfg_request_write;
            read_response_valid <= !cfg_request_write;
            if (!core_response_error && log_low_word) begin
              high_capture <= core_response_data[63:32];
            end
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if ((write_response_valid && s_axi_bready) || (read_response_valid && s_axi_rready)) begin
            write_response_valid <= 1'b0;
            read_response_valid <= 1'b0;
            cfg_request_open <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Capture the transaction while idle
  // Multicycle: cfg_request_* launch toward the bridge's core_request_* registers, which capture them two core
  // periods later. They stay put from the handshake until the response.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      cfg_request_write <= s_axi_awvalid;
      if (s_axi_awvalid) begin
        cfg_request_address <= s_axi_awaddr[15:2];
      end else begin
        cfg_request_address <= s_axi_araddr[15:2];
      end
      cfg_request_data <= s_axi_wdata;
      cfg_request_strobe <= s_axi_wstrb;
    end
  end

  // Form the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_error <= 1'b0;
      s_axi_rdata <= '0;
    end else if (state == DECODE && !(core_target && cfg_core_ready)) begin
      if (access_refused || core_target) begin
        response_error <= 1'b1;
        s_axi_rdata <= '0;
      end else begin
        response_error <= 1'b0;
        s_axi_rdata <= local_id ? ID_VALUE : high_capture;
      end
    end else if (state == CORE && core_response_valid) begin
      if (!core_response_error) begin
        response_error <= 1'b0;
        s_axi_rdata <= core_response_data[31:0];
      end else begin
        response_error <= 1'b1;
        s_axi_rdata <= '0;
      end
    end
  end

endmodule
