# ------------------------------------------------------------------
# route.tcl : global and detailed routing on M2 to M7
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

set detail_route_iterations 24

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
# access of the standard cells. Route-1 (runs/route_1.rst) used the
# settings' figures and left two thirds of the first detailed pass's
# 33,873 markers on M2 (end-of-line keep-out, shorts), while global
# routing used only 19.7% of all tracks. M2 and M3 are therefore
# derated further here, which moves wires up to M4-M7 where tracks are
# free. The figures stand here, not in settings.tcl, so that the
# earlier stages' inputs are unchanged.
set route_adjustment {M2 0.70 M3 0.50 M4 0.30 M5 0.25 M6 0.20 M7 0.15}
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

# Checkpoint: detailed routing can start again from here
write_db [stage_db 7_1_groute]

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

# The iteration cap bounds the run: markers left after it are counted
# by check_drc in finish and by sign-off, and go to the ECO stage.
detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1 \
  -droute_end_iter $detail_route_iterations
check_antennas

# The database is written ahead of extraction, which drops the
# router's patches.
write_db [stage_db 7_route]

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_slack "after detailed route"
