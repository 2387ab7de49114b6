# Clock targets of each level

# Give each level's limits in ps
# A budget is the share of a quad target that the plan gives one level. It is
# reported beside the figures and fails nothing, because the flat quad run
# judges the target itself.
switch $::env(LEVEL) {
  lane {
    set skew_limits      {core_clk 80 rclk_a_mux 80 rclk_b_mux 80 rclk_a 80 rclk_b 80}
    set insertion_limits {core_clk core_clk 300 rclk_a_mux rclk_a 350 rclk_b_mux rclk_b 350 rclk_a rclk_a 350 rclk_b rclk_b 350}
    set pin_limits       {}
    set skew_budgets     {core_clk 50}
  }
  quad {
    set skew_limits      {core_clk 100}
    set insertion_limits {core_clk core_clk 595 cfg_clk core_clk 420}
    set pin_limits       {core_clk core_clk {u_lane0/core_clk u_lane1/core_clk u_lane2/core_clk u_lane3/core_clk} 20 295}
    set skew_budgets     {}
  }
  default {
    error "clocks: no targets for level $::env(LEVEL)"
  }
}
