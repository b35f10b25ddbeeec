# ------------------------------------------------------------------
# eco_2.tcl : second ECO, clock drivers back in place (10_eco)
# ------------------------------------------------------------------
# Not part of the flow. At commit efdff83 it ran from flow/ on route-2's
# 9_eco as run eco-2, which stopped in detailed routing with DRT-1231
# and has no result (runs/eco_1.rst, section 5).
#
# The first ECO (eco.tcl of commit d411e20) moved seven clock drivers to
# the centre of their loads' outlines. For the two that drive SRAM clock
# pins that centre lies inside the macros, far from the pins on their
# west edges: the pins' slew rose to 190-316 ps, factor bank 2 was
# clocked about 100 ps late, and 540 hold checks at FF failed by up to
# 55 ps (runs/eco_1.rst). Every moved driver goes back to its place in
# route-2 (8_final.def). The two SRAM drivers also get their master back;
# the five others keep the larger one. Only the nets that change are
# routed again, on top of the routed database.

source $::env(PROJECT_ROOT)/flow/open.tcl

set moved_drivers {
  delaybuf_18_core_clk
  clkbuf_leaf_26_core_clk
  clkbuf_1_1__f__095193_
  clkbuf_2_3_0__095187_
  clkbuf_4_13_0_core_clk_regs
  delaybuf_1_core_clk
  clkbuf_leaf_25_core_clk
}
set detail_route_iterations 24

open_stage 9_eco
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

read_spef $build/9_eco.spef
report_slack "eco-1, routed"

# ------------------------------------------------------------------
# Places and masters in route-2
# ------------------------------------------------------------------

set reference {}
set def [open $build/8_final.def]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*- (\S+) (\S+) .*PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient] &&
      $name in $moved_drivers} {
    dict set reference $name [list $master $x $y $orient]
  }
}
close $def
if {[dict size $reference] != [llength $moved_drivers]} {
  error "ECO-2: [dict size $reference] of [llength $moved_drivers] drivers found in 8_final.def"
}

remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

dict for {name place} $reference {
  lassign $place master x y orient
  set inst [$block findInst $name]
  set drives_macro 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  $inst setOrient [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
  $inst setLocation $x $y
  puts "ECO-2 $name back at [expr {$x / 1000.0}] [expr {$y / 1000.0}] as [[$inst getMaster] getName]"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || $name in $moved_drivers ||
      [dict get $start $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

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
puts "ECO-2 [dict size $changed] nets routed again: [lsort [dict keys $changed]]"

global_connect
global_route -end_incremental

foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    $net clearGuides
  }
}
detailed_route -output_drc $build/reports/10_eco_drc.rpt -verbose 1 \
  -droute_end_iter $detail_route_iterations

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" &&
      [$net getITermCount] + [$net getBTermCount] >= 2} {
    incr open_nets
  }
}
if {$open_nets > 0} {
  error "ECO-2: $open_nets nets have no wire after detailed routing"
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

write_db [stage_db 10_eco]
set views_stage 10_eco
source $project/flow/views.tcl

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef $build/10_eco.spef
report_slack "after the second ECO"
