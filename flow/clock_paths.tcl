# ------------------------------------------------------------------
# clock_paths.tcl : clock-tree walks shared by eco.tcl and eco_vt.tcl
# ------------------------------------------------------------------

# The driver (output ITerm) of the net on a pin, or NULL
proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

# Registers that a port path starts or ends at (timing paths from the
# inputs and to the outputs), as a dict of instance names
proc port_registers {} {
  set regs {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      dict set regs [get_full_name [get_cells -of $end]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set regs [get_full_name [get_cells -of $start]] 1
    }
  }
  return $regs
}

# Buffers and gates of the clock path above a clock pin, nearest first
proc clock_path_cells {iterm} {
  set cells {}
  for {set level 0} {$level < 32} {incr level} {
    if {[$iterm getNet] eq "NULL"} {
      break
    }
    set driver [clock_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}
