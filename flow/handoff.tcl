# ------------------------------------------------------------------
# handoff.tcl : Liberty timing view and abstract LEF of a finished stage
# ------------------------------------------------------------------
# env VIEW_STAGE (the stage, 10_final) and VIEW_CORNER (slow or fast).
#
# Each corner's view is written in a session of its own, with only that
# corner's libraries loaded: with several corners loaded, OpenSTA gives
# the fast view the slow corner's clock-to-output delays, which hides
# hold misses at the chip level. The view is written without the
# constraints' driving cell on the inputs, since write_timing_model
# counts that cell into every arc; the chip's own drivers take its
# place. The abstract LEF comes with the slow corner's run.

source $::env(PROJECT_ROOT)/flow/settings.tcl
set project $::env(PROJECT_ROOT)
set build   $::env(FLOW_BUILD)
set lib_dir $platform_dir/lib/NLDM
set stage   $::env(VIEW_STAGE)
set corner  $::env(VIEW_CORNER)

array set corner_suffix {slow SS fast FF}
if {![info exists corner_suffix($corner)]} {
  error "handoff: VIEW_CORNER must be slow or fast, not '$corner'"
}
set suffix $corner_suffix($corner)
set abstract_bloat 8

# The views go to a folder of their own: KLayout's DEF reader loads
# every LEF in the DEF's folder, so an abstract LEF beside the stages'
# DEF files stops the GDS of any stage built after it (eco-6, whose
# 9_eco GDS met the abstract that eco-5's views had left there)
set views_dir $build/handoff
file mkdir $views_dir

define_corners $corner
foreach {tag flavour} $vt_files {
  foreach pattern [list AO_${flavour}_${suffix}_nldm_211120.lib.gz \
                        INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz \
                        OA_${flavour}_${suffix}_nldm_211120.lib.gz \
                        SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz \
                        SEQ_${flavour}_${suffix}_nldm_220123.lib] {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_$pattern
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
read_db $build/$stage.odb

# The functional mode, with the tree's clock arrivals
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
source $platform_dir/setRC.tcl
read_spef $build/$stage.spef

write_timing_model -library_name cholesky_precoder_$corner \
  -cell_name cholesky_precoder $views_dir/cholesky_precoder_$corner.lib
puts "HANDOFF wrote $views_dir/cholesky_precoder_$corner.lib"

if {$corner eq "slow"} {
  # Obstructions follow the shapes, merged over a few pitches, so that
  # the notch and the empty M8 and M9 stay free for the chip; covering
  # each used layer whole (-bloat_occupied_layers) would block both.
  write_abstract_lef -bloat_factor $abstract_bloat $views_dir/abstract_raw.lef
  # The writer blocks the die box outside the L, the notch, on every
  # layer, merged with the shapes next to it. The notch holds the
  # channel estimator, so every obstruction is clipped to the L: the
  # part of a rectangle west of the notch, and the part south of it,
  # stay. The platform's technology LEF has no OVERLAP layer to draw
  # the L with; a comment in the macro states it.
  source $build/outline.tcl
  set notch_x [expr {$outline_width / 2}]
  set notch_y [expr {$outline_height / 2}]
  set input [open $views_dir/abstract_raw.lef]
  set output [open $views_dir/cholesky_precoder.lef w]
  set clipped 0
  set in_obs 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\y} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\y} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x2 > $notch_x && $y2 > $notch_y} {
      incr clipped
      if {$x1 < $notch_x} {
        puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $notch_x $y2]
      }
      if {$y1 < $notch_y} {
        puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {max($x1, $notch_x)}] $y1 $x2 $notch_y]
      }
      continue
    }
    puts $output $line
    if {[regexp {^\s*CLASS BLOCK} $line]} {
      puts $output [format "  # L outline: the box less its north-east quarter (x > %.3f, y > %.3f um), which is free on every layer" \
        $notch_x $notch_y]
    }
  }
  close $input
  close $output
  if {$clipped == 0} {
    error "handoff: no obstruction of the notch found in the abstract"
  }
  puts "HANDOFF wrote $views_dir/cholesky_precoder.lef ($clipped obstructions clipped to the L)"
}
