/* Clock pin of the chain with a published insertion 700 ps earlier than its own, which is under 1 ps */
library (chain_tx_early) {
  time_unit : "1ps";
  cell (chain) {
    pin(clk) {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("-700.00");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("-700.00");
        }
      }
    }
  }
}
