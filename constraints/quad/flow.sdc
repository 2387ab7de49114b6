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

# Leave the setup of scan_en and of the shift paths to the shift mode
# Shift runs every tree on one slow scan clock, so scan_en and a chain that passes from one tree to
# the next have no setup to meet at the functional clocks. Placement and repair would otherwise chase
# these paths across clocks that never meet. Hold stays checked. The scan flops' SI pins exist only
# once the flops are swapped, so the second line acts from the scan swap on.
set_false_path -setup -from [get_ports scan_en]
set shift_pins [get_pins -quiet */SI]
if {[llength $shift_pins]} {
  set_false_path -setup -through $shift_pins
}

# Leave the setup through the reset synchronizers' test bypass to scan test
# With test_mode free a reset also runs around its synchronizer, and the path behind it hides the
# real path to the same end from repair. The functional modes hold test_mode low, and scan test
# holds the resets.
set bypass_pins [get_pins -quiet {*.u_test_bypass.u_mux/B1}]
if {[llength $bypass_pins]} {
  set_false_path -setup -through $bypass_pins
}

# Time the fabric outputs' hold at scan_clk as well, as the shift mode does, with 30 ps to spare
# Shift counts every output from the mean scan_clk arrival, and the AXI registers, clocked through the
# cfg_clk tree, launch about 55 ps before it. Functional timing counts these ports from cfg_clk_out
# alone, so without this line repair left their shift hold a few picoseconds short. Flat, the lanes'
# registers join that mean and move it about 20 ps later, which the 30 ps cover.
set_output_delay {*}[at_mean_arrival scan_clk] -min -30 -add_delay [get_ports -filter "direction == output" s_axi_*]
