# Quad constraints for layout

# Core clock and margins
# Layout closes the 22.5G mode, the tighter of the two functional modes.
set core_pll pll22_clk
set core_period 888.889
set core_margin 26.67
set cfg_margin 53.34
set rclk_period 886.7
set rclk_margin 26.67

# Leave test_mode and scan_en free and time scan_clk too, so that repair sees the shift paths
set test_pins_held 0

source constraints/quad/common.sdc
