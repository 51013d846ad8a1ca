set_units -time ps -capacitance fF

# SCAN_CLK
set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# CLOCK TRANSITION
# Every pin of the clock network, at every corner
set_max_transition 60 -clock_path [all_clocks]

# TEST CONTROLS
# Shift mode: the clock mux passes scan_clk and the reset synchronizer is bypassed, and scan_en is left free
set_case_analysis 1 [get_ports test_mode]
# BIST is idle while the chains shift
set_case_analysis 0 [get_ports bist_en]
# clk_core stops at the clock mux in this mode, and holding the pin keeps it
# from counting as an untimed input
set_case_analysis 0 [get_ports clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The delay memories have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# ALL PORTS
# The tester drives and strobes every pin at half the shift period. That
# includes rst_n, which reaches the reset tree directly in this mode.
set half [expr {$period / 2}]
set inputs [get_ports {rst_n s_axis_car_* scan_en scan_in*}]
set outputs [get_ports {m_axis_cmp_* scan_out* bist_done bist_fail}]
set_input_delay {*}$scan -max $half $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max $half $outputs
set_output_delay {*}$scan -min 0 $outputs
