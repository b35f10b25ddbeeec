# ------------------------------------------------------------------
# open.tcl : libraries, parasitics and constraints for each stage
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/settings.tcl
set project $::env(PROJECT_ROOT)
set build   $::env(FLOW_BUILD)
set lib_dir $platform_dir/lib/NLDM

# Liberty at the slow and fast corners
proc read_libraries {} {
  global lib_dir vt_files macro_masters
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach {tag flavour} $vt_files {
      foreach pattern [list AO_${flavour}_${suffix}_nldm_211120.lib.gz \
                            INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz \
                            OA_${flavour}_${suffix}_nldm_211120.lib.gz \
                            SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz \
                            SEQ_${flavour}_${suffix}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$pattern
      }
    }
    # The macros have a typical view only, which serves both corners
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Physical views, for a stage that starts from the netlist
proc read_physical {} {
  global platform_dir vt_flavours macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Constraints of one mode, and the wire model
proc read_constraints {mode} {
  global project platform_dir dont_use
  read_sdc $project/constraints/$mode.sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc stage_db {name} {
  global build
  return $build/$name.odb
}

# Libraries and the database written by an earlier stage
proc open_stage {name} {
  read_libraries
  read_db [stage_db $name]
}

# Slack summary at both corners, in ps
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "SLACK %-28s %-4s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" \
      $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
