# Quad top: modes, port budgets and crossings

# Modes, the main one first
[[mode]]
name = "func22"
sdc = ["constraints/quad/func22.sdc"]

[[mode]]
name = "func12"
sdc = ["constraints/quad/func12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad/shift.sdc"]

# The fabric captures the AXI outputs on the forwarded clock
[[timing.clock]]
name = ["cfg_clk_out"]
modes = ["func22"]
uncertainty_ns = [0.008, 0.05334]

[[timing.clock]]
name = ["cfg_clk_out"]
modes = ["func12"]
uncertainty_ns = [0.008, 0.1]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Chain ends in the functional modes: half a core period outside the quad
[[timing.port]]
name = ["scan_in"]
modes = ["func22", "func12"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func22", "func12"]
output_pct = [0.0, 50.0]

# Scan shift: 30% of the scan period outside the quad, both ways
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "the rate select pin is asynchronous to both PLLs"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
modes = ["func22", "func12"]
reason = "each lane releases the core reset through reset synchronizers of its own, which the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func22", "func12"]
reason = "the resets are asserted asynchronously and released through reset synchronizers"

# Core mux handshake between the PLLs
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_root.u_core_mux.clkmux_req12", "u_clock_root.u_core_mux.clkmux_ack12",
        "u_clock_root.u_core_mux.clkmux_en22"]
reason = "the core mux hands over between the two PLLs and reports the running leg through synchronizers"

# Lane inputs and chain ends
[[crossing]]
scheme = "other"
from = ["lane*_cdr_lock", "lane*_rx_idle"]
reason = "each lane synchronizes its own CDR lock and idle flags, and the lane's sign-off checks those synchronizers"

