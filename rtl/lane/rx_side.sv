// Receive side of one lane direction

module rx_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rate_22g,
  input  logic        test_mode,
  input  logic [19:0] rx_word,
  output logic        wr_valid,
  output logic [19:0] wr_word,
  output logic        wr_unit_first,
  output logic        wr_unit_last,
  output logic [40:0] status_word
);

  logic align_lock;
  logic tags_22g;

  // input register, alignment and tags
  rx_front u_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .rate_22g   (rate_22g),
    .rx_word    (rx_word),
    .word_valid (wr_valid),
    .word       (wr_word),
    .unit_first (wr_unit_first),
    .unit_last  (wr_unit_last),
    .align_lock (align_lock)
  );

  // Remember the rate that the tags were made at, because a rate change reaches the
  // monitor one cycle after the aligner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_22g <= 1'b0;
    end else begin
      tags_22g <= rate_22g;
    end
  end

  // Gate each rate's path while the other rate runs
  // The FEC path is 38 cycles deep, and the gearbox and the tag register add three
  // more, so 64 cycles drain it with room. The 8b/10b decoder needs three.
  logic clk_decoder;
  logic clk_fec;

  rate_gate #(.DRAIN_CYCLES(16)) u_decoder_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .path_rate (~rate_22g),
    .test_mode (test_mode),
    .gated_clk (clk_decoder)
  );

  rate_gate #(.DRAIN_CYCLES(64)) u_fec_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .path_rate (rate_22g),
    .test_mode (test_mode),
    .gated_clk (clk_fec)
  );

  // 12G characters
  logic        char_valid;
  logic [15:0] char_data;
  logic [1:0]  char_k;
  logic [1:0]  char_error;

  decoder_8b10b u_decoder (
    .clk       (clk_decoder),
    .rst_n     (rst_n),
    .in_valid  (~tags_22g & align_lock),
    .in_word   (wr_word),
    .out_valid (char_valid),
    .out_data  (char_data),
    .out_k     (char_k),
    .out_error (char_error)
  );

  // 22.5G codewords, framed only while block lock holds
  logic        fec_valid;
  logic        fec_first;
  logic [19:0] fec_word;
  logic        cw_done;
  logic [1:0]  cw_corrected;
  logic        cw_failed;

  fec_decoder u_fec (
    .clk          (clk_fec),
    .free_clk     (clk),
    .rst          (~rst_n),
    .test_mode    (test_mode),
    .in_valid     (tags_22g),
    .in_first     (wr_unit_first),
    .in_word      (wr_word),
    .out_valid    (fec_valid),
    .out_first    (fec_first),
    .out_word     (fec_word),
    .cw_done      (cw_done),
    .cw_corrected (cw_corrected),
    .cw_failed    (cw_failed)
  );

  logic         block_valid;
  logic [129:0] block_data;
  logic         block_failed;

  // treat a partial codeword, which has no decoder result, as failed
  logic cw_unusable;

  assign cw_unusable = cw_failed | ~cw_done;

  gearbox u_gearbox (
    .clk          (clk_fec),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (fec_valid),
    .in_first     (fec_first),
    .in_word      (fec_word),
    .in_failed    (cw_unusable),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_failed (block_failed)
  );

  // coefficient requests
  logic [7:0] coef_request;

  train_detect u_train (
    .clk          (clk),
    .rst_n        (rst_n),
    .rate_22g     (rate_22g),
    .char_valid   (char_valid),
    .char_data    (char_data),
    .char_k       (char_k),
    .char_error   (char_error),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_failed (block_failed),
    .coef_request (coef_request)
  );

  logic [15:0] corrected_count;
  logic [15:0] failed_count;

  fec_counters u_counters (
    .clk             (clk_fec),
    .rst_n           (rst_n),
    .cw_done         (cw_done),
    .cw_corrected    (cw_corrected),
    .cw_failed       (cw_failed),
    .corrected_count (corrected_count),
    .failed_count    (failed_count)
  );

  assign status_word = {failed_count, corrected_count, coef_request, align_lock};

endmodule
