# ------------------------------------------------------------------
# pdn.tcl : supply grid from M1 rails to M7 pins
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/rail_vias.tcl

open_stage 2_floorplan
source $build/outline.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------
# M7 straps are the block's supply pins. M8 and M9 belong to the chip.

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 \
  -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing 0.096 \
  -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing 0.544 \
  -pitch $pdn_m7_pitch -offset 2.000
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------
# The SRAM supply pins run east-west on M4 across the whole macro.
# Closer M5 straps cross them, and join the core grid on M6.

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing 0.072 \
  -pitch $pdn_macro_m5_pitch -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The rail between a strap's end and a macro's halo is joined too
# (rail_vias.tcl)
puts "rails joined to the grid: [join_end_rails $block M5 $pdn_m5_width] straps extended"
puts "via1 landings capped: [widen_rail_pads $block $pdn_via1_cap] stacks"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Nothing of the grid may enter the notch
set notch_x [expr {round($outline_width / 2.0 * [$block getDbUnitsPerMicron])}]
set notch_y [expr {round($outline_height / 2.0 * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  error "$intruders supply shapes enter the notch"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [stage_db 3_pdn]
