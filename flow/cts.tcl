# ------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock hookup and timing repair
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 5_place
read_constraints func
file mkdir $build/reports
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire model is 51 ohm/um. The tree is routed on
# M5 and above, at about 19 ohm/um.
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------
# The tree builder puts the SRAMs on a macro tree of their own, which
# clocks them far from their flops. Their clock pins are taken off
# before the tree is built and hung on the register tree afterwards.

set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {[llength [$net getBTerms]] != 1} {
      error "[$inst getName] is not clocked straight from a clock port"
    }
    dict set sram_clocks [$inst getName] $net
    $pin disconnect
  }
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM takes its clock one level above the leaf net of the nearest
# ungated register, so it is clocked a buffer delay ahead of the
# registers that launch its inputs, which serves the macros' 50 ps hold.
proc ungated_leaf {inst port} {
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port ? $leaf : ""}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc feeding_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
dict for {name root_net} $sram_clocks {
  set port [[lindex [$root_net getBTerms] 0] getName]
  set macro [$block findInst $name]
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set candidates {}
  foreach register $registers {
    lassign [$register getLocation] rx ry
    lappend candidates [list [expr {abs($rx - $x) + abs($ry - $y)}] $register]
  }
  set chosen ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set register [lindex $candidate 1]
    set leaf [ungated_leaf $register $port]
    if {$leaf ne ""} {
      set chosen [feeding_net $leaf]
      break
    }
  }
  if {$chosen eq ""} {
    error "no register tree net found for $name"
  }
  [$macro findITerm clk] connect $chosen
  puts "CTS $name clocked from [$chosen getName]"
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which exists only
# now, so the constraints are read again with the tree in place.

set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
estimate_parasitics -placement
report_clock_skew > $build/reports/6_cts_skew.rpt
report_slack "after the tree"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "after repair"
report_checks -path_delay max -corner slow -group_path_count 5 > $build/reports/6_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build/reports/6_cts_hold.rpt

write_db [stage_db 6_1_cts]
