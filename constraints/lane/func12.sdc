# Lane constraints at 12G

# Periods and margins
# The recovered clocks may run 2,400 ppm fast, so their period is the core period less 2,400 ppm.
set core_period 1666.667
set rclk_period 1662.6
set core_margin 50
set rclk_margin 50

# Sign-off always times both legs of the receive muxes, with the test pins held
set leg_clocks 1
set test_pins_held 1

source constraints/lane/common.sdc
