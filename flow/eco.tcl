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

# The pins of every net and the place and master of every instance, so
# that the nets which the repair touches can be found afterwards
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# A tie cell drives every constant input of the synthesized netlist from
# one place (route-2: one TIELOx1 with 91 loads across the die, 4.6 ns
# of slew at the far flops). Each load gets a tie cell of its own, near
# it. The platform's tie cells: TIEHIx1 (pin H) and TIELOx1 (pin L).
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 1.0 $library/$master/$port
}

repair_design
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

# Nets whose pins changed, or whose cells were added, resized or moved,
# are routed again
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
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set changed $name $net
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

# Capped as in the route stage, so that the stage always ends
detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1 \
  -droute_end_iter 24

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
