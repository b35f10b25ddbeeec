# ------------------------------------------------------------------
# func.sdc : functional mode constraints, times in ps
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is off: every scan flop takes D and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Ports, derates and resets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Scan ports carry no functional data here, but stay constrained. The
# first flop of a chain can be a cfg_clk flop, which makes its scan
# input a crossing bounded by one core period from the mean core_clk
# arrival, so the inputs get 100 ps and the outputs half a period.
constrain_interface scan_ core_clk 100 500

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------
# The two clocks are asynchronous. Configuration and status cross by
# four-phase handshakes through two-stage synchronizers, with the data
# held stable while the request is up. Every crossing is bounded to one
# core period, so the data settles before the request is seen.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Status and acknowledge flags towards the register port
set_max_delay 1000 -ignore_clock_latency \
  -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# The synchronizers resolve hold across the crossing
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Likewise towards the register port
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
