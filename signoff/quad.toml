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

# Scan is stitched in layout; the RTL keeps the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
