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

write_db      [stage_db 8_final]
write_def     $build/8_final.def
write_verilog $build/8_final.v

# GDS by KLayout. The layer map comes from the platform, and the LEF
# paths in the generated technology file count from the DEF's folder,
# or the vias are lost with only a warning.
set gds_files {}
foreach flavour $vt_flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $build \
  --map-files {*}[glob -nocomplain $platform_dir/*map] >@ stdout 2>@ stderr

# The fakeram macros have no layout in the platform
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=cholesky_precoder \
  -rd in_def=$build/8_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/8_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
