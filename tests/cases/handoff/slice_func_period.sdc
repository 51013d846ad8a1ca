set_units -time ps -capacitance fF

# CLK_CORE
# The period is 900 ps where the functional constraints give 941.176 ps, and
# the port delays count from the clock's edge rather than a register's pin.
create_clock -name clk_core -period 900 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]

# TEST CONTROLS
set_case_analysis 0 [get_ports {test_mode scan_en bist_en}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]

# PORT DRIVERS AND LOADS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORTS
set_input_delay -clock clk_core -max 600 [get_ports {rst_n car_* cfg_*}]
set_input_delay -clock clk_core -min 0 [get_ports {rst_n car_* cfg_*}]
set_output_delay -clock clk_core -max 600 [get_ports drn_*]
set_output_delay -clock clk_core -min 0 [get_ports drn_*]
set_input_delay -clock clk_core -max 450 [get_ports scan_in*]
set_input_delay -clock clk_core -min 0 [get_ports scan_in*]
set_output_delay -clock clk_core -max 450 [get_ports {scan_out* bist_done bist_fail}]
set_output_delay -clock clk_core -min 0 [get_ports {scan_out* bist_done bist_fail}]
