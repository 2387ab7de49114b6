# Lane partition
include = ["signoff/lane.limits.toml", "signoff/lane.constraints.toml"]
design = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

# Scan is stitched in layout; the RTL keeps the ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The bench runs the lane where it stands in the quad, whose logs use this SRAM
[[macro]]
name = "fakeram_256x64"
