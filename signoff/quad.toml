# Quad top
include = ["signoff/quad.limits.toml", "signoff/quad.constraints.toml"]
design = "design.json"

# Where the layout lies; a run on a copy of the build folder names it with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/quad/synth.v"
def = "$build/quad/final.def"
gds = "$build/quad/final.gds"

[[macro]]
name = "fakeram_256x64"

# Lane partition, hardened once and placed four times
[[macro]]
name = "snt_lane"
lef = "$build/lane/views/snt_lane.lef"
gds = "$build/lane/final.gds"
lib = { slow = "$build/lane/views/snt_lane_SS.lib", typical = "$build/lane/views/snt_lane_TT.lib", fast = "$build/lane/views/snt_lane_FF.lib" }

# Scan lockup latches, where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's last bit for half a scan clock where the chain changes clock tree"

# AXI bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always zero"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at byte addresses, and the low two address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 23, so byte 3 of a write is never stored"

# Scan is stitched in layout; the RTL keeps the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Code that no input reaches
[[coverage.exclude]]
module = "elastic_buffer"
text = ["end else if (steady_steps != STEADY_STEPS) begin"]
reason = "a full steady count with single steps is a restart, which the chain takes first, so the final else is never taken"

[[coverage.exclude]]
module = "rclk_mux"
text = ["default: begin"]
reason = "the state register holds one of its seven named states from reset on, so the eighth code never occurs"

[[coverage.exclude]]
module = "core_clock_mux"
text = ["default: begin"]
reason = "the state register holds one of its five named states from reset on, so the other codes never occur"

[[coverage.exclude]]
module = "axi_slave"
text = ["default: state <= IDLE;"]
reason = "the state register holds one of its five named states from reset on, so the other codes never occur"

# Hand-off views, committed by make handoff-commit and built again by make handoff
[[rebuilt]]
committed = "views/quad/snt_quad.lef"
built = "$build/handoff/quad/snt_quad.lef"

[[rebuilt]]
committed = "views/quad/snt_quad_*.lib"
built = "$build/handoff/quad/snt_quad_*.lib"

[[rebuilt]]
committed = "views/quad/snt_quad_*.sdc"
built = "$build/handoff/quad/snt_quad_*.sdc"

[[rebuilt]]
committed = "views/quad/snt_quad.pins"
built = "$build/handoff/quad/snt_quad.pins"

[[rebuilt]]
committed = "views/quad/snt_quad.scan"
built = "$build/handoff/quad/snt_quad.scan"

[[rebuilt]]
committed = "views/quad/manifest.txt"
built = "$build/handoff/quad/manifest.txt"

# Faults that the bench must catch
[[fault]]
patch = "tests/faults/bridge_data_capture_phase.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/response_ignores_ready.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/drop_count_wraps.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/block_lock_kept.patch"
fails = "bench:run/test=fec"

[[fault]]
patch = "tests/faults/divider_cleared_at_once.patch"
fails = "bench:run/test=cfgreset"

[[fault]]
patch = "tests/faults/cfgreset_stimulus_late.patch"
fails = "bench:run/test=cfgreset"

[[fault]]
patch = "tests/faults/divider_frozen_in_reset.patch"
fails = "bench:run/test=cfgreset"

[[fault]]
patch = "tests/faults/cfgreset_stimulus_wrong.patch"
fails = "bench:run/test=cfgreset"
