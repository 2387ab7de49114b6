# Two blocks in a chain, clocked faster than the path between them

create_clock -name clk -period 20 [get_ports clk]
set_input_delay 50 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
