# ------------------------------------------------------------------
# eco_hold.tcl : hold buffers on the routed, swapped database (11_hold)
# ------------------------------------------------------------------
# Not part of the flow, and without a result. It ran as a stage of its
# own (make's 11_hold, from 10_final) on run route-10's 10_final, twice:
# with the guides of every unchanged net cleared (8 threads), and as it
# stands (14 threads). On a layout whose own route had ended with no
# marker, the detailed router's first pass counted 311 markers at 30%
# and 468 at 50% both times; the first try ended that pass at 765 and
# kept 765 through 70% of its second pass, the second was stopped at 60%
# of its first. No 11_hold was written (runs/route_10.rst, section 6). Run by hand from the project's root:
#
#   PROJECT_ROOT=$PWD FLOW_HOME=$FLOW_HOME FLOW_BUILD=$PWD/build/flow \
#     openroad -exit -no_init -threads 14 eco/eco_hold.tcl
#
# The flavour swaps (eco_vt.tcl) mend hold only where a slower flavour
# of a data-path cell exists. A register input still under the hold
# margin at either corner after them gets a buffer in front of its pin
# here, beside the pin, in up to eco_hold_rounds timed rounds. Only the
# new buffers move in legalization. The nets whose pins changed lose
# their wires and get new guides, and the detailed router routes them;
# the rest of the layout keeps its wires. Fill is taken out for the
# legalization and put back after routing. Writes 11_hold and its
# views and parasitics.

source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/rail_vias.tcl

# Hold margin in ps over zero at each corner, as in eco_vt.tcl
set eco_hold_margin  5.0
set eco_hold_rounds  4
set eco_hold_cell    BUFx2_ASAP7_75t_R
set detail_route_iterations 24

open_stage 10_final
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer
read_spef $build/10_final.spef
report_slack "10_final, before the hold ECO"

proc net_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pin_names $net]
  }
}
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# Register inputs under the margin; each round delays each of them by
# one buffer and times again
set added {}
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set ends {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set slack [get_property $path slack]
      if {![dict exists $ends $name] || [dict get $ends $name] > $slack} {
        dict set ends $name $slack
      }
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  dict for {name slack} $ends {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set index [expr {[dict size $added] + 1}]
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    dict set added eco_hold_$index $name
    puts [format "HOLD round %d: %s at %.1f ps, buffer eco_hold_%d" $round $name $slack $index]
  }
  # The new nets have no parasitics: time them from their placement
  estimate_parasitics -placement
}
puts "HOLD [dict size $added] buffers in [expr {$round - 1}] rounds"

# Only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pin_names $net]} {
    dict set changed $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_connect
global_route -end_incremental
puts "HOLD [dict size $changed] nets changed"

# The router routes the nets without wires, along their new guides;
# every other net keeps its wire and its guides.
puts "HOLD via1 landings capped: [widen_rail_pads $block $pdn_via1_cap] stacks"
detailed_route -output_drc $build/reports/11_hold_drc.rpt -verbose 1 \
  -droute_end_iter $detail_route_iterations
check_antennas

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr open_nets
    if {$open_nets <= 20} {
      puts "HOLD net without wire: [$net getName]"
    }
  }
}
if {$open_nets > 0} {
  error "hold ECO: $open_nets nets have no wire after detailed routing"
}

set fill_cells {}
foreach flavour $vt_flavours {
  foreach name $fill_cell_names {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Written ahead of extraction, which drops the router's patches
write_db [stage_db 11_hold]
set views_stage 11_hold
source $project/flow/views.tcl

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_hold.spef
read_spef $build/11_hold.spef
report_slack "after the hold ECO"
