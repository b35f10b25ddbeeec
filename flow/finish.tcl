# ------------------------------------------------------------------
# finish.tcl : fill, final database, netlist, DEF and GDS
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 7_route
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set fill_cells {}
foreach flavour $vt_flavours {
  foreach name $fill_cell_names {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

write_db [stage_db 8_final]
set views_stage 8_final
source $project/flow/views.tcl
