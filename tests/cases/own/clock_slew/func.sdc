set_units -time ps -capacitance fF

# CLK_CORE
create_clock -name clk_core -period 941.176 [get_ports clk]
set_max_transition 60 -clock_path [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk_core 0 [get_ports d]
set_output_delay -clock clk_core 0 [get_ports q]
