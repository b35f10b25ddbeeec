# ------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 8_final
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco_before.spef
read_spef $build/9_eco_before.spef
report_slack "routed, before the ECO"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Only new and resized cells may move: the rest are locked through
# legalization, so that few routes need to change.

remove_fillers

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved are routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] &&
      [dict get $start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [dict size $changed] nets routed again"
global_connect
global_route -end_incremental

detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1

# ------------------------------------------------------------------
# Fill and views
# ------------------------------------------------------------------

set fill_cells {}
foreach flavour $vt_flavours {
  foreach name $fill_cell_names {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db [stage_db 9_eco]
set views_stage 9_eco
source $project/flow/views.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_slack "after the ECO"
