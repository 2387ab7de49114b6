// Transmit word output

module tx_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rate_22g,
  input  logic        on_rclk,
  input  logic [19:0] rd_word,
  input  logic        rd_valid,
  input  logic        rx_idle,
  output logic [19:0] tx_word,
  output logic        tx_idle
);

  logic [19:0] stage_word;
  logic        stage_idle;
  logic [1:0]  burst_phase;
  logic [19:0] burst_word;

  // step through the OOB burst pattern, four words at 12G and three at 22.5G
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_phase <= 2'd0;
    end else if (burst_phase == (rate_22g ? 2'd2 : 2'd3)) begin
      burst_phase <= 2'd0;
    end else begin
      burst_phase <= burst_phase + 2'd1;
    end
  end

  // 1.5 Gb/s square wave, bit 0 first: runs of 8 line bits at 12G and 15 at 22.5G
  always_comb begin
    case ({rate_22g, burst_phase})
      3'b000:  burst_word = 20'hf00ff;
      3'b001:  burst_word = 20'hff00f;
      3'b010:  burst_word = 20'h0ff00;
      3'b011:  burst_word = 20'h00ff0;
      3'b100:  burst_word = 20'h07fff;
      3'b101:  burst_word = 20'hffc00;
      default: burst_word = 20'h0001f;
    endcase
  end

  // mark idle while the stream is held or the receiver sees electrical idle
  // While the receive mux passes core_clk no word is passed, but the receiver's OOB bursts are sent on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_idle <= 1'b1;
    end else if (on_rclk) begin
      stage_idle <= !rd_valid | rx_idle;
    end else begin
      stage_idle <= rx_idle;
    end
  end

  // hold the word, with its clock gated, while the output is idle
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (on_rclk ? (rd_valid && !rx_idle) : !rx_idle),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= on_rclk ? rd_word : burst_word;
  end

  // register the east output, with a zero word while idle or in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_idle <= 1'b1;
    end else begin
      tx_idle <= stage_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_word <= '0;
    end else begin
      tx_word <= stage_idle ? 20'd0 : stage_word;
    end
  end

endmodule
