# Lane partition
include = ["signoff/lane.limits.toml", "signoff/lane.constraints.toml"]
design = "designs/lane.json"

# Where the layout lies; a run on a copy of the build folder names it with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/lane/synth.v"
def = "$build/lane/final.def"
gds = "$build/lane/final.gds"

# Scan is stitched in layout; the RTL keeps the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Scan lockup latches, where a chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's last bit for half a scan clock where the chain changes clock tree"

# Event bits that no event format uses
[[allow]]
what = "constant_output"
names = ["evt_a_data[8]", "evt_a_data[9]", "evt_a_data[10]", "evt_a_data[11]", "evt_a_data[12]", "evt_a_data[13]", "evt_a_data[14]", "evt_a_data[15]", "evt_a_data[16]", "evt_a_data[17]", "evt_a_data[18]", "evt_a_data[19]", "evt_a_data[20]", "evt_a_data[21]", "evt_a_data[22]", "evt_a_data[23]", "evt_a_data[24]", "evt_a_data[25]", "evt_a_data[26]", "evt_a_data[27]", "evt_a_data[31]", "evt_b_data[8]", "evt_b_data[9]", "evt_b_data[10]", "evt_b_data[11]", "evt_b_data[12]", "evt_b_data[13]", "evt_b_data[14]", "evt_b_data[15]", "evt_b_data[16]", "evt_b_data[17]", "evt_b_data[18]", "evt_b_data[19]", "evt_b_data[20]", "evt_b_data[21]", "evt_b_data[22]", "evt_b_data[23]", "evt_b_data[24]", "evt_b_data[25]", "evt_b_data[26]", "evt_b_data[27]", "evt_b_data[31]"]
reason = "payload bits 27:8 are zero in every event code, and codes run from 1 to 6, so bit 31 is always zero"

# The bench runs the lane where it stands in the quad, whose logs use this SRAM
[[macro]]
name = "fakeram_256x64"

# Code that no input reaches
[[coverage.exclude]]
module = "elastic_buffer"
text = ["end else if (steady_steps != STEADY_STEPS) begin"]
reason = "a full steady count with single steps is a restart, which the chain takes first, so the final else is never taken"

[[coverage.exclude]]
module = "rclk_mux"
text = ["default: begin"]
reason = "the state register holds one of its seven named states from reset on, so the eighth code never occurs"

# Hand-off views, committed by make handoff-commit and built again by make handoff
[[rebuilt]]
committed = "views/lane/snt_lane.lef"
built = "$build/handoff/lane/snt_lane.lef"

[[rebuilt]]
committed = "views/lane/snt_lane_*.lib"
built = "$build/handoff/lane/snt_lane_*.lib"

[[rebuilt]]
committed = "views/lane/snt_lane_*.sdc"
built = "$build/handoff/lane/snt_lane_*.sdc"

[[rebuilt]]
committed = "views/lane/snt_lane.pins"
built = "$build/handoff/lane/snt_lane.pins"

[[rebuilt]]
committed = "views/lane/snt_lane.scan"
built = "$build/handoff/lane/snt_lane.scan"

[[rebuilt]]
committed = "views/lane/manifest.txt"
built = "$build/handoff/lane/manifest.txt"

# Faults that the elastic-buffer checks of the bench must catch
[[fault]]
patch = "tests/faults/restart_one_behind.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/request_logged_as_recentre.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/level_limit_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/deletable_spacing_sparse.patch"
fails = "bench:run/test=workload12"
