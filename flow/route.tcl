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

# Wires estimated from the routes replace the placement model, so
# timing is repaired again and the routes follow the moved cells.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "after repair at global route"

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

detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1
check_antennas

# The database is written ahead of extraction, which drops the
# router's patches.
write_db [stage_db 7_route]

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_slack "after detailed route"
