# ------------------------------------------------------------------
# common.tcl : port budgets, drive, derates and resets
# ------------------------------------------------------------------
# Sourced by func.sdc and shift.sdc after their clocks and case
# analysis. Times are in ps and loads in fF.

proc interface_ports {prefix direction} {
  get_ports -filter "direction == $direction" ${prefix}*
}

# ------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# External delays count from the mean clock arrival at the registers,
# which at_mean_arrival measures once the tree exists.

source /opt/signoff/sdc.tcl

proc constrain_interface {prefix clock input output} {
  set ::output_budget($prefix) $output
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max $input  [interface_ports $prefix input]
  set_input_delay  {*}$outside -min 0       [interface_ports $prefix input]
  set_output_delay {*}$outside -max $output [interface_ports $prefix output]
  set_output_delay {*}$outside -min 0       [interface_ports $prefix output]
}

#                   prefix    clock     input  output
constrain_interface chan_     core_clk  350    350
constrain_interface sym_in_   core_clk  450    450
constrain_interface sym_out_  core_clk  550    550
constrain_interface reg_      cfg_clk   1600   1600

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Both resets assert asynchronously and release through a two-stage
# synchronizer, so they carry no input delay. Assertion is bounded to
# the synchronizer flops, which it clears at once.
set_max_delay 500 -ignore_clock_latency \
  -from [get_ports core_rst_n] -to [get_cells core_reset_sync.*]
set_max_delay 500 -ignore_clock_latency \
  -from [get_ports cfg_rst_n] -to [get_cells cfg_reset_sync.*]

# Each reset pin gates its ready, valid or acknowledge output directly,
# and the interface has the output fall within 100 ps of the pin. The
# timer takes a port's output delay off a maximum delay to that port, so
# each bound is the 100 ps plus the port's output budget. Clear-to-output
# arcs stay on for the synchronizer flops.
set sta_preset_clear_arcs_enabled 1
set reset_to_port 100
foreach {reset prefix port} {
  core_rst_n chan_    chan_ready
  core_rst_n sym_in_  sym_in_ready
  core_rst_n sym_out_ sym_out_valid
  cfg_rst_n  reg_     reg_ack
} {
  set_max_delay [expr {$reset_to_port + $::output_budget($prefix)}] -ignore_clock_latency \
    -from [get_ports $reset] -to [get_ports $port]
}

# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
