# Lane constraints at 22.5G

# Periods and margins
# The recovered clocks may run 2,400 ppm fast, so their period is the core period less 2,400 ppm.
set core_period 888.889
set rclk_period 886.7
set core_margin 26.67
set rclk_margin 26.67

# Sign-off always times both legs of the receive muxes, with the test pins held
set leg_clocks 1
set test_pins_held 1

source constraints/lane/common.sdc
