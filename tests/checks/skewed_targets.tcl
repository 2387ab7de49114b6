# Targets of the clock with one long branch

# The two flops sit twelve buffers apart, so the skew limit is missed.
set skew_limits      {clk 80}
set insertion_limits {clk clk 300}
set pin_limits       {}
set skew_budgets     {}
