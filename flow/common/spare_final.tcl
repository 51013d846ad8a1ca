source flow/common/setup.tcl

# DETAILED ROUTE
# Only the spares' tie nets are new. The router wires them around the
# released routing and mends what the decap's first metal disturbs.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $results/spare_final/drc.rpt
if {[check_antennas] > 0} {
  error "antenna violations after the spare cells"
}

# CHECKS
global_connect
check_placement -verbose
check_supplies
write_verilog $results/spare_final/$level.v
write_stage spare_final
extract_stage spare_final
check_constrained
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage
