# Constraints of snt_lane in mode func12, written by make handoff
# libraries: asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib, asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz, asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz, asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
###############################################################################
# Created by write_sdc
###############################################################################
current_design snt_lane
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 1666.6670 [get_ports {core_clk}]
set_clock_uncertainty -setup 50.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name rclk_a -period 1662.6000 [get_ports {a_rclk}]
set_clock_uncertainty -setup 50.0000 rclk_a
set_clock_uncertainty -hold 8.0000 rclk_a
set_propagated_clock [get_clocks {rclk_a}]
create_clock -name rclk_b -period 1662.6000 [get_ports {b_rclk}]
set_clock_uncertainty -setup 50.0000 rclk_b
set_clock_uncertainty -hold 8.0000 rclk_b
set_propagated_clock [get_clocks {rclk_b}]
create_generated_clock -name rclk_a_mux -source [get_ports {a_rclk}] -master_clock [get_clocks {rclk_a}] -combinational [get_pins {u_rclk_mux_a.u_test_mux.u_mux/Y}]
set_clock_uncertainty -setup 50.0000 rclk_a_mux
set_clock_uncertainty -hold 8.0000 rclk_a_mux
set_propagated_clock [get_clocks {rclk_a_mux}]
create_generated_clock -name core_clk_rxa -add -source [get_ports {core_clk}] -master_clock [get_clocks {core_clk}] -combinational [get_pins {u_rclk_mux_a.u_test_mux.u_mux/Y}]
set_clock_uncertainty -setup 50.0000 core_clk_rxa
set_clock_uncertainty -hold 8.0000 core_clk_rxa
set_propagated_clock [get_clocks {core_clk_rxa}]
create_generated_clock -name rclk_b_mux -source [get_ports {b_rclk}] -master_clock [get_clocks {rclk_b}] -combinational [get_pins {u_rclk_mux_b.u_test_mux.u_mux/Y}]
set_clock_uncertainty -setup 50.0000 rclk_b_mux
set_clock_uncertainty -hold 8.0000 rclk_b_mux
set_propagated_clock [get_clocks {rclk_b_mux}]
create_generated_clock -name core_clk_rxb -add -source [get_ports {core_clk}] -master_clock [get_clocks {core_clk}] -combinational [get_pins {u_rclk_mux_b.u_test_mux.u_mux/Y}]
set_clock_uncertainty -setup 50.0000 core_clk_rxb
set_clock_uncertainty -hold 8.0000 core_clk_rxb
set_propagated_clock [get_clocks {core_clk_rxb}]
set_clock_groups -name group1 -physically_exclusive \
 -group [get_clocks {core_clk_rxa}]\
 -group [get_clocks {rclk_a_mux}]
set_clock_groups -name group2 -physically_exclusive \
 -group [get_clocks {core_clk_rxb}]\
 -group [get_clocks {rclk_b_mux}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[0]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[0]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[10]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[10]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[11]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[11]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[12]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[12]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[13]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[13]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[14]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[14]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[15]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[15]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[16]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[16]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[17]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[17]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[18]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[18]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[19]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[19]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[1]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[1]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[2]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[2]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[3]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[3]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[4]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[4]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[5]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[5]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[6]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[6]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[7]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[7]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[8]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[8]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_a}] -min -add_delay [get_ports {a_rx_word[9]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_a}] -max -add_delay [get_ports {a_rx_word[9]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[0]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[0]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[10]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[10]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[11]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[11]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[12]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[12]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[13]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[13]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[14]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[14]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[15]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[15]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[16]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[16]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[17]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[17]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[18]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[18]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[19]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[19]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[1]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[1]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[2]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[2]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[3]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[3]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[4]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[4]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[5]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[5]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[6]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[6]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[7]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[7]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[8]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[8]}]
set_input_delay 0.0000 -clock [get_clocks {rclk_b}] -min -add_delay [get_ports {b_rx_word[9]}]
set_input_delay 405.0000 -clock [get_clocks {rclk_b}] -max -add_delay [get_ports {b_rx_word[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_ready}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_ready}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_ready}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[0]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[100]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[101]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[102]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[103]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[104]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[105]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[106]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[107]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[108]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[109]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[10]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[110]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[111]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[112]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[113]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[114]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[115]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[116]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[117]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[118]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[119]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[11]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[120]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[121]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[122]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[123]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[124]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[125]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[126]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[127]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[128]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[128]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[129]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[129]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[12]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[130]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[130]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[131]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[131]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[132]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[132]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[133]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[133]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[134]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[134]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[135]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[135]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[136]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[136]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[137]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[137]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[138]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[138]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[139]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[139]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[13]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[140]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[140]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[14]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[15]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[16]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[17]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[18]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[19]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[1]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[20]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[21]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[22]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[23]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[24]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[25]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[26]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[27]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[28]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[29]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[2]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[30]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[31]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[32]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[33]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[34]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[35]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[36]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[37]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[38]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[39]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[3]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[40]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[41]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[42]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[43]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[44]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[45]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[46]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[47]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[48]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[49]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[4]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[50]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[51]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[52]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[53]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[54]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[55]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[56]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[57]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[58]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[59]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[5]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[60]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[61]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[62]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[63]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[64]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[65]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[66]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[67]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[68]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[69]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[6]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[70]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[71]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[72]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[73]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[74]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[75]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[76]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[77]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[78]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[79]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[7]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[80]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[81]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[82]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[83]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[84]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[85]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[86]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[87]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[88]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[89]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[8]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[90]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[91]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[92]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[93]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[94]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[95]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[96]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[97]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[98]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[99]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[9]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_ctrl[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {rate_22g}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {rate_22g}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[0]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[10]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[11]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[12]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[13]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[14]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[15]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[16]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[17]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[18]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[19]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[1]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[20]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[21]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[22]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[23]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[24]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[25]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[26]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[27]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[28]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[29]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[2]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[30]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[31]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[3]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[4]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[5]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[6]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[7]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[8]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[9]}]
set_input_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {timestamp[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[0]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[1]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[2]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[3]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[4]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[5]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[6]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[7]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_coef[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_idle}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_idle}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[0]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[10]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[11]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[12]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[13]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[14]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[15]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[16]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[17]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[18]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[19]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[1]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[2]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[3]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[4]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[5]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[6]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[7]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[8]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[9]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {a_tx_word[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[0]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[1]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[2]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[3]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[4]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[5]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[6]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[7]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_coef[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_idle}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_idle}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[0]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[10]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[11]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[12]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[13]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[14]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[15]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[16]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[17]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[18]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[19]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[1]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[2]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[3]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[4]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[5]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[6]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[7]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[8]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[9]}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {b_tx_word[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[0]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[10]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[11]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[12]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[13]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[14]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[15]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[16]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[17]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[18]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[19]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[1]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[20]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[21]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[22]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[23]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[24]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[25]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[26]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[27]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[28]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[29]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[2]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[30]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[31]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[32]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[33]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[34]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[35]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[36]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[37]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[38]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[39]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[3]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[40]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[41]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[42]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[43]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[44]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[45]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[46]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[47]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[48]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[49]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[4]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[50]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[51]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[52]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[53]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[54]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[55]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[56]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[57]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[58]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[59]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[5]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[60]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[61]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[62]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[63]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[6]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[7]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[8]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[9]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_valid}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_a_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[0]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[10]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[11]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[12]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[13]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[14]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[15]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[16]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[17]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[18]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[19]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[1]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[20]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[21]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[22]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[23]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[24]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[25]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[26]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[27]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[28]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[29]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[2]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[30]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[31]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[32]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[33]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[34]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[35]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[36]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[37]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[38]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[39]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[3]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[40]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[41]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[42]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[43]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[44]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[45]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[46]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[47]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[48]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[49]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[4]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[50]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[51]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[52]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[53]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[54]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[55]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[56]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[57]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[58]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[59]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[5]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[60]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[61]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[62]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[63]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[6]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[7]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[8]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[9]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_valid}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {evt_b_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[0]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[100]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[100]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[101]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[101]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[102]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[102]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[103]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[103]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[104]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[104]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[105]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[105]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[106]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[106]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[107]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[107]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[108]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[108]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[109]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[109]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[10]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[110]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[110]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[111]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[111]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[112]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[112]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[113]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[113]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[114]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[114]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[115]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[115]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[116]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[116]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[117]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[117]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[118]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[118]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[119]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[119]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[11]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[120]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[120]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[121]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[121]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[122]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[122]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[123]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[123]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[124]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[124]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[125]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[125]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[126]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[126]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[127]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[127]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[12]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[13]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[14]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[15]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[16]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[17]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[18]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[19]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[1]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[20]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[21]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[22]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[23]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[24]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[25]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[26]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[27]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[28]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[29]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[2]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[30]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[31]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[32]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[33]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[34]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[35]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[36]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[37]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[38]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[39]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[3]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[40]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[41]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[42]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[43]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[44]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[45]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[46]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[47]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[48]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[49]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[4]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[50]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[51]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[52]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[53]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[54]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[55]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[56]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[57]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[58]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[59]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[5]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[60]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[61]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[62]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[63]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[64]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[64]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[65]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[65]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[66]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[66]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[67]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[67]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[68]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[68]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[69]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[69]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[6]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[70]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[70]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[71]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[71]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[72]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[72]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[73]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[73]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[74]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[74]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[75]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[75]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[76]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[76]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[77]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[77]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[78]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[78]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[79]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[79]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[7]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[80]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[80]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[81]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[81]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[82]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[82]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[83]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[83]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[84]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[84]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[85]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[85]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[86]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[86]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[87]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[87]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[88]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[88]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[89]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[89]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[8]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[90]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[90]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[91]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[91]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[92]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[92]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[93]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[93]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[94]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[94]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[95]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[95]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[96]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[96]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[97]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[97]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[98]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[98]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[99]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[99]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[9]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {lane_status[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 833.3335 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_elastic_buffer_b.rd_word[10]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFHx1_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFHx2_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFHx3_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFHx4_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFLx1_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFLx2_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFLx3_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_LVT_SS_nldm_220123/SDFLx4_ASAP7_75t_L}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFHx1_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFHx2_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFHx3_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFHx4_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFLx1_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFLx2_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFLx3_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_RVT_SS_nldm_220123/SDFLx4_ASAP7_75t_R}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFHx1_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFHx2_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFHx3_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFHx4_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFLx1_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFLx2_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFLx3_ASAP7_75t_SL}]
set_disable_timing -from {CLK} -to {SI} [get_lib_cells {asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/SDFLx4_ASAP7_75t_SL}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {rclk_a}] 1662.6000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {rclk_b}] 1662.6000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_reset_sync_a.reset_sync_stage[0]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_a.reset_sync_stage[0]$_DFF_PN0__890}]\
           [get_cells {u_reset_sync_a.reset_sync_stage[1]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_a.u_test_bypass.u_mux}]\
           [get_cells {u_reset_sync_a.u_test_bypass.u_select_inv}]] 1662.6000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_reset_sync_b.reset_sync_stage[0]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[0]$_DFF_PN0__894}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[0]$_DFF_PN0__895}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[1]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_b.u_test_bypass.u_mux}]\
           [get_cells {u_reset_sync_b.u_test_bypass.u_select_inv}]] 1662.6000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_elastic_buffer_a.unit_first[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[100]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[101]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[102]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[103]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[104]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[105]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[106]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[107]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[108]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[109]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[110]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[111]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[112]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[113]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[114]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[115]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[116]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[117]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[118]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[119]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[120]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[121]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[122]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[123]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[124]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[125]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[126]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[127]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[128]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[129]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[130]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[131]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[132]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[133]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[134]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[135]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[136]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[137]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[138]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[139]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[140]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[141]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[142]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[143]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[144]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[145]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[146]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[147]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[148]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[149]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[150]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[151]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[152]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[153]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[154]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[155]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[156]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[157]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[158]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[159]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[160]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[161]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[162]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[163]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[164]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[165]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[166]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[167]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[168]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[169]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[170]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[171]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[172]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[173]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[174]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[175]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[176]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[177]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[178]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[179]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[180]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[181]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[182]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[183]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[184]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[185]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[186]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[187]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[188]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[189]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[190]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[191]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[192]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[193]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[194]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[195]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[196]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[197]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[198]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[199]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[200]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[201]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[202]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[203]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[204]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[205]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[206]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[207]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[208]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[209]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[210]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[211]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[212]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[213]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[214]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[215]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[216]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[217]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[218]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[219]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[220]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[221]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[222]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[223]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[224]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[225]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[226]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[227]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[228]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[229]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[230]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[231]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[232]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[233]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[234]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[235]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[236]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[237]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[238]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[239]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[240]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[241]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[242]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[243]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[244]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[245]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[246]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[247]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[248]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[249]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[250]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[251]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[252]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[253]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[254]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[255]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[256]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[257]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[258]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[259]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[260]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[261]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[262]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[263]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[264]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[265]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[266]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[267]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[268]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[269]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[270]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[271]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[272]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[273]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[274]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[275]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[276]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[277]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[278]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[279]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[280]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[281]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[282]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[283]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[284]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[285]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[286]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[287]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[288]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[289]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[290]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[291]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[292]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[293]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[294]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[295]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[296]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[297]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[298]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[299]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[300]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[301]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[302]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[303]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[304]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[305]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[306]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[307]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[308]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[309]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[310]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[311]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[312]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[313]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[314]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[315]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[316]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[317]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[318]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[319]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[320]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[321]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[322]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[323]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[324]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[325]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[326]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[327]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[328]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[329]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[32]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[330]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[331]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[332]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[333]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[334]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[335]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[336]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[337]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[338]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[339]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[33]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[340]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[341]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[342]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[343]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[344]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[345]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[346]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[347]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[348]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[349]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[34]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[350]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[351]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[352]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[353]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[354]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[355]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[356]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[357]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[358]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[359]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[35]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[360]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[361]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[362]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[363]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[364]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[365]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[366]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[367]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[368]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[369]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[36]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[370]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[371]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[372]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[373]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[374]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[375]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[376]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[377]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[378]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[379]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[37]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[380]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[381]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[382]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[383]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[384]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[385]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[386]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[387]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[388]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[389]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[38]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[390]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[391]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[392]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[393]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[394]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[395]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[396]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[397]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[398]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[399]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[39]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[400]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[401]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[402]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[403]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[404]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[405]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[406]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[407]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[408]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[409]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[40]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[410]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[411]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[412]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[413]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[414]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[415]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[416]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[417]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[418]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[419]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[41]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[420]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[421]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[422]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[423]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[424]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[425]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[426]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[427]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[428]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[429]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[42]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[430]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[431]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[432]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[433]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[434]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[435]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[436]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[437]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[438]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[439]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[43]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[440]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[441]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[442]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[443]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[444]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[445]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[446]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[447]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[448]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[449]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[44]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[450]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[451]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[452]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[453]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[454]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[455]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[456]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[457]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[458]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[459]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[45]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[460]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[461]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[462]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[463]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[464]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[465]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[466]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[467]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[468]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[469]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[46]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[470]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[471]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[472]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[473]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[474]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[475]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[476]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[477]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[478]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[479]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[47]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[480]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[481]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[482]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[483]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[484]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[485]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[486]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[487]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[488]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[489]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[48]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[490]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[491]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[492]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[493]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[494]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[495]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[496]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[497]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[498]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[499]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[49]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[500]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[501]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[502]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[503]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[504]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[505]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[506]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[507]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[508]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[509]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[50]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[510]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[511]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[512]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[513]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[514]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[515]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[516]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[517]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[518]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[519]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[51]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[520]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[521]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[522]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[523]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[524]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[525]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[526]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[527]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[528]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[529]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[52]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[530]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[531]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[532]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[533]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[534]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[535]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[536]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[537]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[538]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[539]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[53]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[540]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[541]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[542]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[543]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[544]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[545]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[546]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[547]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[548]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[549]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[54]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[550]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[551]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[552]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[553]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[554]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[555]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[556]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[557]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[558]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[559]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[55]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[560]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[561]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[562]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[563]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[564]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[565]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[566]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[567]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[568]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[569]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[56]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[570]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[571]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[572]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[573]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[574]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[575]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[576]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[577]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[578]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[579]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[57]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[580]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[581]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[582]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[583]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[584]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[585]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[586]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[587]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[588]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[589]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[58]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[590]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[591]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[592]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[593]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[594]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[595]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[596]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[597]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[598]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[599]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[59]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[600]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[601]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[602]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[603]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[604]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[605]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[606]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[607]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[608]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[609]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[60]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[610]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[611]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[612]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[613]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[614]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[615]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[616]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[617]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[618]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[619]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[61]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[620]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[621]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[622]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[623]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[624]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[625]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[626]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[627]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[628]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[629]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[62]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[630]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[631]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[632]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[633]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[634]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[635]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[636]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[637]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[638]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[639]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[63]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[64]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[65]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[66]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[67]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[68]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[69]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[70]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[71]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[72]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[73]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[74]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[75]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[76]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[77]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[78]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[79]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[80]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[81]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[82]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[83]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[84]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[85]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[86]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[87]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[88]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[89]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[90]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[91]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[92]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[93]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[94]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[95]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[96]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[97]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[98]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[99]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}] 1662.6000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_elastic_buffer_b.unit_first[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[100]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[101]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[102]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[103]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[104]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[105]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[106]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[107]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[108]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[109]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[110]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[111]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[112]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[113]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[114]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[115]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[116]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[117]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[118]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[119]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[120]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[121]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[122]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[123]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[124]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[125]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[126]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[127]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[128]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[129]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[130]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[131]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[132]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[133]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[134]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[135]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[136]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[137]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[138]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[139]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[140]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[141]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[142]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[143]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[144]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[145]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[146]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[147]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[148]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[149]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[150]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[151]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[152]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[153]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[154]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[155]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[156]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[157]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[158]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[159]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[160]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[161]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[162]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[163]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[164]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[165]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[166]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[167]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[168]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[169]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[170]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[171]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[172]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[173]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[174]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[175]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[176]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[177]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[178]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[179]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[180]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[181]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[182]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[183]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[184]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[185]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[186]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[187]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[188]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[189]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[190]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[191]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[192]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[193]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[194]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[195]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[196]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[197]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[198]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[199]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[200]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[201]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[202]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[203]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[204]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[205]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[206]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[207]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[208]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[209]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[210]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[211]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[212]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[213]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[214]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[215]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[216]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[217]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[218]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[219]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[220]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[221]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[222]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[223]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[224]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[225]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[226]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[227]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[228]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[229]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[230]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[231]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[232]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[233]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[234]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[235]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[236]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[237]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[238]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[239]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[240]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[241]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[242]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[243]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[244]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[245]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[246]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[247]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[248]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[249]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[250]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[251]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[252]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[253]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[254]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[255]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[256]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[257]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[258]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[259]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[260]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[261]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[262]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[263]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[264]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[265]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[266]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[267]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[268]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[269]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[270]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[271]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[272]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[273]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[274]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[275]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[276]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[277]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[278]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[279]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[280]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[281]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[282]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[283]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[284]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[285]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[286]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[287]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[288]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[289]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[290]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[291]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[292]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[293]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[294]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[295]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[296]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[297]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[298]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[299]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[300]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[301]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[302]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[303]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[304]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[305]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[306]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[307]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[308]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[309]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[310]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[311]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[312]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[313]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[314]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[315]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[316]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[317]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[318]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[319]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[320]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[321]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[322]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[323]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[324]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[325]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[326]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[327]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[328]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[329]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[32]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[330]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[331]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[332]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[333]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[334]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[335]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[336]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[337]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[338]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[339]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[33]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[340]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[341]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[342]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[343]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[344]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[345]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[346]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[347]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[348]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[349]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[34]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[350]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[351]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[352]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[353]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[354]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[355]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[356]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[357]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[358]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[359]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[35]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[360]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[361]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[362]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[363]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[364]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[365]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[366]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[367]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[368]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[369]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[36]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[370]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[371]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[372]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[373]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[374]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[375]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[376]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[377]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[378]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[379]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[37]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[380]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[381]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[382]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[383]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[384]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[385]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[386]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[387]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[388]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[389]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[38]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[390]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[391]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[392]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[393]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[394]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[395]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[396]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[397]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[398]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[399]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[39]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[400]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[401]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[402]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[403]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[404]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[405]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[406]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[407]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[408]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[409]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[40]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[410]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[411]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[412]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[413]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[414]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[415]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[416]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[417]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[418]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[419]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[41]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[420]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[421]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[422]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[423]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[424]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[425]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[426]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[427]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[428]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[429]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[42]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[430]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[431]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[432]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[433]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[434]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[435]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[436]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[437]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[438]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[439]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[43]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[440]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[441]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[442]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[443]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[444]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[445]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[446]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[447]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[448]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[449]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[44]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[450]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[451]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[452]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[453]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[454]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[455]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[456]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[457]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[458]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[459]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[45]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[460]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[461]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[462]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[463]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[464]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[465]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[466]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[467]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[468]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[469]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[46]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[470]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[471]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[472]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[473]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[474]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[475]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[476]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[477]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[478]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[479]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[47]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[480]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[481]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[482]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[483]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[484]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[485]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[486]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[487]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[488]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[489]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[48]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[490]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[491]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[492]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[493]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[494]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[495]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[496]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[497]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[498]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[499]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[49]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[500]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[501]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[502]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[503]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[504]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[505]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[506]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[507]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[508]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[509]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[50]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[510]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[511]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[512]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[513]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[514]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[515]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[516]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[517]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[518]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[519]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[51]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[520]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[521]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[522]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[523]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[524]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[525]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[526]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[527]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[528]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[529]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[52]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[530]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[531]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[532]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[533]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[534]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[535]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[536]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[537]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[538]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[539]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[53]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[540]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[541]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[542]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[543]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[544]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[545]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[546]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[547]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[548]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[549]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[54]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[550]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[551]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[552]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[553]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[554]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[555]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[556]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[557]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[558]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[559]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[55]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[560]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[561]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[562]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[563]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[564]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[565]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[566]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[567]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[568]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[569]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[56]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[570]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[571]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[572]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[573]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[574]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[575]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[576]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[577]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[578]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[579]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[57]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[580]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[581]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[582]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[583]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[584]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[585]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[586]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[587]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[588]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[589]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[58]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[590]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[591]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[592]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[593]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[594]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[595]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[596]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[597]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[598]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[599]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[59]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[600]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[601]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[602]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[603]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[604]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[605]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[606]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[607]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[608]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[609]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[60]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[610]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[611]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[612]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[613]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[614]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[615]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[616]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[617]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[618]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[619]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[61]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[620]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[621]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[622]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[623]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[624]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[625]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[626]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[627]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[628]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[629]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[62]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[630]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[631]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[632]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[633]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[634]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[635]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[636]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[637]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[638]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[639]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[63]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[64]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[65]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[66]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[67]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[68]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[69]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[70]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[71]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[72]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[73]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[74]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[75]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[76]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[77]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[78]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[79]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[80]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[81]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[82]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[83]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[84]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[85]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[86]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[87]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[88]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[89]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[90]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[91]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[92]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[93]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[94]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[95]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[96]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[97]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[98]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[99]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}] 1662.6000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_status_sync_a.held_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_status_sync_a.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[9]$_DFFE_PP_}]] 1666.6670
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_status_sync_b.held_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_status_sync_b.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[9]$_DFFE_PP_}]] 1666.6670
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {a_cdr_lock}]\
           [get_ports {a_rx_idle}]\
           [get_ports {b_cdr_lock}]\
           [get_ports {b_rx_idle}]\
           [get_ports {core_rst_n}]] 1666.6670
set_max_delay\
    -from [list [get_ports {a_rx_word[0]}]\
           [get_ports {a_rx_word[10]}]\
           [get_ports {a_rx_word[11]}]\
           [get_ports {a_rx_word[12]}]\
           [get_ports {a_rx_word[13]}]\
           [get_ports {a_rx_word[14]}]\
           [get_ports {a_rx_word[15]}]\
           [get_ports {a_rx_word[16]}]\
           [get_ports {a_rx_word[17]}]\
           [get_ports {a_rx_word[18]}]\
           [get_ports {a_rx_word[19]}]\
           [get_ports {a_rx_word[1]}]\
           [get_ports {a_rx_word[2]}]\
           [get_ports {a_rx_word[3]}]\
           [get_ports {a_rx_word[4]}]\
           [get_ports {a_rx_word[5]}]\
           [get_ports {a_rx_word[6]}]\
           [get_ports {a_rx_word[7]}]\
           [get_ports {a_rx_word[8]}]\
           [get_ports {a_rx_word[9]}]]\
    -to [get_clocks {core_clk_rxa}] 1662.6000
set_max_delay\
    -from [list [get_ports {b_rx_word[0]}]\
           [get_ports {b_rx_word[10]}]\
           [get_ports {b_rx_word[11]}]\
           [get_ports {b_rx_word[12]}]\
           [get_ports {b_rx_word[13]}]\
           [get_ports {b_rx_word[14]}]\
           [get_ports {b_rx_word[15]}]\
           [get_ports {b_rx_word[16]}]\
           [get_ports {b_rx_word[17]}]\
           [get_ports {b_rx_word[18]}]\
           [get_ports {b_rx_word[19]}]\
           [get_ports {b_rx_word[1]}]\
           [get_ports {b_rx_word[2]}]\
           [get_ports {b_rx_word[3]}]\
           [get_ports {b_rx_word[4]}]\
           [get_ports {b_rx_word[5]}]\
           [get_ports {b_rx_word[6]}]\
           [get_ports {b_rx_word[7]}]\
           [get_ports {b_rx_word[8]}]\
           [get_ports {b_rx_word[9]}]]\
    -to [get_clocks {core_clk_rxb}] 1662.6000
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_elastic_buffer_a.g_pointer_sync[0].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[1].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[2].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[3].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[4].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[0].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[1].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[2].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[3].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[4].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_ack_sync0.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_ack_sync1.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_beat_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_clkmux_request_sync0.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_a.u_clkmux_request_sync1.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_a.u_lock_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_ack_sync0.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_ack_sync1.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_beat_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_clkmux_request_sync0.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_b.u_clkmux_request_sync1.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_b.u_lock_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_ack_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_ready_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_request_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_source_reset_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_ack_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_ready_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_request_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_source_reset_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_cdr_lock_a.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_cdr_lock_b.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rate_a.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rate_b.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rx_idle_a.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rx_idle_b.sync_stage[0]$_DFF_P_/D}]] 1662.6000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_clocks {rclk_a}]\
           [get_clocks {rclk_b}]]
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_reset_sync_a.reset_sync_stage[0]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_a.reset_sync_stage[0]$_DFF_PN0__890}]\
           [get_cells {u_reset_sync_a.reset_sync_stage[1]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_a.u_test_bypass.u_mux}]\
           [get_cells {u_reset_sync_a.u_test_bypass.u_select_inv}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[0]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[0]$_DFF_PN0__894}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[0]$_DFF_PN0__895}]\
           [get_cells {u_reset_sync_b.reset_sync_stage[1]$_DFF_PN0_}]\
           [get_cells {u_reset_sync_b.u_test_bypass.u_mux}]\
           [get_cells {u_reset_sync_b.u_test_bypass.u_select_inv}]]
set_false_path -hold\
    -from [list [get_cells {u_elastic_buffer_a.unit_first[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_first[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.unit_last[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[100]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[101]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[102]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[103]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[104]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[105]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[106]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[107]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[108]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[109]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[110]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[111]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[112]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[113]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[114]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[115]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[116]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[117]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[118]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[119]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[120]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[121]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[122]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[123]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[124]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[125]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[126]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[127]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[128]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[129]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[130]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[131]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[132]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[133]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[134]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[135]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[136]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[137]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[138]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[139]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[140]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[141]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[142]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[143]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[144]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[145]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[146]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[147]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[148]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[149]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[150]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[151]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[152]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[153]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[154]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[155]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[156]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[157]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[158]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[159]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[160]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[161]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[162]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[163]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[164]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[165]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[166]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[167]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[168]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[169]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[170]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[171]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[172]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[173]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[174]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[175]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[176]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[177]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[178]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[179]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[180]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[181]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[182]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[183]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[184]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[185]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[186]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[187]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[188]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[189]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[190]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[191]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[192]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[193]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[194]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[195]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[196]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[197]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[198]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[199]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[200]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[201]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[202]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[203]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[204]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[205]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[206]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[207]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[208]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[209]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[210]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[211]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[212]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[213]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[214]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[215]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[216]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[217]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[218]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[219]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[220]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[221]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[222]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[223]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[224]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[225]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[226]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[227]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[228]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[229]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[230]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[231]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[232]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[233]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[234]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[235]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[236]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[237]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[238]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[239]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[240]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[241]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[242]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[243]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[244]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[245]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[246]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[247]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[248]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[249]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[250]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[251]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[252]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[253]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[254]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[255]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[256]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[257]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[258]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[259]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[260]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[261]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[262]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[263]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[264]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[265]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[266]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[267]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[268]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[269]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[270]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[271]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[272]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[273]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[274]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[275]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[276]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[277]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[278]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[279]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[280]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[281]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[282]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[283]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[284]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[285]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[286]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[287]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[288]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[289]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[290]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[291]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[292]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[293]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[294]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[295]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[296]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[297]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[298]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[299]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[300]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[301]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[302]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[303]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[304]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[305]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[306]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[307]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[308]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[309]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[310]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[311]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[312]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[313]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[314]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[315]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[316]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[317]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[318]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[319]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[320]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[321]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[322]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[323]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[324]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[325]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[326]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[327]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[328]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[329]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[32]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[330]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[331]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[332]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[333]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[334]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[335]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[336]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[337]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[338]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[339]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[33]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[340]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[341]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[342]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[343]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[344]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[345]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[346]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[347]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[348]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[349]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[34]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[350]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[351]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[352]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[353]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[354]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[355]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[356]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[357]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[358]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[359]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[35]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[360]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[361]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[362]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[363]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[364]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[365]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[366]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[367]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[368]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[369]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[36]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[370]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[371]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[372]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[373]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[374]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[375]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[376]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[377]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[378]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[379]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[37]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[380]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[381]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[382]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[383]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[384]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[385]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[386]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[387]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[388]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[389]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[38]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[390]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[391]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[392]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[393]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[394]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[395]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[396]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[397]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[398]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[399]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[39]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[400]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[401]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[402]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[403]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[404]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[405]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[406]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[407]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[408]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[409]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[40]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[410]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[411]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[412]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[413]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[414]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[415]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[416]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[417]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[418]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[419]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[41]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[420]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[421]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[422]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[423]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[424]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[425]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[426]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[427]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[428]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[429]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[42]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[430]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[431]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[432]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[433]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[434]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[435]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[436]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[437]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[438]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[439]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[43]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[440]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[441]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[442]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[443]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[444]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[445]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[446]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[447]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[448]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[449]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[44]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[450]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[451]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[452]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[453]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[454]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[455]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[456]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[457]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[458]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[459]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[45]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[460]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[461]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[462]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[463]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[464]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[465]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[466]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[467]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[468]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[469]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[46]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[470]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[471]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[472]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[473]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[474]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[475]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[476]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[477]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[478]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[479]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[47]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[480]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[481]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[482]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[483]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[484]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[485]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[486]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[487]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[488]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[489]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[48]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[490]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[491]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[492]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[493]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[494]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[495]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[496]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[497]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[498]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[499]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[49]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[500]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[501]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[502]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[503]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[504]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[505]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[506]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[507]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[508]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[509]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[50]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[510]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[511]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[512]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[513]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[514]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[515]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[516]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[517]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[518]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[519]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[51]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[520]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[521]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[522]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[523]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[524]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[525]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[526]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[527]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[528]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[529]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[52]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[530]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[531]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[532]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[533]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[534]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[535]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[536]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[537]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[538]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[539]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[53]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[540]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[541]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[542]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[543]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[544]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[545]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[546]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[547]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[548]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[549]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[54]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[550]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[551]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[552]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[553]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[554]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[555]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[556]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[557]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[558]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[559]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[55]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[560]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[561]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[562]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[563]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[564]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[565]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[566]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[567]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[568]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[569]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[56]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[570]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[571]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[572]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[573]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[574]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[575]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[576]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[577]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[578]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[579]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[57]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[580]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[581]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[582]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[583]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[584]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[585]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[586]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[587]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[588]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[589]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[58]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[590]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[591]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[592]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[593]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[594]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[595]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[596]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[597]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[598]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[599]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[59]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[600]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[601]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[602]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[603]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[604]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[605]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[606]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[607]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[608]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[609]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[60]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[610]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[611]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[612]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[613]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[614]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[615]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[616]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[617]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[618]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[619]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[61]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[620]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[621]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[622]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[623]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[624]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[625]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[626]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[627]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[628]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[629]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[62]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[630]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[631]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[632]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[633]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[634]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[635]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[636]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[637]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[638]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[639]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[63]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[64]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[65]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[66]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[67]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[68]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[69]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[70]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[71]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[72]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[73]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[74]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[75]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[76]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[77]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[78]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[79]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[80]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[81]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[82]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[83]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[84]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[85]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[86]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[87]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[88]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[89]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[90]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[91]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[92]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[93]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[94]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[95]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[96]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[97]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[98]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[99]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_a.words[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_first[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.unit_last[9]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[0]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[100]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[101]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[102]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[103]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[104]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[105]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[106]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[107]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[108]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[109]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[10]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[110]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[111]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[112]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[113]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[114]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[115]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[116]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[117]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[118]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[119]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[11]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[120]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[121]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[122]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[123]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[124]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[125]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[126]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[127]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[128]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[129]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[12]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[130]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[131]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[132]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[133]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[134]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[135]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[136]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[137]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[138]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[139]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[13]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[140]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[141]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[142]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[143]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[144]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[145]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[146]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[147]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[148]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[149]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[14]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[150]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[151]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[152]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[153]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[154]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[155]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[156]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[157]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[158]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[159]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[15]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[160]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[161]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[162]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[163]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[164]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[165]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[166]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[167]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[168]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[169]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[16]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[170]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[171]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[172]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[173]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[174]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[175]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[176]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[177]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[178]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[179]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[17]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[180]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[181]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[182]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[183]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[184]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[185]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[186]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[187]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[188]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[189]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[18]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[190]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[191]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[192]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[193]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[194]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[195]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[196]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[197]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[198]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[199]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[19]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[1]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[200]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[201]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[202]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[203]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[204]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[205]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[206]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[207]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[208]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[209]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[20]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[210]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[211]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[212]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[213]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[214]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[215]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[216]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[217]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[218]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[219]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[21]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[220]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[221]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[222]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[223]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[224]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[225]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[226]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[227]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[228]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[229]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[22]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[230]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[231]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[232]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[233]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[234]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[235]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[236]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[237]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[238]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[239]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[23]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[240]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[241]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[242]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[243]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[244]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[245]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[246]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[247]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[248]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[249]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[24]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[250]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[251]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[252]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[253]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[254]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[255]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[256]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[257]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[258]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[259]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[25]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[260]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[261]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[262]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[263]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[264]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[265]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[266]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[267]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[268]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[269]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[26]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[270]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[271]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[272]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[273]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[274]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[275]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[276]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[277]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[278]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[279]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[27]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[280]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[281]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[282]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[283]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[284]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[285]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[286]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[287]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[288]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[289]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[28]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[290]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[291]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[292]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[293]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[294]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[295]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[296]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[297]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[298]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[299]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[29]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[2]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[300]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[301]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[302]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[303]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[304]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[305]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[306]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[307]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[308]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[309]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[30]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[310]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[311]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[312]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[313]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[314]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[315]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[316]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[317]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[318]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[319]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[31]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[320]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[321]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[322]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[323]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[324]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[325]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[326]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[327]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[328]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[329]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[32]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[330]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[331]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[332]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[333]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[334]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[335]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[336]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[337]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[338]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[339]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[33]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[340]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[341]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[342]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[343]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[344]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[345]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[346]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[347]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[348]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[349]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[34]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[350]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[351]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[352]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[353]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[354]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[355]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[356]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[357]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[358]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[359]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[35]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[360]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[361]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[362]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[363]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[364]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[365]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[366]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[367]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[368]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[369]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[36]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[370]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[371]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[372]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[373]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[374]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[375]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[376]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[377]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[378]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[379]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[37]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[380]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[381]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[382]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[383]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[384]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[385]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[386]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[387]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[388]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[389]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[38]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[390]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[391]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[392]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[393]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[394]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[395]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[396]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[397]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[398]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[399]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[39]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[3]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[400]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[401]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[402]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[403]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[404]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[405]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[406]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[407]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[408]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[409]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[40]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[410]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[411]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[412]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[413]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[414]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[415]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[416]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[417]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[418]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[419]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[41]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[420]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[421]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[422]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[423]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[424]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[425]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[426]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[427]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[428]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[429]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[42]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[430]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[431]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[432]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[433]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[434]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[435]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[436]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[437]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[438]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[439]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[43]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[440]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[441]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[442]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[443]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[444]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[445]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[446]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[447]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[448]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[449]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[44]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[450]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[451]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[452]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[453]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[454]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[455]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[456]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[457]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[458]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[459]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[45]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[460]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[461]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[462]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[463]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[464]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[465]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[466]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[467]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[468]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[469]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[46]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[470]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[471]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[472]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[473]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[474]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[475]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[476]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[477]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[478]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[479]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[47]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[480]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[481]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[482]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[483]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[484]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[485]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[486]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[487]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[488]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[489]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[48]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[490]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[491]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[492]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[493]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[494]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[495]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[496]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[497]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[498]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[499]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[49]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[4]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[500]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[501]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[502]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[503]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[504]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[505]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[506]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[507]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[508]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[509]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[50]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[510]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[511]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[512]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[513]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[514]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[515]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[516]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[517]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[518]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[519]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[51]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[520]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[521]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[522]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[523]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[524]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[525]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[526]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[527]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[528]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[529]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[52]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[530]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[531]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[532]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[533]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[534]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[535]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[536]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[537]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[538]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[539]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[53]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[540]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[541]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[542]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[543]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[544]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[545]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[546]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[547]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[548]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[549]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[54]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[550]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[551]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[552]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[553]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[554]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[555]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[556]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[557]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[558]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[559]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[55]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[560]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[561]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[562]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[563]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[564]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[565]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[566]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[567]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[568]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[569]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[56]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[570]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[571]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[572]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[573]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[574]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[575]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[576]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[577]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[578]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[579]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[57]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[580]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[581]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[582]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[583]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[584]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[585]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[586]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[587]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[588]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[589]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[58]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[590]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[591]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[592]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[593]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[594]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[595]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[596]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[597]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[598]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[599]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[59]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[5]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[600]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[601]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[602]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[603]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[604]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[605]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[606]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[607]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[608]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[609]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[60]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[610]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[611]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[612]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[613]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[614]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[615]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[616]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[617]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[618]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[619]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[61]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[620]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[621]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[622]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[623]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[624]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[625]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[626]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[627]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[628]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[629]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[62]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[630]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[631]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[632]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[633]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[634]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[635]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[636]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[637]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[638]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[639]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[63]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[64]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[65]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[66]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[67]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[68]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[69]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[6]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[70]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[71]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[72]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[73]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[74]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[75]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[76]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[77]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[78]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[79]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[7]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[80]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[81]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[82]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[83]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[84]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[85]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[86]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[87]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[88]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[89]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[8]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[90]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[91]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[92]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[93]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[94]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[95]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[96]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[97]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[98]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[99]$_DFF_P_}]\
           [get_cells {u_elastic_buffer_b.words[9]$_DFF_P_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_cells {u_status_sync_a.held_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.held_word[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_status_sync_a.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_a.dst_word[9]$_DFFE_PP_}]]
set_false_path -hold\
    -from [list [get_cells {u_status_sync_b.held_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.held_word[9]$_DFFE_PP_}]]\
    -to [list [get_cells {u_status_sync_b.dst_word[0]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[10]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[11]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[12]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[13]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[14]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[15]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[16]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[17]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[18]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[19]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[1]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[20]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[21]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[22]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[23]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[24]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[25]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[26]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[27]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[28]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[29]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[2]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[30]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[31]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[32]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[33]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[34]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[35]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[36]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[37]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[38]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[39]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[3]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[40]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[4]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[5]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[6]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[7]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[8]$_DFFE_PP_}]\
           [get_cells {u_status_sync_b.dst_word[9]$_DFFE_PP_}]]
set_false_path -hold\
    -from [list [get_ports {a_cdr_lock}]\
           [get_ports {a_rx_idle}]\
           [get_ports {b_cdr_lock}]\
           [get_ports {b_rx_idle}]\
           [get_ports {core_rst_n}]]
set_false_path -hold\
    -from [list [get_ports {a_rx_word[0]}]\
           [get_ports {a_rx_word[10]}]\
           [get_ports {a_rx_word[11]}]\
           [get_ports {a_rx_word[12]}]\
           [get_ports {a_rx_word[13]}]\
           [get_ports {a_rx_word[14]}]\
           [get_ports {a_rx_word[15]}]\
           [get_ports {a_rx_word[16]}]\
           [get_ports {a_rx_word[17]}]\
           [get_ports {a_rx_word[18]}]\
           [get_ports {a_rx_word[19]}]\
           [get_ports {a_rx_word[1]}]\
           [get_ports {a_rx_word[2]}]\
           [get_ports {a_rx_word[3]}]\
           [get_ports {a_rx_word[4]}]\
           [get_ports {a_rx_word[5]}]\
           [get_ports {a_rx_word[6]}]\
           [get_ports {a_rx_word[7]}]\
           [get_ports {a_rx_word[8]}]\
           [get_ports {a_rx_word[9]}]]\
    -to [get_clocks {core_clk_rxa}]
set_false_path -hold\
    -from [list [get_ports {b_rx_word[0]}]\
           [get_ports {b_rx_word[10]}]\
           [get_ports {b_rx_word[11]}]\
           [get_ports {b_rx_word[12]}]\
           [get_ports {b_rx_word[13]}]\
           [get_ports {b_rx_word[14]}]\
           [get_ports {b_rx_word[15]}]\
           [get_ports {b_rx_word[16]}]\
           [get_ports {b_rx_word[17]}]\
           [get_ports {b_rx_word[18]}]\
           [get_ports {b_rx_word[19]}]\
           [get_ports {b_rx_word[1]}]\
           [get_ports {b_rx_word[2]}]\
           [get_ports {b_rx_word[3]}]\
           [get_ports {b_rx_word[4]}]\
           [get_ports {b_rx_word[5]}]\
           [get_ports {b_rx_word[6]}]\
           [get_ports {b_rx_word[7]}]\
           [get_ports {b_rx_word[8]}]\
           [get_ports {b_rx_word[9]}]]\
    -to [get_clocks {core_clk_rxb}]
set_false_path -hold\
    -to [list [get_pins {u_elastic_buffer_a.g_pointer_sync[0].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[1].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[2].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[3].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_a.g_pointer_sync[4].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[0].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[1].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[2].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[3].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_elastic_buffer_b.g_pointer_sync[4].u_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_ack_sync0.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_ack_sync1.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_beat_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_a.u_clkmux_request_sync0.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_a.u_clkmux_request_sync1.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_a.u_lock_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_ack_sync0.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_ack_sync1.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_beat_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_rclk_mux_b.u_clkmux_request_sync0.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_b.u_clkmux_request_sync1.sync_stage[0]$_DFF_PN0_/D}]\
           [get_pins {u_rclk_mux_b.u_lock_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_ack_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_ready_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_request_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_a.u_source_reset_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_ack_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_ready_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_request_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_status_sync_b.u_source_reset_sync.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_cdr_lock_a.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_cdr_lock_b.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rate_a.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rate_b.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rx_idle_a.sync_stage[0]$_DFF_P_/D}]\
           [get_pins {u_sync_rx_idle_b.sync_stage[0]$_DFF_P_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {a_tx_idle}]
set_load -pin_load 4.0000 [get_ports {b_tx_idle}]
set_load -pin_load 4.0000 [get_ports {evt_a_valid}]
set_load -pin_load 4.0000 [get_ports {evt_b_valid}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[7]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[6]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[5]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[4]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[3]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[2]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[1]}]
set_load -pin_load 4.0000 [get_ports {a_tx_coef[0]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[19]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[18]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[17]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[16]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[15]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[14]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[13]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[12]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[11]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[10]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[9]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[8]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[7]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[6]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[5]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[4]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[3]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[2]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[1]}]
set_load -pin_load 4.0000 [get_ports {a_tx_word[0]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[7]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[6]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[5]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[4]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[3]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[2]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[1]}]
set_load -pin_load 4.0000 [get_ports {b_tx_coef[0]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[19]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[18]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[17]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[16]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[15]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[14]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[13]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[12]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[11]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[10]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[9]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[8]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[7]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[6]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[5]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[4]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[3]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[2]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[1]}]
set_load -pin_load 4.0000 [get_ports {b_tx_word[0]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[63]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[62]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[61]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[60]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[59]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[58]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[57]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[56]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[55]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[54]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[53]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[52]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[51]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[50]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[49]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[48]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[47]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[46]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[45]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[44]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[43]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[42]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[41]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[40]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[39]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[38]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[37]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[36]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[35]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[34]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[33]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[32]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[31]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[30]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[29]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[28]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[27]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[26]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[25]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[24]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[23]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[22]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[21]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[20]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[19]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[18]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[17]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[16]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[15]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[14]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[13]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[12]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[11]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[10]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[9]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[8]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[7]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[6]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[5]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[4]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[3]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[2]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[1]}]
set_load -pin_load 4.0000 [get_ports {evt_a_data[0]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[63]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[62]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[61]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[60]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[59]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[58]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[57]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[56]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[55]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[54]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[53]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[52]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[51]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[50]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[49]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[48]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[47]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[46]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[45]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[44]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[43]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[42]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[41]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[40]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[39]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[38]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[37]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[36]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[35]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[34]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[33]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[32]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[31]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[30]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[29]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[28]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[27]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[26]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[25]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[24]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[23]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[22]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[21]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[20]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[19]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[18]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[17]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[16]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[15]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[14]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[13]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[12]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[11]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[10]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[9]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[8]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[7]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[6]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[5]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[4]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[3]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[2]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[1]}]
set_load -pin_load 4.0000 [get_ports {evt_b_data[0]}]
set_load -pin_load 4.0000 [get_ports {lane_status[127]}]
set_load -pin_load 4.0000 [get_ports {lane_status[126]}]
set_load -pin_load 4.0000 [get_ports {lane_status[125]}]
set_load -pin_load 4.0000 [get_ports {lane_status[124]}]
set_load -pin_load 4.0000 [get_ports {lane_status[123]}]
set_load -pin_load 4.0000 [get_ports {lane_status[122]}]
set_load -pin_load 4.0000 [get_ports {lane_status[121]}]
set_load -pin_load 4.0000 [get_ports {lane_status[120]}]
set_load -pin_load 4.0000 [get_ports {lane_status[119]}]
set_load -pin_load 4.0000 [get_ports {lane_status[118]}]
set_load -pin_load 4.0000 [get_ports {lane_status[117]}]
set_load -pin_load 4.0000 [get_ports {lane_status[116]}]
set_load -pin_load 4.0000 [get_ports {lane_status[115]}]
set_load -pin_load 4.0000 [get_ports {lane_status[114]}]
set_load -pin_load 4.0000 [get_ports {lane_status[113]}]
set_load -pin_load 4.0000 [get_ports {lane_status[112]}]
set_load -pin_load 4.0000 [get_ports {lane_status[111]}]
set_load -pin_load 4.0000 [get_ports {lane_status[110]}]
set_load -pin_load 4.0000 [get_ports {lane_status[109]}]
set_load -pin_load 4.0000 [get_ports {lane_status[108]}]
set_load -pin_load 4.0000 [get_ports {lane_status[107]}]
set_load -pin_load 4.0000 [get_ports {lane_status[106]}]
set_load -pin_load 4.0000 [get_ports {lane_status[105]}]
set_load -pin_load 4.0000 [get_ports {lane_status[104]}]
set_load -pin_load 4.0000 [get_ports {lane_status[103]}]
set_load -pin_load 4.0000 [get_ports {lane_status[102]}]
set_load -pin_load 4.0000 [get_ports {lane_status[101]}]
set_load -pin_load 4.0000 [get_ports {lane_status[100]}]
set_load -pin_load 4.0000 [get_ports {lane_status[99]}]
set_load -pin_load 4.0000 [get_ports {lane_status[98]}]
set_load -pin_load 4.0000 [get_ports {lane_status[97]}]
set_load -pin_load 4.0000 [get_ports {lane_status[96]}]
set_load -pin_load 4.0000 [get_ports {lane_status[95]}]
set_load -pin_load 4.0000 [get_ports {lane_status[94]}]
set_load -pin_load 4.0000 [get_ports {lane_status[93]}]
set_load -pin_load 4.0000 [get_ports {lane_status[92]}]
set_load -pin_load 4.0000 [get_ports {lane_status[91]}]
set_load -pin_load 4.0000 [get_ports {lane_status[90]}]
set_load -pin_load 4.0000 [get_ports {lane_status[89]}]
set_load -pin_load 4.0000 [get_ports {lane_status[88]}]
set_load -pin_load 4.0000 [get_ports {lane_status[87]}]
set_load -pin_load 4.0000 [get_ports {lane_status[86]}]
set_load -pin_load 4.0000 [get_ports {lane_status[85]}]
set_load -pin_load 4.0000 [get_ports {lane_status[84]}]
set_load -pin_load 4.0000 [get_ports {lane_status[83]}]
set_load -pin_load 4.0000 [get_ports {lane_status[82]}]
set_load -pin_load 4.0000 [get_ports {lane_status[81]}]
set_load -pin_load 4.0000 [get_ports {lane_status[80]}]
set_load -pin_load 4.0000 [get_ports {lane_status[79]}]
set_load -pin_load 4.0000 [get_ports {lane_status[78]}]
set_load -pin_load 4.0000 [get_ports {lane_status[77]}]
set_load -pin_load 4.0000 [get_ports {lane_status[76]}]
set_load -pin_load 4.0000 [get_ports {lane_status[75]}]
set_load -pin_load 4.0000 [get_ports {lane_status[74]}]
set_load -pin_load 4.0000 [get_ports {lane_status[73]}]
set_load -pin_load 4.0000 [get_ports {lane_status[72]}]
set_load -pin_load 4.0000 [get_ports {lane_status[71]}]
set_load -pin_load 4.0000 [get_ports {lane_status[70]}]
set_load -pin_load 4.0000 [get_ports {lane_status[69]}]
set_load -pin_load 4.0000 [get_ports {lane_status[68]}]
set_load -pin_load 4.0000 [get_ports {lane_status[67]}]
set_load -pin_load 4.0000 [get_ports {lane_status[66]}]
set_load -pin_load 4.0000 [get_ports {lane_status[65]}]
set_load -pin_load 4.0000 [get_ports {lane_status[64]}]
set_load -pin_load 4.0000 [get_ports {lane_status[63]}]
set_load -pin_load 4.0000 [get_ports {lane_status[62]}]
set_load -pin_load 4.0000 [get_ports {lane_status[61]}]
set_load -pin_load 4.0000 [get_ports {lane_status[60]}]
set_load -pin_load 4.0000 [get_ports {lane_status[59]}]
set_load -pin_load 4.0000 [get_ports {lane_status[58]}]
set_load -pin_load 4.0000 [get_ports {lane_status[57]}]
set_load -pin_load 4.0000 [get_ports {lane_status[56]}]
set_load -pin_load 4.0000 [get_ports {lane_status[55]}]
set_load -pin_load 4.0000 [get_ports {lane_status[54]}]
set_load -pin_load 4.0000 [get_ports {lane_status[53]}]
set_load -pin_load 4.0000 [get_ports {lane_status[52]}]
set_load -pin_load 4.0000 [get_ports {lane_status[51]}]
set_load -pin_load 4.0000 [get_ports {lane_status[50]}]
set_load -pin_load 4.0000 [get_ports {lane_status[49]}]
set_load -pin_load 4.0000 [get_ports {lane_status[48]}]
set_load -pin_load 4.0000 [get_ports {lane_status[47]}]
set_load -pin_load 4.0000 [get_ports {lane_status[46]}]
set_load -pin_load 4.0000 [get_ports {lane_status[45]}]
set_load -pin_load 4.0000 [get_ports {lane_status[44]}]
set_load -pin_load 4.0000 [get_ports {lane_status[43]}]
set_load -pin_load 4.0000 [get_ports {lane_status[42]}]
set_load -pin_load 4.0000 [get_ports {lane_status[41]}]
set_load -pin_load 4.0000 [get_ports {lane_status[40]}]
set_load -pin_load 4.0000 [get_ports {lane_status[39]}]
set_load -pin_load 4.0000 [get_ports {lane_status[38]}]
set_load -pin_load 4.0000 [get_ports {lane_status[37]}]
set_load -pin_load 4.0000 [get_ports {lane_status[36]}]
set_load -pin_load 4.0000 [get_ports {lane_status[35]}]
set_load -pin_load 4.0000 [get_ports {lane_status[34]}]
set_load -pin_load 4.0000 [get_ports {lane_status[33]}]
set_load -pin_load 4.0000 [get_ports {lane_status[32]}]
set_load -pin_load 4.0000 [get_ports {lane_status[31]}]
set_load -pin_load 4.0000 [get_ports {lane_status[30]}]
set_load -pin_load 4.0000 [get_ports {lane_status[29]}]
set_load -pin_load 4.0000 [get_ports {lane_status[28]}]
set_load -pin_load 4.0000 [get_ports {lane_status[27]}]
set_load -pin_load 4.0000 [get_ports {lane_status[26]}]
set_load -pin_load 4.0000 [get_ports {lane_status[25]}]
set_load -pin_load 4.0000 [get_ports {lane_status[24]}]
set_load -pin_load 4.0000 [get_ports {lane_status[23]}]
set_load -pin_load 4.0000 [get_ports {lane_status[22]}]
set_load -pin_load 4.0000 [get_ports {lane_status[21]}]
set_load -pin_load 4.0000 [get_ports {lane_status[20]}]
set_load -pin_load 4.0000 [get_ports {lane_status[19]}]
set_load -pin_load 4.0000 [get_ports {lane_status[18]}]
set_load -pin_load 4.0000 [get_ports {lane_status[17]}]
set_load -pin_load 4.0000 [get_ports {lane_status[16]}]
set_load -pin_load 4.0000 [get_ports {lane_status[15]}]
set_load -pin_load 4.0000 [get_ports {lane_status[14]}]
set_load -pin_load 4.0000 [get_ports {lane_status[13]}]
set_load -pin_load 4.0000 [get_ports {lane_status[12]}]
set_load -pin_load 4.0000 [get_ports {lane_status[11]}]
set_load -pin_load 4.0000 [get_ports {lane_status[10]}]
set_load -pin_load 4.0000 [get_ports {lane_status[9]}]
set_load -pin_load 4.0000 [get_ports {lane_status[8]}]
set_load -pin_load 4.0000 [get_ports {lane_status[7]}]
set_load -pin_load 4.0000 [get_ports {lane_status[6]}]
set_load -pin_load 4.0000 [get_ports {lane_status[5]}]
set_load -pin_load 4.0000 [get_ports {lane_status[4]}]
set_load -pin_load 4.0000 [get_ports {lane_status[3]}]
set_load -pin_load 4.0000 [get_ports {lane_status[2]}]
set_load -pin_load 4.0000 [get_ports {lane_status[1]}]
set_load -pin_load 4.0000 [get_ports {lane_status[0]}]
set_load -pin_load 4.0000 [get_ports {scan_out[3]}]
set_load -pin_load 4.0000 [get_ports {scan_out[2]}]
set_load -pin_load 4.0000 [get_ports {scan_out[1]}]
set_load -pin_load 4.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_cdr_lock}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_idle}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_cdr_lock}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_idle}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {evt_a_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {evt_b_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rate_22g}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {a_rx_word[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {b_rx_word[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[140]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[139]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[138]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[137]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[136]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[135]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[134]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[133]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[132]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[131]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[130]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[129]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[128]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[127]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[126]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[125]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[124]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[123]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[122]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[121]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[120]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[119]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[118]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[117]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[116]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[115]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[114]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[113]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[112]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[111]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[110]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[109]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[108]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[107]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[106]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[105]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[104]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[103]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[102]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[101]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[100]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[99]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[98]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[97]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[96]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[95]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[94]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[93]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[92]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[91]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[90]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[89]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[88]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[87]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[86]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[85]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[84]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[83]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[82]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[81]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[80]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[79]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[78]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[77]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[76]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[75]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[74]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[73]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[72]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[71]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[70]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[69]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[68]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[67]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[66]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[65]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[64]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[63]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[62]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[61]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[60]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[59]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[58]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[57]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[56]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[55]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[54]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[53]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[52]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[51]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[50]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[49]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[48]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[47]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[46]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[45]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[44]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[43]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[42]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[41]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[40]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[39]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[38]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[37]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[36]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[35]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[34]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[33]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[32]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {lane_ctrl[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[31]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[30]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[29]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[28]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[27]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[26]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[25]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[24]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[23]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[22]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[21]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[20]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[19]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[18]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[17]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[16]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {timestamp[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_disable_inferred_clock_gating [get_pins {u_rclk_mux_a.u_rclk_force_gate.u_and/B}]
set_disable_inferred_clock_gating [get_pins {u_rclk_mux_b.u_rclk_force_gate.u_and/B}]
