# ------------------------------------------------------------------
# views.tcl : DEF, netlist and GDS of a finished stage
# ------------------------------------------------------------------
# Sourced with views_stage set, after the stage's database is written.

write_def     $build/$views_stage.def
write_verilog $build/$views_stage.v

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
  -rd in_def=$build/$views_stage.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/$views_stage.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
