# ------------------------------------------------------------------
# bus_backs.tcl : bank read-bus cells behind the banks, on any placed
# database (probe, not part of the flow)
# ------------------------------------------------------------------
# Usage: ODB=placed.odb [MOVE=1] openroad -exit runs/probes/bus_backs.tcl
#
# Counts, per bank, the repeaters and final loads of the bank's read
# bus (flow/bus_loads.tcl's bus_cells) whose centre lies in a bank's
# back (bus_backs), and lists each with its position. With MOVE=1 it
# then runs the flow's move and legalization (bus_loads_move,
# bus_loads_legalize) in memory, to try them on a stage before the
# routed ECO, and writes nothing.

set root [file normalize [file join [file dirname [info script]] .. ..]]
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL bus_backs: give ODB, a placed database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
source $root/flow/bus_loads.tcl
source [file join [file dirname $::env(ODB)] outline.tcl]
set rows [list [list fakeram_256x128 0 [expr {$outline_width / 2.0}]] \
               [list fakeram_256x64 [expr {$outline_width / 2.0}] $outline_width]]
set macros [lmap row $rows {lindex $row 0}]
set dbu [$block getDbUnitsPerMicron]
set backs [bus_backs $block $rows]

# Which bank's bus each cell serves: the tracing of bus_cells, one
# bank at a time
proc bank_bus_cells {bank} {
  set cells {}
  foreach driver [$bank getITerms] {
    if {![string match rd_out* [[$driver getMTerm] getName]] || [$driver getNet] eq "NULL"} {
      continue
    }
    set queue [list [$driver getNet]]
    set seen {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        dict set cells [$inst getName] $inst
        if {[bus_is_repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
  }
  return $cells
}

set owner {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ni $macros} {
    continue
  }
  dict for {name inst} [bank_bus_cells $bank] {
    dict lappend owner $name [$bank getName]
  }
}

set count {}
set total 0
dict for {name banks} $owner {
  set inst [$block findInst $name]
  set back [bus_in_back $inst $backs]
  if {$back eq ""} {
    continue
  }
  incr total
  lassign [$inst getLocation] x y
  foreach bank [lsort -unique $banks] {
    dict incr count $bank
  }
  puts [format "BACK %s (%s) at %.3f %.3f, bus of %s" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join [lsort -unique $banks] ", "]]
}
foreach bank [lsort [dict keys $count]] {
  puts [format "BANK %s %d cells of its read bus in a back" $bank [dict get $count $bank]]
}
puts "BACKS $total read-bus cells in [llength $backs] bank backs of [file tail $::env(ODB)]"

if {[info exists ::env(MOVE)] && $::env(MOVE) eq "1"} {
  set moved [bus_loads_move $block $rows]
  bus_loads_legalize $block $moved
  check_placement
  puts "MOVE [dict size $moved] cells moved and legalized (not written)"
}
