# ------------------------------------------------------------------
# eco.tcl : repair ahead of routing (stage 6_3_fix) or on the routed
# database (stage 9_1_eco)
# ------------------------------------------------------------------
# ECO_AT=cts (the flow's default) reads the database after the clock
# tree, 6_cts, times it with wires estimated from placement, and writes
# 6_3_fix.odb, which route.tcl routes. ECO_AT=routed reads
# the routed, filled database 8_final, times it with extracted wires,
# and writes 9_1_eco.odb with new guides for the nets that changed and
# their names in 9_1_eco.nets; eco_route.tcl routes them. The steps
# were found on routed layouts (routes 2 to eco-4) and name the sign-off
# item that each answers. Run before routing, they spare a second whole
# detailed route.

source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/rail_vias.tcl
source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set eco_at cts
if {[info exists ::env(ECO_AT)]} {
  set eco_at $::env(ECO_AT)
}
if {$eco_at eq "cts"} {
  set eco_from 6_cts
  set eco_out  6_3_fix
} elseif {$eco_at eq "routed"} {
  set eco_from 8_final
  set eco_out  9_1_eco
} else {
  error "ECO_AT is cts or routed, not $eco_at"
}
puts "ECO at $eco_at: $eco_from -> $eco_out"

open_stage $eco_from
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer

# Margins of this stage, in ps, over the flow's own: sign-off read
# route-2's port-path hold 10 ps worse than the flow did (FF: -15.0
# against -5.4), and eco-1's new routes cost 8.4 ps of setup (+5.1 here,
# -3.3 at sign-off) and up to 3% of slew at SS.
set eco_setup_margin      15
set eco_slew_margin       10
set eco_port_hold_margin  20
# Clock-pin slew: sign-off allows 60 ps at TT; route-2 read 79.4 ps at
# SS where TT read 73.7, so pins over 62 ps at SS are mended.
set eco_clock_slew_ss     62.0

# ------------------------------------------------------------------
# Parasitics: extracted from the routed wires, or estimated from
# placement
# ------------------------------------------------------------------

if {$eco_at eq "routed"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/9_1_eco_before.spef
  read_spef $build/9_1_eco_before.spef
} else {
  estimate_parasitics -placement
}
report_slack "$eco_from, before the ECO"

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

# ------------------------------------------------------------------
# Supply (ir): rails at the macros' lower edge
# ------------------------------------------------------------------

set joined [join_end_rails $block M5 $pdn_m5_width]
puts "ECO rails joined to the grid: $joined straps extended"

if {$eco_at eq "routed"} {
  global_route -start_incremental
}

# ------------------------------------------------------------------
# Clock tree (clocks)
# ------------------------------------------------------------------
# Port skew: the output registers of sym_out_data sit behind their own
# clock gate, whose branch has one buffer level more than the other
# gated branches; route-2 clocked them 51 to 55 ps after the mean of
# the port registers at SS (at most 50). Where sym_out_data[0] is more
# than eco_port_late after the mean of all core_clk registers, the
# gate's clock input moves one buffer up the tree, which is about 30 ps
# earlier. A tree built afresh may not have that extra level, so the
# move depends on the measured arrival.
set eco_port_early 0.038
set eco_port_late  0.038


set reg NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {sym_out_data[0]$_DFFE_PP_}} {
    set reg $inst
  }
}
if {$reg eq "NULL"} {
  error "ECO: the register sym_out_data\[0\] is not in the database"
}
lassign [::clock_arrival::measure core_clk] clock_name pins means
set out_arrival ""
dict for {sta_pin corners} $pins {
  if {[sta::sta_to_db_pin $sta_pin] eq [$reg findITerm CLK]} {
    set out_arrival [dict get $corners slow]
  }
}
if {$out_arrival eq ""} {
  error "ECO: no clock arrival at sym_out_data\[0\]"
}
set out_late [expr {$out_arrival - [dict get $means slow]}]
set pin [$reg findITerm CLK]
set gate NULL
for {set level 0} {$level < 8} {incr level} {
  set driver [clock_driver $pin]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
  set pin [$inst findITerm A]
}
if {$gate eq "NULL"} {
  error "ECO: no clock gate above sym_out_data\[0\]"
}
if {$out_late > $eco_port_late * 1e-9} {
  set gate_clk [$gate findITerm CLK]
  set feeder [[clock_driver $gate_clk] getInst]
  if {![string match BUF* [[$feeder getMaster] getName]]} {
    error "ECO: the gate [$gate getName] is fed by [$feeder getName], not a buffer"
  }
  set upper_net [[$feeder findITerm A] getNet]
  $gate_clk disconnect
  $gate_clk connect $upper_net
  puts [format "ECO clock gate %s moved from %s to net %s (sym_out_data\[0\] %.1f ps late at SS)" \
    [$gate getName] [$feeder getName] [$upper_net getName] [expr {$out_late * 1e12}]]
} else {
  puts [format "ECO clock gate %s kept: sym_out_data\[0\] %.1f ps from the mean at SS" \
    [$gate getName] [expr {$out_late * 1e12}]]
}

# Clock-pin slew: the drivers of register and gate clock pins over the
# limit are upsized one step in place. A leaf driver whose registers lie
# far apart also moves to the centre of their bounding box, since its
# long leaf wire sets the slew and a larger cell barely helps (eco-3:
# 76.0 ps at TT behind clkbuf_2_3_0__095187_ after upsizing, whose two
# far loads sit 88 um from it). Drivers of gates and buffers stay put,
# because a move shifts a whole subtree (eco-1 clocked the Gram array's
# port registers 62 ps early that way), and so do drivers of SRAM clock
# pins, whose centre lies inside the macros (runs/eco_1.rst).
set eco_clock_spread 50.0
set upsize {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set worst_of {}
foreach sta_pin [get_pins -hierarchical */CLK] {
  set slew [get_property $sta_pin slew_max_rise]
  if {$slew <= $eco_clock_slew_ss} {
    continue
  }
  set driver [lindex [get_pins -quiet -of [get_nets -of $sta_pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set name [[sta::sta_to_db_inst [get_cells -of $driver]] getName]
  if {![dict exists $worst_of $name] || [dict get $worst_of $name] < $slew} {
    dict set worst_of $name $slew
  }
}
dict for {name slew} $worst_of {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set drives_macro 0
  set drives_tree 0
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set drives_macro 1
    }
    if {![$iterm isInputSignal] || [string match clkload* [$load getName]]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG|HB)} [[$load getMaster] getName]]} {
      set drives_tree 1
    }
    lappend loads [$load getBBox]
  }
  if {$drives_macro || ![dict exists $upsize $master]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $upsize $master]]
  puts [format "ECO clock driver %s (%s -> %s), worst slew %.1f ps at SS" \
    $name $master [[$inst getMaster] getName] $slew]

  set x_min [lindex [lsort -integer [lmap box $loads {$box xMin}]] 0]
  set x_max [lindex [lsort -integer [lmap box $loads {$box xMax}]] end]
  set y_min [lindex [lsort -integer [lmap box $loads {$box yMin}]] 0]
  set y_max [lindex [lsort -integer [lmap box $loads {$box yMax}]] end]
  lassign [$inst getLocation] x y
  set spread 0.0
  foreach box $loads {
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    set spread [expr {max($spread, $distance)}]
  }
  if {!$drives_tree && $spread > $eco_clock_spread} {
    $inst setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    puts [format "ECO clock driver %s moved to the centre of its %d loads, farthest %.1f um" \
      $name [llength $loads] $spread]
  }
}

# Port skew at SS: sign-off measures each port register's clock arrival
# against the mean of all the clock's registers (the mean that the port
# budgets count from), at most 50 ps either way. Eco-3 took the mean of
# the port registers alone, 13 ps later, so it delayed registers that
# were in range and left a scan chain end 54.4 ps late. A core_clk port
# register more than 38 ps early gets a delay buffer of the tree's own
# type ahead of its clock pin, about 25 ps later. One more than 38 ps
# late gets the nearest buffer or gate above it that is not yet SLVT
# swapped to SLVT, which keeps every wire and is about 7 ps a level.
set eco_port_clock_buffer BUFx12_ASAP7_75t_L



# Before routing the estimate is no guide: at global route on route-2's
# tree it put the mean of all registers at 480 ps and the port registers
# 410 to 534 ps apart, where the extracted routes read 445 ps and 399 to
# 502 ps. This step therefore runs on the routed database only, and
# eco_vt.tcl mends the registers still out of range after detailed
# routing by flavour.
set port_regs [port_registers]
set port_clock_buffers 0
set port_clock_swaps 0
set port_rounds [expr {$eco_at eq "routed" ? 4 : 0}]
if {$port_rounds == 0} {
  puts "ECO port skew: skipped before routing"
}
for {set round 1} {$round <= $port_rounds} {incr round} {
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set mean [dict get $means slow]
  set early {}
  set late {}
  set count 0
  set first 1.0
  set last 0.0
  dict for {pin corners} $pins {
    if {![dict exists $port_regs [get_full_name [$pin instance]]]} {
      continue
    }
    set value [dict get $corners slow]
    incr count
    set first [expr {min($first, $value)}]
    set last [expr {max($last, $value)}]
    if {$value < $mean - $eco_port_early * 1e-9} {
      lappend early $pin
    } elseif {$value > $mean + $eco_port_late * 1e-9} {
      lappend late $pin
    }
  }
  puts [format "ECO port skew round %d: %d core_clk port registers, mean of all registers %.4f ns, port registers %.4f to %.4f ns, %d early, %d late" \
    $round $count [expr {$mean * 1e9}] [expr {$first * 1e9}] [expr {$last * 1e9}] \
    [llength $early] [llength $late]]

  foreach pin $early {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set tree_net [$iterm getNet]
    incr port_clock_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_clock_buffer] \
                  eco_port_clock_$port_clock_buffers]
    set leaf [odb::dbNet_create $block eco_port_clock_net_$port_clock_buffers]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }

  set chosen {}
  foreach pin $late {
    foreach inst [clock_path_cells [sta::sta_to_db_pin $pin]] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
        continue
      }
      set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$fast ne "NULL"} {
        dict set chosen [$inst getName] [list $inst $fast]
        break
      }
    }
  }
  dict for {name entry} $chosen {
    lassign $entry inst fast
    puts "ECO port skew: [$inst getName] [[$inst getMaster] getName] -> [$fast getName]"
    $inst swapMaster $fast
    incr port_clock_swaps
  }

  if {[llength $early] == 0 && [dict size $chosen] == 0} {
    break
  }
}
puts "ECO port registers: $port_clock_buffers delayed by a clock buffer, $port_clock_swaps clock cells swapped to SLVT"

# ------------------------------------------------------------------
# Constant inputs and slew (electrical)
# ------------------------------------------------------------------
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
# The placer's grid is built by remove_fillers on the routed database
# only; before routing, repair_tie_fanout crashed without it (signal 8
# in Opendp::pointOffMacro), so the placement is legalized first.
if {$eco_at eq "cts"} {
  detailed_placement
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 1.0 $library/$master/$port
}
# Before routing, repair_design stopped with EST-0104 (inconsistent
# parasitics state) after the tie cells; the wires are estimated again.
if {$eco_at eq "cts"} {
  estimate_parasitics -placement
}

# The slew margin covers the change that the new routes bring
# (eco-1: 0.3303 ns at SS on the wdata[36] registers, at most 0.32).
repair_design -slew_margin $eco_slew_margin

# ------------------------------------------------------------------
# Timing (slack)
# ------------------------------------------------------------------

repair_timing -setup -setup_margin [expr {$setup_margin + $eco_setup_margin}]
repair_timing -hold -hold_margin $hold_margin

# Port paths get the larger hold margin: one delay buffer ahead of each
# register input that an input port reaches with less slack than that.
set hold_buffer BUFx2_ASAP7_75t_R
set port_hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                    -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max $eco_port_hold_margin] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} {
        continue
      }
      dict set ends [get_full_name $end] [get_property $path slack]
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  dict for {name slack} $ends {
    incr port_hold_buffers
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
      -buffer_name eco_port_hold_$port_hold_buffers \
      -net_name eco_port_hold_net_$port_hold_buffers
  }
  puts "ECO port hold round $round: [dict size $ends] register inputs delayed"
}
report_slack "repaired, before legalization"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
# Only new, resized and moved cells may move: the rest are locked, so
# that few routes need to change.

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Before routing, the repairs above may put bank read-bus repeaters or
# loads behind a bank (bus_loads.tcl); the routed ECO
# (eco_routed.tcl) takes them out after its leaf splits instead
if {$eco_at eq "cts"} {
  source $project/flow/bus_loads.tcl
  bus_loads_mend $block
}
check_placement -verbose

# Nets whose pins changed, or whose cells were added, resized or moved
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
puts "ECO [dict size $changed] nets changed"
set list [open $build/$eco_out.nets w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

global_connect
if {$eco_at eq "routed"} {
  global_route -end_incremental
  report_slack "after the ECO's repair (routed parasitics, new nets unestimated)"
} else {
  estimate_parasitics -placement
  report_slack "after the ECO's repair (placement parasitics)"
}

write_db [stage_db $eco_out]
