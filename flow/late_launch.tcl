# ------------------------------------------------------------------
# late_launch.tcl : the late-launch step of eco.tcl as a procedure
# ------------------------------------------------------------------
# route.tcl runs it at global route. eco.tcl holds the same step inline
# (commit a47732c), which route-3's fix stage ran; the two are to become
# one when the fix stage next runs anyway.

# Late launch (slack): a register clocked much later than the registers
# that it feeds loses the difference from those paths. Route-3's lane F
# select registers hung on a leaf whose input wire ran to the far west
# of the die: launch 601 ps, capture 480 ps at SS, and -125.8 ps after
# repair at global route. For every path with less than late_slack ps
# of setup whose launch clock arrives more than late_launch ps after its
# capture clock, the leaf buffer above the
# launching register moves one level up the tree: its input joins the
# input net of the buffer that fed it, which is the same clock one
# buffer earlier. Only a leaf that drives registers alone moves, only
# above a plain buffer (never across a clock gate), and only where the
# setup paths into its own registers keep the parent's delay plus
# 10 ps. The caller repairs hold afterwards. Up to two rounds; returns
# the number of leaves moved.
proc move_late_leaves {late_launch late_slack} {
  set late_moves 0
  for {set round 1} {$round <= 2} {incr round} {
    set chosen {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $late_slack] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      set start_clk [get_pins -quiet [get_full_name [get_cells -of $start]]/CLK]
      set end_clk [get_pins -quiet [get_full_name [get_cells -of $end]]/CLK]
      if {$start_clk eq "" || $end_clk eq ""} {
        continue
      }
      set launch [get_property $start_clk arrival_max_rise]
      set capture [get_property $end_clk arrival_max_rise]
      if {$launch eq "" || $capture eq "" || $launch - $capture <= $late_launch} {
        continue
      }
      set leaf_out [clock_driver [sta::sta_to_db_pin $start_clk]]
      if {$leaf_out eq "NULL"} {
        continue
      }
      set leaf [$leaf_out getInst]
      if {[dict exists $chosen [$leaf getName]] || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
      }
      dict set chosen [$leaf getName] [list $leaf [expr {$launch - $capture}] [get_full_name $start_clk]]
    }
    set moved 0
    dict for {name entry} $chosen {
      lassign $entry leaf skew pin
      set registers_only 1
      set worst_in 1e9
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match clkload* [$load getName]]} {
          continue
        }
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
          set registers_only 0
          break
        }
        foreach data [get_pins -quiet "[$load getName]/*" -filter "direction==input"] {
          if {[string match */CLK [get_full_name $data]]} {
            continue
          }
          set slack [get_property $data slack_max]
          if {$slack ne "" && $slack < $worst_in} {
            set worst_in $slack
          }
        }
      }
      set parent_out [clock_driver [$leaf findITerm A]]
      if {!$registers_only || $parent_out eq "NULL"} {
        puts [format "ECO late launch %s (%.1f ps at %s): not a register leaf" $name $skew $pin]
        continue
      }
      set parent [$parent_out getInst]
      if {![string match BUF* [[$parent getMaster] getName]]} {
        puts [format "ECO late launch %s (%.1f ps at %s): fed by %s, not a buffer" $name $skew $pin [$parent getName]]
        continue
      }
      set parent_a [$parent findITerm A]
      set delay [expr {[get_property [get_pins "[$leaf getName]/A"] arrival_max_rise] - \
                       [get_property [get_pins "[$parent getName]/A"] arrival_max_rise]}]
      if {$worst_in < $delay + 10.0} {
        puts [format "ECO late launch %s (%.1f ps at %s): its registers' inputs have %.1f ps, %.1f needed" \
          $name $skew $pin $worst_in [expr {$delay + 10.0}]]
        continue
      }
      set upper_net [$parent_a getNet]
      set leaf_a [$leaf findITerm A]
      $leaf_a disconnect
      $leaf_a connect $upper_net
      incr moved
      puts [format "ECO late launch %s (%.1f ps at %s): moved above %s, about %.1f ps earlier" \
        $name $skew $pin [$parent getName] $delay]
    }
    incr late_moves $moved
    puts "ECO late launch round $round: [dict size $chosen] leaves found, $moved moved"
    if {$moved == 0} {
      break
    }
  }
  return $late_moves
}
