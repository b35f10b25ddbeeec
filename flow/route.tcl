# ------------------------------------------------------------------
# route.tcl : global and detailed routing on M2 to M7
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 6_cts
set ::clock_tree_built 1
read_constraints func
file mkdir $build/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
# Lower layers are derated more, because M2 and M3 carry the pin
# access of the standard cells.

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/7_route_congestion.rpt \
  -critical_nets_percentage 10

estimate_parasitics -global_routing
report_slack "after global route"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------
# The technology LEF of this platform states no antenna rules, so the
# check is expected to find nothing and repair is run only on findings.

if {[check_antennas] > 0} {
  repair_antennas -iterations $antenna_iterations
  detailed_placement
  global_connect
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build/reports/7_route_drc.rpt -verbose 1
check_antennas

estimate_parasitics -global_routing
report_slack "after detailed route"

write_db [stage_db 7_route]
