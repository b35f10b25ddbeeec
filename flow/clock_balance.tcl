# ------------------------------------------------------------------
# clock_balance.tcl : balancing of core_clk's branches after the tree
# ------------------------------------------------------------------
# Sourced by cts.tcl after clock_tree_synthesis -no_insertion_delay.
#
# The tree builder balances the registers under each clock gate among
# themselves, and its latency balancing inserts delay buffers for the
# gates' branches. After route-4's tree that left the branch means
# spread from 533 to 622 ps (10th to 90th percentile over 177 branches,
# placement wires at SS), and the worst setup paths ran from a late
# branch into an early one. Without the builder's delay buffers the
# branches line up by size instead: the free registers at 376 ps, gates
# of 16 registers at 441 ps, of 64 at about 481 ps, of 256 at 525 ps,
# the Gram elements (1,343) at 543 and 552 ps and the largest gate
# (1,888) at 595 ps (runs/route_5.rst).
#
# This step delays the early branches up to the latest one. Each sink
# of the tree has a wanted arrival: a register its own, a clock gate
# the mean arrival of its registers, and an SRAM its arrival plus
# balance_macro_lead, so that the macros stay that far ahead of the
# registers (finding R7: their inputs need 50 ps of hold). The target
# is the latest mean of a gate with balance_min_group registers or
# more. Walking the tree from its root, each buffer or gate input whose
# sinks all lie at least one step before the target, less the delay
# already inserted above it, gets a chain of delay buffers in front of
# it; delay thus goes as high in the tree as the sinks below allow.
# Chains are rounded down, and the walk is repeated on the legalized
# result, so that branches approach the target from below.

set balance_buffer     BUFx4_ASAP7_75t_L
set balance_leaf_buffer BUFx12_ASAP7_75t_L
set balance_macro_lead 100.0
set balance_min_group  8
set balance_rounds     3
set balance_max_chain  16
set balance_count      0

# The load pins of a net, without its driver
proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock-pin arrivals of registers and macros, by instance name, read
# once per round (a lookup of each pin by name is slow at this size)
proc balance_read_arrivals {} {
  set ::balance_arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of $pin]]
      dict set ::balance_arrivals [$inst getName] $arrival
    }
  }
}

proc balance_arrival {iterm} {
  set name [[$iterm getInst] getName]
  if {[dict exists $::balance_arrivals $name]} {
    return [dict get $::balance_arrivals $name]
  }
  return ""
}

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# Arrivals of the registers below a net (for a gate's mean)
proc balance_register_arrivals {net} {
  set arrivals {}
  foreach iterm [balance_loads $net] {
    set inst [$iterm getInst]
    if {[balance_is_buffer $inst]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend arrivals {*}[balance_register_arrivals [$out getNet]]
      }
    } elseif {![[$inst getMaster] isBlock] && ![balance_is_gate $inst]} {
      set arrival [balance_arrival $iterm]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return $arrivals
}

# Wanted arrival of each sink below a net, as {iterm wanted} pairs, and
# the minimum slack (target less wanted arrival) of each pin into the
# dict ::balance_slack
proc balance_slack_of {iterm target} {
  global balance_macro_lead
  set inst [$iterm getInst]
  if {[balance_is_buffer $inst]} {
    set out [$inst findITerm Y]
    set slack 1e9
    if {[$out getNet] ne "NULL"} {
      foreach load [balance_loads [$out getNet]] {
        set slack [expr {min($slack, [balance_slack_of $load $target])}]
      }
    }
  } elseif {[balance_is_gate $inst]} {
    set out [$inst findITerm GCLK]
    set arrivals {}
    if {[$out getNet] ne "NULL"} {
      set arrivals [balance_register_arrivals [$out getNet]]
    }
    if {[llength $arrivals] == 0} {
      set slack 1e9
    } else {
      set slack [expr {$target - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  } elseif {[[$inst getMaster] isBlock]} {
    set arrival [balance_arrival $iterm]
    set slack [expr {$arrival eq "" ? 1e9 : $target - $arrival - $balance_macro_lead}]
  } else {
    set arrival [balance_arrival $iterm]
    set slack [expr {$arrival eq "" ? 1e9 : $target - $arrival}]
  }
  dict set ::balance_slack $iterm $slack
  return $slack
}

# A chain of count delay buffers between a pin and the net on it
proc balance_insert {iterm count} {
  global balance_buffer balance_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $balance_buffer]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    incr balance_count
    set upper [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkbal_$balance_count]
    set lower [odb::dbNet_create $block clkbal_net_$balance_count]
    $lower setSigType CLOCK
    $iterm disconnect
    $iterm connect $lower
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $lower
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# A chain of count delay buffers between a net and a group of register
# clock pins on it; the last buffer, which drives the registers, is of
# the tree's leaf type
proc balance_insert_group {net iterms count} {
  global balance_buffer balance_leaf_buffer balance_count
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set upper $net
  for {set step 1} {$step <= $count} {incr step} {
    incr balance_count
    set name [expr {$step == $count ? $balance_leaf_buffer : $balance_buffer}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] clkbal_$balance_count]
    set lower [odb::dbNet_create $block clkbal_net_$balance_count]
    $lower setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $lower
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upper $lower
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $upper
  }
}

# Top-down walk: inserted is the delay already added above the net.
# Buffers and gates on the net get chains of their own; the registers
# on it that could take a step more than the net itself share one.
proc balance_walk {net inserted step} {
  global balance_max_chain
  set added 0
  set group {}
  set group_slack 1e9
  foreach iterm [balance_loads $net] {
    set inst [$iterm getInst]
    set is_buffer [balance_is_buffer $inst]
    if {!$is_buffer && ![balance_is_gate $inst]} {
      if {![[$inst getMaster] isBlock] && [dict exists $::balance_slack $iterm]} {
        set slack [dict get $::balance_slack $iterm]
        if {$slack < 1e8 && $slack - $inserted >= $step} {
          lappend group $iterm
          set group_slack [expr {min($group_slack, $slack)}]
        }
      }
      continue
    }
    # A pin with no timed sink below it (the builder's dummy loads)
    # keeps slack 1e9 and gets nothing
    set slack [dict get $::balance_slack $iterm]
    if {$slack >= 1e8} {
      continue
    }
    set want [expr {$slack - $inserted}]
    set count [expr {$want >= $step ? int(floor($want / $step)) : 0}]
    if {$count > $balance_max_chain} {
      error "clock balance: [$inst getName] would need $count delay buffers"
    }
    if {$count > 0} {
      balance_insert $iterm $count
      incr added $count
    }
    if {$is_buffer} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        incr added [balance_walk [$out getNet] [expr {$inserted + $count * $step}] $step]
      }
    }
  }
  # registers left early by an SRAM, gate or buffer that shares their net
  if {[llength $group] > 0 && [llength $group] < [llength [balance_loads $net]]} {
    set count [expr {int(floor(($group_slack - $inserted) / $step))}]
    if {$count > $balance_max_chain} {
      error "clock balance: registers on [$net getName] would need $count delay buffers"
    }
    balance_insert_group $net $group $count
    incr added $count
  }
  return $added
}

# Branch means of the registers by clock gate (free registers: "free")
proc balance_report {label} {
  balance_read_arrivals
  set block [ord::get_db_block]
  set means {}
  set free {}
  foreach inst [$block getInsts] {
    if {![balance_is_gate $inst]} {
      continue
    }
    set out [$inst findITerm GCLK]
    if {[$out getNet] eq "NULL"} {
      continue
    }
    set arrivals [balance_register_arrivals [$out getNet]]
    if {[llength $arrivals] > 0} {
      lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  # all core_clk registers (cfg_clk's arrive before 250 ps)
  set all {}
  dict for {name arrival} $::balance_arrivals {
    set inst [$block findInst $name]
    if {$arrival > 250.0 && ![balance_is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend all $arrival
    }
  }
  set all [lsort -real $all]
  set n [llength $all]
  puts [format "CLOCK BALANCE %s: %d registers, arrival min %.1f p5 %.1f p50 %.1f p95 %.1f max %.1f ps" \
    $label $n [lindex $all 0] [lindex $all [expr {$n / 20}]] [lindex $all [expr {$n / 2}]] \
    [lindex $all [expr {$n * 19 / 20}]] [lindex $all end]]
  set means [lsort -real $means]
  set count [llength $means]
  puts [format "CLOCK BALANCE %s: %d gate branches, mean arrival min %.1f p10 %.1f p50 %.1f p90 %.1f max %.1f ps" \
    $label $count [lindex $means 0] [lindex $means [expr {$count / 10}]] \
    [lindex $means [expr {$count / 2}]] [lindex $means [expr {$count * 9 / 10}]] [lindex $means end]]
}

# The root net of core_clk: the net on the port, through the input
# buffer if there is one
proc balance_root {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm core_clk] getNet]
  return $net
}

proc balance_clock {step} {
  global balance_min_group balance_rounds balance_count
  estimate_parasitics -placement
  balance_report "before balancing"
  # target: the latest mean of a gate with balance_min_group registers
  set block [ord::get_db_block]
  set target 0.0
  foreach inst [$block getInsts] {
    if {![balance_is_gate $inst]} {
      continue
    }
    set out [$inst findITerm GCLK]
    if {[$out getNet] eq "NULL"} {
      continue
    }
    set arrivals [balance_register_arrivals [$out getNet]]
    if {[llength $arrivals] >= $balance_min_group} {
      set target [expr {max($target, [tcl::mathop::+ {*}$arrivals] / [llength $arrivals])}]
    }
  }
  puts [format "CLOCK BALANCE target %.1f ps" $target]
  set root [balance_root]
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    set ::balance_slack {}
    foreach load [balance_loads $root] {
      balance_slack_of $load $target
    }
    set added [balance_walk $root 0.0 $step]
    puts "CLOCK BALANCE round $round: $added delay buffers ($balance_count in all)"
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    balance_report "after round $round"
  }
}
