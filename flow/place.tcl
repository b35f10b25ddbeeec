# ------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legalization
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 4_scan
read_constraints func
file mkdir $build/reports
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density \
  -pad_left $place_pad_left -pad_right $place_pad_right

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports passes over inputs under case analysis, and scan_en
# switches in shift mode, so it gets its buffer here.
set port_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en \
  -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 1.0}]] \
  -buffer_name scan_en_port_buffer -net_name scan_en_port

# The resizer leaves nets under case analysis alone, which would leave
# the scan enable as one net to every scan flop. It is repaired with the
# case analysis lifted, then held again for the rest of the stage.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

if {[catch {detailed_placement} message]} {
  write_db $build/5_place_failed.odb
  error $message
}

# Bank read-bus repeaters and loads out from behind the banks
# (bus_loads.tcl), so that timing, repair and the first route see them
# where they stay
source $project/flow/bus_loads.tcl
bus_loads_mend $block

check_placement -verbose
global_connect

# Kept for inspection when a gate below fails
write_db $build/5_place_ungated.odb

# ------------------------------------------------------------------
# Timing at placement
# ------------------------------------------------------------------
# Clocks are still ideal here. The slow corner decides setup.

estimate_parasitics -placement
report_design_area
report_slack "placement, ideal clocks"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build/reports/5_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  > $build/reports/5_place_hold.rpt

# ------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------

# Every endpoint constrained, every input and output timed. The
# asynchronous inputs are bounded by set_max_delay and have no delay.
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks > $build/reports/5_place_check_setup.rpt
set handle [open $build/reports/5_place_check_setup.rpt]
set findings {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line in $asynchronous_inputs
      || [regexp "^Warning: There are [llength $asynchronous_inputs] input ports missing set_input_delay" $line]} {
    continue
  }
  lappend findings $line
}
close $handle
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "check_setup has findings, see $build/reports/5_place_check_setup.rpt"
}

# Every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

file rename -force $build/5_place_ungated.odb [stage_db 5_place]
