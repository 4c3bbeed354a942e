# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
log_cmd read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

proc elapsed {step} {
  global started
  utl::info FLW 970 [format "%s done after %d s" $step [expr {[clock seconds] - $started}]]
}

# FROZEN CELLS
# The macros and the clock tree are frozen. The tree's buffers and gates drive clock nets, and the resizer is kept
# off them and off the macros.
set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend frozen $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend frozen $inst
      break
    }
  }
}
foreach inst $frozen {
  $inst setDoNotTouch 1
}
utl::info FLW 971 "[llength $frozen] macros and clock tree cells are dont_touch"

# CONNECTIONS AT THE START
# Each cell's master, place and nets, to find afterwards the cells and nets that the edits and the repair changed.
proc connections {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $found
}

log_cmd remove_fillers
set start_connections [connections]

# EDITS
# The edit list comes from flow/eco_patch.py.
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set added {}
set touched {}

proc eco_cell {name master x y} {
  global block db added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set added $name 1
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 973 "no net $name"
  }
  return $net
}

proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [eco_net_named $net_name]
}

proc eco_port {port net_name} {
  global block
  set bterm [$block findBTerm $port]
  $bterm disconnect
  $bterm connect [eco_net_named $net_name]
}

proc eco_remove {inst_name} {
  global block
  odb::dbInst_destroy [$block findInst $inst_name]
}

proc eco_touched {net_name} {
  global touched
  dict set touched $net_name 1
}

source $::env(RESULTS_DIR)/eco_patch.tcl
set orphans 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $net_name
    incr orphans
  }
}
utl::info FLW 975 "[dict size $added] cells added, [dict size $touched] nets touched, $orphans empty nets removed"
elapsed "edits"

# PLACEMENT
# Every other cell is locked while the new ones are legalised, and set back to PLACED afterwards. The cells placed
# keep one site clear of the clock wires' M1 and M2 shapes (flow/eco_clock_clearance.tcl).
source [file join [file dirname [info script]] eco_clock_clearance.tcl]
if {![env_var_exists_and_non_empty ECO_CLOCK_CLEARANCE]} {
  set ::env(ECO_CLOCK_CLEARANCE) 0.054
}
proc place_only {movable} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set blockages [eco_clock_blockages $::env(ECO_CLOCK_CLEARANCE)]
  log_cmd detailed_placement
  eco_clock_blockages_remove $blockages
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set under [eco_clock_clearance_check [dict keys $movable] $::env(ECO_CLOCK_CLEARANCE)]
  if {[llength $under] > 0} {
    utl::error FLW 999 "[llength $under] placed cells lie under clock wires: [join [lrange $under 0 9] {, }]"
  }
}

place_only $added
elapsed "placement"

# PARASITICS
# Nets that the edits left alone keep the start's extracted parasitics. The SPEF was written without the touched
# nets, which keep the placement estimate like every net that repair changes.
log_cmd estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(OBJECTS_DIR)/eco_untouched.spef
}
foreach corner $::env(CORNERS) {
  utl::info FLW 976 [format "%s before repair: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# REPAIR
# Margins in ps. The flow's hold margin of 10 ps would buffer a hundred paths that the start already meets on its
# extracted wires, so the ECO aims 3 ps past hold and 5 ps past setup, for the nets that are still estimated.
foreach {name value} {ECO_SETUP_MARGIN 5 ECO_HOLD_MARGIN 3} {
  if {![env_var_exists_and_non_empty $name]} {
    set ::env($name) $value
  }
}
set before [connections]
log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set repaired $added
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set repaired $name 1
  }
}
place_only $repaired
check_placement -verbose
foreach corner $::env(CORNERS) {
  utl::info FLW 978 [format "%s after repair: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
elapsed "repair"

# CHANGES
# A cell that is new, resized, moved or connected otherwise than at the start puts all its nets, old and new, on
# the list to route again, and so does a removed cell.
set counts {added 0 removed 0 moved 0 resized 0 reconnected 0}
set touched {}
set touched_by_others {}
set final_connections [connections]
dict for {name record} $final_connections {
  lassign $record master location orient nets
  if {![dict exists $start_connections $name]} {
    dict incr counts added
    set old_nets {}
  } else {
    lassign [dict get $start_connections $name] old_master old_location old_orient old_nets
    set moved [expr {$old_location ne $location || $old_orient ne $orient}]
    set resized [expr {$old_master ne $master}]
    if {!$moved && !$resized && $old_nets eq $nets} {
      continue
    }
    dict incr counts [expr {$moved ? "moved" : $resized ? "resized" : "reconnected"}]
    if {!$moved && !$resized} {
      # a reconnected cell touches only the nets of the pins that changed
      set changed {}
      foreach net $nets old_net $old_nets {
        if {$net ne $old_net} {
          lappend changed $net $old_net
        }
      }
      set nets $changed
      set old_nets $changed
    }
  }
  foreach net [concat $nets $old_nets] {
    dict set touched $net 1
    if {[llength $old_nets] > 0} {
      dict set touched_by_others $net 1
    }
  }
}
dict for {name record} $start_connections {
  if {![dict exists $final_connections $name]} {
    dict incr counts removed
    foreach net [lindex $record 3] {
      dict set touched $net 1
      dict set touched_by_others $net 1
    }
  }
}
dict unset touched ""
utl::info FLW 977 "cells against the start: [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"

# ROUTING
# The wires of the touched nets are removed, and the router routes them anew. A clock net that only gains new
# sinks keeps its wire, and the route stage adds a branch to each new sink (flow/eco_route.tcl).
set cleared 0
set kept_wires {}
set branch_file [open $::env(OBJECTS_DIR)/eco_clock_branches.txt w]
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set new_pins [lmap iterm [$net getITerms] {
    if {[dict exists $start_connections [[$iterm getInst] getName]]} {
      continue
    }
    set iterm
  }]
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_by_others $net_name]
      && [llength [lsearch -all -inline [lmap iterm $new_pins { $iterm isOutputSignal }] 1]] == 0} {
    foreach iterm $new_pins {
      puts $branch_file [list $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      utl::info FLW 964 "clock net $net_name keeps its wire and gains a branch to [[$iterm getInst] getName]"
    }
    dict set kept_wires $net_name [$net getWire]
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
close $branch_file
utl::info FLW 979 "$cleared of [dict size $touched] touched nets cleared for routing"

# Global routing removes the wire of every net whose pins changed, so a kept wire is set aside meanwhile
dict for {net_name wire} $kept_wires {
  $wire detach
}
log_cmd global_route -end_incremental
dict for {net_name wire} $kept_wires {
  $wire attach [$block findNet $net_name]
}

# The guides of every other net stay in the database. The router passes over every net again in its first iteration,
# and without guides it searched unguided: on run 08 the second tenth of that iteration had not ended after 20 min,
# where a tenth takes 3 min with all guides.
set unguided 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 983 "$unguided touched nets have no guides after global routing"
}
elapsed "global route"

foreach inst $frozen {
  $inst setDoNotTouch 0
}
log_cmd write_db $::env(RESULTS_DIR)/5_eco_grt.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_grt.sdc
