set_units -time ps -capacitance fF

# SCAN_CLK
# In shift the top's clock mux gives the slice scan_clk on its clk port
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# CLOCK TRANSITION
# Every pin of the clock network, at every corner
set_max_transition 60 -clock_path [all_clocks]

# TEST CONTROLS
# Shift mode: test_mode selects scan_clk at the top, and scan_en is left free
set_case_analysis 1 [get_ports test_mode]
# BIST is idle while the chains shift
set_case_analysis 0 [get_ports bist_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have only a typical view, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeregfile_32x46}]

# PORT DRIVERS AND LOADS
set_load 10 [all_outputs]
# The layout writes the slice's timing views with DXB_VIEW_SDC set, since a
# view would count the port driver into every arc.
if {![info exists ::env(DXB_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# ALL PORTS
# In shift each port meets a test pin or a register of the top on scan_clk,
# and each side gets half the period.
set half [expr {$period / 2}]
set inputs [get_ports {rst_n car_* cfg_* scan_en scan_in*}]
set outputs [get_ports {drn_* scan_out* bist_done bist_fail}]
set_input_delay {*}$scan -max $half $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max $half $outputs
set_output_delay {*}$scan -min 0 $outputs
