// Transmit word output

module tx_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] rd_word,
  input  logic        rd_valid,
  input  logic        rx_idle,
  output logic [19:0] tx_word,
  output logic        tx_idle
);

  logic [19:0] stage_word;
  logic        stage_idle;

  // mark idle while the stream is held or the receiver sees electrical idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_idle <= 1'b1;
    end else begin
      stage_idle <= !rd_valid | rx_idle;
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= rd_word;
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
