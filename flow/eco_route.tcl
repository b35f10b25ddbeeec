# ------------------------------------------------------------------
# eco_route.tcl : routing, fill and views of the ECO (stage 9_eco)
# ------------------------------------------------------------------
# Mode "full" takes every signal wire off and routes the whole design
# again along the guides of global routing (those of the nets that the
# ECO changed are new). Mode "changed" keeps the wires of the nets that
# did not change and clears their guides, so that the detailed router
# routes the changed nets only (9_1_eco.nets).

source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/rail_vias.tcl

set eco_route_mode full
if {[info exists ::env(ECO_ROUTE_MODE)]} {
  set eco_route_mode $::env(ECO_ROUTE_MODE)
}
set detail_route_iterations 24

open_stage 9_1_eco
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

set list [open $build/9_1_eco.nets]
set changed [split [string trim [read $list]] \n]
close $list
set changed_set {}
foreach name $changed {
  dict set changed_set $name 1
}

set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {$eco_route_mode eq "full"} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {$eco_route_mode eq "changed"} {
    if {![dict exists $changed_set [$net getName]]} {
      $net clearGuides
      incr cleared
    }
  } else {
    error "ECO_ROUTE_MODE is full or changed, not $eco_route_mode"
  }
}
# Supply via1 end-caps for the deck's V1.S.3 (rail_vias.tcl), ahead of
# routing, so that the router keeps clear of them
puts "ECO via1 landings capped: [widen_rail_pads $block $pdn_via1_cap] stacks"

puts "ECO routing mode $eco_route_mode: [llength $changed] changed nets, guides of $cleared others cleared"

# Capped as in the route stage, so that the stage always ends
detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1 \
  -droute_end_iter $detail_route_iterations
check_antennas

# Every net with two pins or more must have its wire
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr open_nets
    if {$open_nets <= 20} {
      puts "ECO net without wire: [$net getName]"
    }
  }
}
if {$open_nets > 0} {
  error "ECO: $open_nets nets have no wire after detailed routing"
}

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

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_slack "after the ECO"
