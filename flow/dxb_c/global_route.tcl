source flow/common/setup.tcl
file mkdir $results/groute

# GLOBAL ROUTE
# The placed layout's global route alone, with the supply straps and the
# memories' pin escape in place, to judge a floorplan before the tree
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage
write_stage groute
