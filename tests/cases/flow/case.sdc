set_units -time ps -capacitance fF
create_clock -name clk_core -period 1000 [get_ports clk]
set_input_delay -clock clk_core 0 [get_ports {d slow}]
set_output_delay -clock clk_core 0 [get_ports q]
