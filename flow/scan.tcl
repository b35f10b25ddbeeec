# ------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/open.tcl

open_stage 3_pdn
read_constraints func

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------
# scan_replace crashes on this platform, and swapMaster refuses masters
# with more pins, so each DFFHQN is rebuilt as the SDFH of the same drive
# and flavour under its own name. Both have only QN, so the function is
# unchanged. The reset synchronizers use DFFASRHQN, which has no scan
# twin, and stay out of every chain.

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN swapped $swapped flops"

# Gates inferred in synthesis have SE tied low. Shift must open them.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $scan_enable} {
    $pin disconnect
    $pin connect $scan_enable
    incr gates
  }
}
puts "SCAN joined $gates clock gates to scan_en"

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# The flop that drives a net, through buffers and inverters
proc driving_flop {net} {
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk cfg_clk}} {
      error "scan flop [$inst getName] is clocked from '$domain'"
    }
    dict lappend flops $domain $inst
  }
}

# A first synchronizer stage takes D from the other clock's flops. No
# chain may end on one.
proc first_stage {inst domain} {
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $domain}]
}

# ------------------------------------------------------------------
# Rough placement
# ------------------------------------------------------------------
# Chains are ordered by location, so cells are spread once before
# stitching. The placement stage starts afresh.

global_placement -density $place_density

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------
# Flops are ordered along north-south stripes, up one stripe and down
# the next, west to east. The cfg_clk flops come first.

set dbu    [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe * $dbu)}]

proc stripe_order {insts} {
  global stripe
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# The last flop of a domain feeds a lockup latch or a scan output, so
# a first synchronizer stage there is moved back to the latest place
# that is not one.
set sequence {}
foreach domain {cfg_clk core_clk} {
  set ordered [stripe_order [dict get $flops $domain]]
  set last [expr {[llength $ordered] - 1}]
  set keep $last
  while {$keep >= 0 && [first_stage [lindex $ordered $keep] $domain]} {
    incr keep -1
  }
  if {$keep >= 0 && $keep < $last} {
    set moved [lindex $ordered $keep]
    set ordered [lreplace $ordered $keep $keep]
    lappend ordered $moved
  }
  foreach inst $ordered {
    lappend sequence [list $inst $domain]
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
# The sequence is cut into equal chains. Where a chain passes from one
# clock to the other, a latch that is open while the launching clock is
# low holds the data across the skew between the two trees.

set total  [llength $sequence]
set length [expr {int(ceil($total / double($scan_chains)))}]
set lockup_master [$db findMaster $scan_lockup_latch]
set report [open $build/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $sequence [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # Keep the chain from ending on a first synchronizer stage
  set last [expr {[llength $members] - 1}]
  if {[first_stage {*}[lindex $members $last]]} {
    set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
  }

  set net    [$block findNet "scan_in\[$chain\]"]
  set domain [lindex $members 0 1]
  set previous ""
  set latches 0
  foreach member $members {
    lassign $member inst member_domain
    if {$member_domain ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      puts $report "chain $chain lockup [$latch getName] $domain $member_domain"
      set domain $member_domain
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # The scan output leaves its tie cell for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $chain length [llength $members] latches $latches"
  foreach member $members {
    puts $report "  [[lindex $member 0] getName]"
  }
}
close $report
puts "SCAN $total flops in $scan_chains chains of at most $length"

write_db [stage_db 4_scan]
