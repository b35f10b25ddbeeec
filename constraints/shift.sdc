# ------------------------------------------------------------------
# shift.sdc : scan shift mode constraints, times in ps
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# Both clock ports carry the tester's 100 MHz clock.

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is on: every scan flop takes SI and every clock gate is
# open. OpenSTA passes no edge through an ICG whose SE is held at 1,
# which would leave the gated flops untimed in the flow's own repair,
# so the flow sets ::scan_enable_free and times scan_en as an input.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Ports, derates and resets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The tester drives and samples the scan ports a quarter period away
constrain_interface scan_ core_clk 2500 2500

# ------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------
# The two trees differ by a few hundred ps. Scan data crosses only
# through the lockup latches, which hold it for half a period after the
# cfg_clk edge, and the other crossings are functional paths that no
# flop takes while scan_en is 1. The crossings keep the shift period as
# their bound and have no hold relation.
set_max_delay 10000 -ignore_clock_latency \
  -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Likewise from core_clk to cfg_clk
set_max_delay 10000 -ignore_clock_latency \
  -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# No hold check across the domains in shift
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Likewise from core_clk to cfg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
