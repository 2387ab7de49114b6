# Lane constraints for layout

# Periods and margins
# Layout closes the 22.5G mode, the tighter of the two functional modes.
set core_period 888.889
set rclk_period 886.7
set core_margin 26.67
set rclk_margin 26.67

# Add the core_clk legs of the receive muxes once the clock tree is built
set leg_clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Leave test_mode and scan_en free, so that repair sees the shift paths too
set test_pins_held 0

source constraints/lane/common.sdc
