set_units -time ps -capacitance fF

# CLK_CORE
# The period is far below what two flops and an inverter need.
create_clock -name clk_core -period 20 [get_ports clk_core]

# PORTS
set_input_delay -clock clk_core 0 [get_ports data_in]
set_output_delay -clock clk_core 0 [get_ports data_out]
