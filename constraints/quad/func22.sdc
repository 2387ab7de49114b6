# Quad constraints at 22.5G

# Core clock and margins
# pll22_clk drives core_clk. The recovered clocks may run 2,400 ppm fast, so their period is the
# core period less 2,400 ppm.
set core_pll pll22_clk
set core_period 888.889
set core_margin 26.67
set cfg_margin 53.34
set rclk_period 886.7
set rclk_margin 26.67

# Sign-off holds the test pins
set test_pins_held 1

source constraints/quad/common.sdc
