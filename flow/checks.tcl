# FLOW CHECKS
# The placed block must have legal macros and every supply pin on the grid. Each miss is printed, and the run fails
# at the end. flow/check_mode.tcl checks the constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set failures {}

proc fail {item message} {
  upvar 1 failures failures
  puts "FAIL  $item: $message"
  lappend failures $item
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin - m4_step
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name" "not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
      || [$box yMax] > [$core yMax]} {
    fail "macro $name" "outside the core"
    incr illegal
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_step != 0} {
      incr off_track
    }
  }
  if {$off_track} {
    fail "macro $name" "$off_track pins off the M4 tracks"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name" "overlaps [$other getName]"
      incr illegal
    }
  }
}
if {!$illegal} {
  puts "PASS  macros: [llength $macros] inside the core, fixed, on track and apart"
}
set placement_violations [check_placement -verbose]
if {$placement_violations ne "" && $placement_violations != 0} {
  fail placement "check_placement: $placement_violations"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      if {$unconnected < 5} {
        fail "supply" "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    fail "supply $net" "check_power_grid: the grid does not reach every instance"
  }
}
if {!$unconnected} {
  puts "PASS  supplies: every supply pin on its net"
}

if {[llength $failures]} {
  puts "FLOW CHECKS FAILED: [llength $failures] items"
  exit 1
}
puts "FLOW CHECKS PASSED"
