module snt_lane(core_clk, a_rx_word, a_tx_word);
  input core_clk;
  input a_rx_word;
  output a_tx_word;
  wire _00001_;
  wire _00002_;
  DFFHQNx1_ASAP7_75t_R \u_rx_side_a.u_front.input_word[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(a_rx_word),
    .QN(_00001_)
  );
  INVx1_ASAP7_75t_R _00003_ (
    .A(_00001_),
    .Y(_00002_)
  );
  DFFHQNx1_ASAP7_75t_R \u_tx_out_a.tx_word[0]$_DFF_P_  (
    .CLK(core_clk),
    .D(_00002_),
    .QN(a_tx_word)
  );
endmodule
