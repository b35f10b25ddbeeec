# ------------------------------------------------------------------
# route_detail.tcl : antennas and detailed routing (stage 7_route)
# ------------------------------------------------------------------
# Routes 7_1_groute in detail.

source $::env(PROJECT_ROOT)/flow/open.tcl

set detail_route_iterations 24

open_stage 7_1_groute
set ::clock_tree_built 1
read_constraints func
file mkdir $build/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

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

# Every net with two pins or more must have its wire
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr open_nets
    if {$open_nets <= 20} {
      puts "Net without wire: [$net getName]"
    }
  }
}
if {$open_nets > 0} {
  error "route: $open_nets nets have no wire after detailed routing"
}

# The database is written ahead of extraction, which drops the
# router's patches.
write_db [stage_db 7_route]

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_slack "after detailed route"
