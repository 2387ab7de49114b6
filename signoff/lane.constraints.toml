# Lane partition: modes, port budgets and crossings

# Modes, the main one first
[[mode]]
name = "func22"
sdc = ["constraints/lane/func22.sdc"]

[[mode]]
name = "func12"
sdc = ["constraints/lane/func12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# PHY receive words: the quad's 355 ps plus 50 ps for the quad's port buffer and wire, counted from the
# recovered clock at the lane pin. The quad counts its budget from the lane's clock pin, which is the
# register it sees, so the lane matches its own receive tree's insertion.
[[timing.port]]
name = ["a_rx_word", "b_rx_word"]
modes = ["func22", "func12"]
input_ns = [0.0, 0.405]
against = "pin"

# PHY transmit words, idle and coefficients: the quad's 400 ps plus the same 50 ps, plus 100 ps for
# the lanes' registers, which the quad's tree clocks about that much after the quad's own mean
[[timing.port]]
name = ["a_tx_*", "b_tx_*"]
modes = ["func22", "func12"]
output_ns = [0.0, 0.550]

# North edge: the quad's registers in the band take half of each core period
[[timing.port]]
name = ["rate_22g", "timestamp", "lane_ctrl", "evt_a_ready", "evt_b_ready", "scan_en", "scan_in"]
modes = ["func22", "func12"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["lane_status", "evt_a_valid", "evt_a_data", "evt_b_valid", "evt_b_data", "scan_out"]
modes = ["func22", "func12"]
output_pct = [0.0, 50.0]

# Scan shift: 30% of the scan period outside the lane, both ways
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["a_rx_word", "b_rx_word"]
modes = ["func22", "func12"]
reason = "the receive words are timed to the recovered clock; the core_clk leg of the receive mux runs only while the CDR is unlocked, when the words are not used, and is bounded to one period"

[[crossing]]
scheme = "synchroniser"
from = ["a_cdr_lock", "b_cdr_lock", "a_rx_idle", "b_rx_idle"]
reason = "the PHY's lock and idle flags are asynchronous to every clock of the lane"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func22", "func12"]
reason = "the core reset is asserted asynchronously and released through the lane's reset synchronizers"

# Receive domains
[[crossing]]
scheme = "synchroniser"
from = ["rate"]
reason = "the registered rate flag is synchronized into each receive domain"

[[crossing]]
scheme = "reset"
from = ["ctrl[0]", "ctrl[1]"]
modes = ["func22", "func12"]
reason = "a side reset bit clears that side's receive-domain reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer_a.write_gray", "u_elastic_buffer_b.write_gray"]
reason = "Gray-coded write pointers into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer_a.words", "u_elastic_buffer_a.unit_first", "u_elastic_buffer_a.unit_last",
        "u_elastic_buffer_b.words", "u_elastic_buffer_b.unit_first", "u_elastic_buffer_b.unit_last"]
reason = "buffer words are read on core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync_a.request", "u_status_sync_b.request", "u_status_sync_a.ack", "u_status_sync_b.ack",
        "u_status_sync_a.ready", "u_status_sync_b.ready"]
reason = "status handshake toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_a.reset_sync_stage[1]", "u_reset_sync_b.reset_sync_stage[1]"]
to = ["u_status_sync_a.u_source_reset_sync.sync_stage[0]", "u_status_sync_b.u_source_reset_sync.sync_stage[0]"]
reason = "each status receiver takes nothing while it sees its receive domain's reset through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync_a.held_word", "u_status_sync_b.held_word"]
reason = "the held status word is taken only on a change of the synchronized request toggle"

# Recovered-clock muxes
[[crossing]]
scheme = "synchroniser"
from = ["u_rclk_mux_a.clkmux_beat", "u_rclk_mux_a.clkmux_ack", "u_rclk_mux_a.clkmux_request",
        "u_rclk_mux_b.clkmux_beat", "u_rclk_mux_b.clkmux_ack", "u_rclk_mux_b.clkmux_request"]
reason = "the mux handshake between core_clk and the raw recovered clock"

[[crossing]]
scheme = "other"
from = ["u_rclk_mux_a.clkmux_force", "u_rclk_mux_b.clkmux_force"]
to = ["u_rclk_mux_a.u_rclk_hold_gate.u_icg.ENA", "u_rclk_mux_b.u_rclk_hold_gate.u_icg.ENA"]
reason = "the hold gate's latch takes the force only while the recovered clock is low, and the force stays until the recovered domain shows the gate closed"

[[crossing]]
scheme = "other"
from = ["u_rclk_mux_a.clkmux_force_delay[1]", "u_rclk_mux_b.clkmux_force_delay[1]"]
to = ["u_rclk_mux_a.u_rclk_force_gate.u_and", "u_rclk_mux_b.u_rclk_force_gate.u_and"]
reason = "the force-low gate takes the force two core cycles after the hold gate, so it only ends a recovered clock that has stopped high"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.reset_sync_stage[1]"]
modes = ["func22", "func12"]
reason = "the lane's core reset enters each mux's raw recovered-clock domain through a reset synchronizer of that domain"
