# Quad constraints at 12G

# Core clock and margins
# pll12_clk drives core_clk. The recovered clocks may run 2,400 ppm fast, so their period is the
# core period less 2,400 ppm.
set core_pll pll12_clk
set core_period 1666.667
set core_margin 50
set cfg_margin 100
set rclk_period 1662.6
set rclk_margin 50

# Sign-off holds the test pins
set test_pins_held 1

source constraints/quad/common.sdc
