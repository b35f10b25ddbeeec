# ------------------------------------------------------------------
# eco_vt.tcl : threshold-flavour swaps on the routed database
# ------------------------------------------------------------------
# The R, L and SL flavours of an ASAP7 cell share one footprint and one
# set of pin shapes, and differ only in the implant layers, so a swap
# keeps every wire. This stage mends the last small setup, hold, slew
# and clock misses of the routed design that way, and writes 10_final.
# VT_FROM names the routed stage: 9_eco (after the routed ECO,
# eco_routed.tcl; the Makefile's default) or 8_final (the first route).

source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/clock_paths.tcl

set vt_from 9_eco
if {[info exists ::env(VT_FROM)]} {
  set vt_from $::env(VT_FROM)
}
if {$vt_from eq "8_final"} {
  set vt_spef $build/7_route.spef
} elseif {$vt_from eq "9_eco"} {
  set vt_spef $build/9_eco.spef
} else {
  error "VT_FROM is 8_final or 9_eco, not $vt_from"
}

open_stage $vt_from
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# The swaps change no wire, so the parasitics of the routed stage serve
# throughout (fill cells have no nets). Extraction here would also
# rewrite the wires in order form, which drops the router's patch
# rectangles from the database.
read_spef $vt_spef
report_slack "$vt_from, before the swaps"

# Margins in ps over zero (the libraries' time unit, which get_property
# and find_timing_paths use)
set vt_hold_margin   5.0
set vt_setup_guard   60.0
set vt_slew_fraction 0.97

proc flavour_of {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc swap_flavour {inst flavour} {
  lassign [flavour_of [[$inst getMaster] getName]] base old
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  puts [format "VT %-60s %s -> %s" [$inst getName] $old $flavour]
  return 1
}

proc output_slack {sta_inst side} {
  set worst 1e9
  foreach pin [get_pins -of $sta_inst -filter "direction==output"] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------------
# Port skew at the slow corner (chosen here, swapped last)
# ------------------------------------------------------------------
# Sign-off allows each port register's clock arrival 50 ps either side
# of the mean of all core_clk registers at SS. A register more than
# 45 ps late gets the nearest buffer or gate above it one flavour
# faster, one more than 45 ps early the nearest one that is not R one
# flavour slower, about 7 ps a step (eco-4). The cells are chosen from
# the timing before any swap, like the other steps, and swapped at the
# end, so that the steps between them time the tree as routed.

set vt_port_skew 45.0
set faster {R L L SL}
set slower {SL L L R}
set port_regs [port_registers]

# {instance name -> {instance flavour}} for the port registers out of
# range, from the clock arrivals as timed now
proc port_skew_choose {label} {
  global port_regs vt_port_skew faster slower
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set mean [dict get $means slow]
  set port_chosen {}
  set count 0
  set out 0
  dict for {pin corners} $pins {
    if {![dict exists $port_regs [get_full_name [$pin instance]]]} {
      continue
    }
    incr count
    set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
    if {abs($offset) <= $vt_port_skew} {
      continue
    }
    incr out
    set step [expr {$offset > 0 ? $faster : $slower}]
    set found 0
    foreach inst [clock_path_cells [sta::sta_to_db_pin $pin]] {
      set parts [flavour_of [[$inst getMaster] getName]]
      if {$parts ne {} && [dict exists $step [lindex $parts 1]]} {
        dict set port_chosen [$inst getName] [list $inst [dict get $step [lindex $parts 1]]]
        set found 1
        break
      }
    }
    puts [format "VT port skew %s: %.1f ps at %s, %s" $label $offset [get_full_name $pin] \
      [expr {$found ? "clock cell chosen" : "no clock cell to swap"}]]
  }
  puts [format "VT port skew %s: %d core_clk port registers, mean %.1f ps, %d out of range, %d clock cells chosen" \
    $label $count [expr {$mean * 1e12}] $out [dict size $port_chosen]]
  return $port_chosen
}
set port_chosen [port_skew_choose "round 1"]

# ------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------
# On each path with less than the setup margin, the slowest gates and
# buffers take the next faster flavour, up to three a path, provided
# each keeps twice the hold margin at the fast corner. The cells of a
# round are chosen from the timing before any of its swaps; the design
# is timed again after each round, and up to four rounds run, so that a
# cell can go from R to SL. A round that leaves the worst setup slack
# more than 1 ps worse is undone and ends the step. (Eco-3 saw this
# session's timing read setup wrongly after swaps, so that stage chose
# in one round only; on eco-5's 10_final, swapping 34 cells of the nine
# worst paths read -1.3 ps here and -1.3 ps in a fresh session from the
# written database, runs/eco_6.rst.)

set vt_setup_margin   10.0
set vt_setup_per_path 3
set vt_setup_rounds   4

# The reset-to-port paths are bounded at 100 ps, which chan_ready and
# sym_out_valid cannot reach from core_rst_n across the die. Their slack
# would stand for the design's in every decision below and hide the
# register paths, so the decisions leave them out. Their cells are still
# swapped with the other paths under the margin.
proc reset_to_port {path} {
  expr {[get_full_name [get_property $path startpoint]] in {core_rst_n cfg_rst_n}
        && [get_property [get_property $path endpoint] is_port]}
}
proc worst_setup_path {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 8 \
                  -endpoint_path_count 1] {
    if {[reset_to_port $path]} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
proc worst_setup {} {
  return [get_property [worst_setup_path] slack]
}
proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

set setup_swaps 0
for {set round 1} {$round <= $vt_setup_rounds} {incr round} {
  set before [worst_setup]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $vt_setup_margin]
  # The paths go stale at the next slack query, so their cells' delays
  # are read out first.
  set path_delays {}
  foreach path $paths {
    set previous ""
    set delays {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        lappend delays [list $pin [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend path_delays $delays
  }
  set candidates {}
  foreach delays $path_delays {
    set taken 0
    foreach entry [lsort -real -decreasing -index 1 $delays] {
      if {$taken >= $vt_setup_per_path} {
        break
      }
      set pin [lindex $entry 0]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set sta_inst [get_cells -of $pin]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      set parts [flavour_of [[$inst getMaster] getName]]
      if {$parts eq {} || ![dict exists $faster [lindex $parts 1]]} {
        continue
      }
      if {[output_slack $sta_inst min] < 2 * $vt_hold_margin} {
        continue
      }
      dict set candidates [$inst getName] [list $inst [lindex $parts 1] [dict get $faster [lindex $parts 1]]]
      incr taken
    }
  }
  set swapped 0
  foreach entry [dict values $candidates] {
    lassign $entry inst old new
    incr swapped [swap_flavour $inst $new]
  }
  set after [worst_setup]
  puts [format "VT setup round %d: %d endpoints under %.1f ps, %d cells swapped, worst setup %.1f -> %.1f ps" \
    $round [llength $paths] $vt_setup_margin $swapped $before $after]
  if {$swapped > 0 && $after < $before - 1.0} {
    foreach entry [dict values $candidates] {
      lassign $entry inst old new
      swap_flavour $inst $old
    }
    puts "VT setup round $round undone: worst setup [format %.1f [worst_setup]] ps"
    break
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "VT setup: $setup_swaps cells swapped in all, worst setup [format %.1f [worst_setup]] ps"

# ------------------------------------------------------------------
# Clock skew on the last setup misses
# ------------------------------------------------------------------
# While the worst setup slack is under vt_skew_target (a guard band of
# 3 ps; sign-off read the same setup as this stage on eco-5, see
# runs/eco_6.rst), the clock paths of the worst path's two registers
# are tried one cell at a time, from the register up, among the cells
# that the two paths do not share: a launch-side cell one flavour
# faster, a capture-side cell one flavour slower. A swap stays only if
# the worst setup slack of the design rises by more than 0.5 ps and the
# worst hold slack at both corners stays at the hold margin or above
# (or, where it was already under it, gets no worse); otherwise it is
# undone. Eco-5's worst path was launched 88 ps after it was captured
# (588.6 against 500.2 ps at SS), behind three balancing buffers of
# flavour L. On eco-5's 9_eco, with the setup rounds done (+0.6 ps),
# two leaf buffers swapped here took setup to +3.9 ps.

set vt_skew_target 3.0
set vt_skew_levels 4
set vt_skew_trials 40
set skew_swaps 0
set skew_trials 0
set skew_tried {}
while {$skew_trials < $vt_skew_trials && [worst_setup] < $vt_skew_target} {
  set path [worst_setup_path]
  set launch [get_property $path startpoint]
  set capture [get_property $path endpoint]
  set launch_cells {}
  set capture_cells {}
  if {![get_property $launch is_port]} {
    set reg [sta::sta_to_db_inst [get_cells -of $launch]]
    set clk [$reg findITerm CLK]
    if {$clk ne "NULL"} {
      set launch_cells [clock_path_cells $clk]
    }
  }
  if {![get_property $capture is_port]} {
    set reg [sta::sta_to_db_inst [get_cells -of $capture]]
    set clk [$reg findITerm CLK]
    if {$clk ne "NULL"} {
      set capture_cells [clock_path_cells $clk]
    }
  }
  set shared {}
  foreach inst $launch_cells {
    if {$inst in $capture_cells} {
      lappend shared $inst
    }
  }
  set trials {}
  foreach inst [lrange $launch_cells 0 [expr {$vt_skew_levels - 1}]] {
    if {$inst ni $shared} {
      lappend trials [list $inst $faster]
    }
  }
  foreach inst [lrange $capture_cells 0 [expr {$vt_skew_levels - 1}]] {
    if {$inst ni $shared} {
      lappend trials [list $inst $slower]
    }
  }
  set improved 0
  foreach trial $trials {
    lassign $trial inst step
    set parts [flavour_of [[$inst getMaster] getName]]
    if {$parts eq {} || ![dict exists $step [lindex $parts 1]] ||
        [dict exists $skew_tried [$inst getName]]} {
      continue
    }
    dict set skew_tried [$inst getName] 1
    if {[incr skew_trials] > $vt_skew_trials} {
      break
    }
    set old [lindex $parts 1]
    set setup_before [worst_setup]
    set hold_before [worst_hold]
    swap_flavour $inst [dict get $step $old]
    set setup_after [worst_setup]
    set hold_after [worst_hold]
    if {$setup_after > $setup_before + 0.5 && $hold_after >= min($hold_before, $vt_hold_margin)} {
      incr skew_swaps
      set improved 1
      puts [format "VT skew %s kept: worst setup %.1f -> %.1f ps, worst hold %.1f ps" \
        [$inst getName] $setup_before $setup_after $hold_after]
      break
    }
    swap_flavour $inst $old
    puts [format "VT skew %s undone: worst setup %.1f -> %.1f ps, worst hold %.1f ps" \
      [$inst getName] $setup_before $setup_after $hold_after]
  }
  if {!$improved} {
    break
  }
}
puts [format "VT skew: %d clock cells swapped in %d trials, worst setup %.1f ps" \
  $skew_swaps $skew_trials [worst_setup]]

# ------------------------------------------------------------------
# Hold at the fast corner
# ------------------------------------------------------------------
# On each short path the launching register or a buffer ahead of the
# endpoint takes the slowest flavour (R), provided every path through
# it keeps enough setup slack at the slow corner. The hold buffers on
# these paths are R already, so it is mostly the register.

set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
               -endpoint_path_count 1 -slack_max $vt_hold_margin]
  # Every cell is chosen before any swap, since each swap costs a timing
  # update of the whole design. The paths go stale at the next slack
  # query, so their pins are read out first.
  set path_pins {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend path_pins $pins
  }
  set chosen {}
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set sta_inst [get_cells -of $pin]
      set inst [sta::sta_to_db_inst $sta_inst]
      set parts [flavour_of [[$inst getMaster] getName]]
      if {$parts eq {} || [lindex $parts 1] eq "R"} {
        continue
      }
      if {[output_slack $sta_inst max] > $vt_setup_guard} {
        dict set chosen [$inst getName] $inst
        break
      }
    }
  }
  set swapped 0
  foreach inst [dict values $chosen] {
    incr swapped [swap_flavour $inst R]
  }
  incr hold_swaps $swapped
  puts "VT hold round $round: [llength $path_pins] endpoints under $vt_hold_margin ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# ------------------------------------------------------------------
# Slew at the slow corner
# ------------------------------------------------------------------
# The driver of a pin near the Liberty's max_transition (320 ps at SS)
# takes the next faster flavour, provided its own paths keep twice the
# hold margin at the fast corner.

set vt_slew_limit 320.0
set slew_swaps 0

# Where the driver is SLVT already, its SLVT and LVT loads take the next
# slower flavour, whose inputs load the wire less, if their own paths
# keep the setup guard. Route-8 read 321.9 ps at FF on 29 OA211 inputs
# behind an SLVT BUFx6f; as RVT they read 308.4 ps.
proc slew_loads {sta_driver} {
  global slower vt_setup_guard
  set loads {}
  foreach pin [get_pins -of [get_nets -of [get_pins -of $sta_driver -filter "direction==output"]] -filter "direction==input"] {
    set sta_load [get_cells -of $pin]
    set load [sta::sta_to_db_inst $sta_load]
    set parts [flavour_of [[$load getMaster] getName]]
    if {$parts eq {} || [lindex $parts 1] eq "R"} {
      continue
    }
    if {[output_slack $sta_load max] < $vt_setup_guard} {
      continue
    }
    lappend loads $load
  }
  return $loads
}
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew < $vt_slew_fraction * $vt_slew_limit} {
      continue
    }
    set driver [lindex [get_pins -quiet -of [get_nets -quiet -of $pin] -filter "direction==output"] 0]
    if {$driver ne ""} {
      dict set drivers [get_full_name $driver] [list [get_cells -of $driver] $slew]
    }
  }
  set chosen {}
  dict for {name entry} $drivers {
    lassign $entry sta_inst slew
    set inst [sta::sta_to_db_inst $sta_inst]
    set parts [flavour_of [[$inst getMaster] getName]]
    if {$parts eq {} || ![dict exists $faster [lindex $parts 1]]} {
      set loads [slew_loads $sta_inst]
      puts [format "VT slew %.1f ps behind %s: no faster flavour, %d loads one flavour slower" \
        $slew $name [llength $loads]]
      foreach load $loads {
        dict set chosen [$load getName] [list $load [dict get $slower [lindex [flavour_of [[$load getMaster] getName]] 1]]]
      }
      continue
    }
    if {[output_slack $sta_inst min] < 2 * $vt_hold_margin} {
      puts [format "VT slew %.1f ps behind %s: hold too short to swap" $slew $name]
      continue
    }
    dict set chosen [$inst getName] [list $inst [dict get $faster [lindex $parts 1]]]
  }
  set swapped 0
  foreach entry [dict values $chosen] {
    incr swapped [swap_flavour {*}$entry]
  }
  incr slew_swaps $swapped
  puts "VT slew round $round: [dict size $drivers] drivers over [expr {$vt_slew_fraction * $vt_slew_limit}] ps, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# ------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------
# Sign-off allows 60 ps at a register's clock pin at TT, which is about
# 64 ps at SS here (route-2: 73.7 ps at TT where SS read 79.4). The
# driver of a register clock pin over 60 ps at SS takes the SL flavour,
# which drives the leaf wire harder and keeps it (eco-4: 61.2 ps at TT
# behind clkbuf_4_13_0_core_clk_regs, 59.0 ps with SL).
set vt_clock_slew 60.0
set chosen {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $vt_clock_slew} {
    continue
  }
  set driver [lindex [get_pins -quiet -of [get_nets -quiet -of $pin] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of $driver]]
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq {} || [lindex $parts 1] eq "SL"} {
    puts [format "VT clock-pin slew %.1f ps behind %s: no faster flavour" $slew [get_full_name $driver]]
    continue
  }
  dict set chosen [$inst getName] $inst
  puts [format "VT clock-pin slew %.1f ps at %s" $slew [get_full_name $pin]]
}
set clock_swaps 0
foreach inst [dict values $chosen] {
  incr clock_swaps [swap_flavour $inst SL]
}

# Port skew: round 1 as chosen before any swap; rounds 2 and 3 time the
# tree again after all swaps, the clock-pin ones included (eco-4's
# clock-pin swap of delaybuf_18_core_clk moved ingest registers 3 ps
# earlier, to 48.6 ps at sign-off)
set port_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    set port_chosen [port_skew_choose "round $round"]
  }
  set swapped 0
  dict for {name entry} $port_chosen {
    if {![dict exists $chosen $name]} {
      incr swapped [swap_flavour {*}$entry]
    }
  }
  incr port_swaps $swapped
  if {$swapped == 0 && $round > 1} {
    break
  }
}

# Eco-3 saw this session's timing read setup about 1 ns short at both
# corners after the swaps, where the written database, loaded afresh
# with the same parasitics, read +6.4 ps at SS. The figure below is the
# session's own; sign-off's run on the written database decides.
report_slack "after the swaps"
puts "VT swaps: $setup_swaps for setup, $skew_swaps for clock skew, $hold_swaps for hold, $slew_swaps for slew, $clock_swaps for clock-pin slew, $port_swaps for port skew"

# ------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------

write_db [stage_db 10_final]
set views_stage 10_final
source $project/flow/views.tcl

file copy -force $vt_spef $build/10_final.spef
