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

# The synchronizer outputs gate the handshakes, so that a port drops
# its ready or valid within one cycle of its own clock after its reset
# asserts, ahead of any edge. The timer keeps clear-to-output arcs off
# by default, and these paths run through one, so they are switched on.
set sta_preset_clear_arcs_enabled 1
set_max_delay 1000 -ignore_clock_latency \
  -from [get_ports core_rst_n] -to [get_ports {chan_ready sym_in_ready sym_out_valid}]
set_max_delay 4000 -ignore_clock_latency \
  -from [get_ports cfg_rst_n] -to [get_ports reg_ack]

# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
