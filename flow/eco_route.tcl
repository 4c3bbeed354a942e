# ROUTING
# The touched nets have no wires left. The detailed router routes them along their new guides on this database, where
# it keeps every other wire unless a violation needs it moved, and every clock wire is held
# (flow/eco_detailed_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
source [file join [file dirname [info script]] eco_detailed_route.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc route_arguments {report} {
  set arguments [list -output_drc $report -verbose 1]
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}
# RELEASED NETS
# Signal nets with M1 or M2 wire over a new cell (flow/eco_release.py), and the nets that an earlier attempt of this
# stage listed in ECO_RELEASE_FILE (flow/eco_detailed_route.tcl, pins without access), lose their wires here and are
# routed from the start with the touched nets.
set release_list $::env(OBJECTS_DIR)/eco_route_over_cells.txt
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {exec $openroad -python -no_init -no_splash -exit [file join [file dirname [info script]] eco_release.py] \
      $::env(RESULTS_DIR)/5_eco_grt.odb $release_list} message]} {
  utl::error FLW 945 "flow/eco_release.py failed: $message"
}
puts $message
set released {}
if {![info exists ::env(ECO_RELEASE_FILE)]} {
  set ::env(ECO_RELEASE_FILE) $::env(OBJECTS_DIR)/eco_route_release.txt
}
foreach path [list $release_list $::env(ECO_RELEASE_FILE)] {
  if {[file exists $path]} {
    set file [open $path]
    foreach name [split [read $file] "\n"] {
      if {[string trim $name] ne ""} {
        dict set released [string trim $name] 1
      }
    }
    close $file
  }
}
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 946 "$name, listed to be routed again, is not a net of the block"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 947 "[dict size $released] nets routed again with the touched nets"

# CLOCK BRANCHES
# A clock net whose only change is a new sink keeps its wire (flow/eco_functional.tcl). The new sink's clock pin and
# the net's nearest other sink pin are moved onto a branch net of their own for routing, and the branch's wire then
# joins the clock net's, so that the clock net gains only the branch.
source $::env(FASTROUTE_TCL)
set branches {}
set branch_list $::env(OBJECTS_DIR)/eco_clock_branches.txt
if {[file exists $branch_list]} {
  set file [open $branch_list]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    log_cmd global_route -start_incremental
    foreach line $lines {
      lassign $line net_name inst_name pin
      set pin_name $inst_name/$pin
      set net [$block findNet $net_name]
      set inst [$block findInst $inst_name]
      set sink [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
      if {$net eq "NULL" || $sink eq "NULL" || [$sink getNet] ne $net || [$net getWire] eq "NULL"} {
        utl::error FLW 961 "clock branch $net_name to $pin_name: no such routed net with that pin"
      }
      lassign [[$sink getBBox] center] x y
      set nearest ""
      foreach iterm [$net getITerms] {
        if {$iterm eq $sink || [$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getBBox] center] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $iterm
          set best $distance
        }
      }
      if {$nearest eq ""} {
        utl::error FLW 962 "clock branch $net_name: no other sink to join"
      }
      set branch [odb::dbNet_create $block eco_clock_branch[dict size $branches]]
      foreach iterm [list $sink $nearest] {
        $iterm disconnect
        $iterm connect $branch
      }
      dict set branches [$branch getName] [list $net_name $sink $nearest]
      utl::info FLW 963 "clock branch [$branch getName]: $pin_name to [[$nearest getInst] getName]/[[$nearest getMTerm] getName]\
        of $net_name, [expr {$best / 1000.0}] um apart"
    }
    # Global routing removes the wire of every net whose pins changed, so the clock nets' wires are set aside
    set kept_wires {}
    dict for {name record} $branches {
      set net_name [lindex $record 0]
      if {![dict exists $kept_wires $net_name]} {
        dict set kept_wires $net_name [[$block findNet $net_name] getWire]
        [dict get $kept_wires $net_name] detach
      }
    }
    log_cmd global_route -end_incremental
    dict for {net_name wire} $kept_wires {
      $wire attach [$block findNet $net_name]
    }
  }
}

set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend touched [$net getName]
  }
}
set reports [list $::env(REPORTS_DIR)/eco_route_drc.rpt]
eco_detailed_route_held [route_arguments [lindex $reports end]] $touched

dict for {name record} $branches {
  lassign $record net_name sink nearest
  set branch [$block findNet $name]
  set net [$block findNet $net_name]
  [$net getWire] append [$branch getWire]
  odb::dbWire_destroy [$branch getWire]
  foreach iterm [list $sink $nearest] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $branch
}

# Rerouted nets can break the antenna rules again. The diodes of a round are placed with global routing open, so
# that the nets that they join get new guides, and those nets alone are routed again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  log_cmd global_route -start_incremental
  repair_antennas
  set diode_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set diode_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $diode_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  log_cmd global_route -end_incremental
  utl::info FLW 988 "antenna round $round: [dict size $diode_nets] nets with new diodes"
  if {[dict size $diode_nets] == 0} {
    break
  }
  lappend reports $::env(REPORTS_DIR)/eco_route_drc_antenna$round.rpt
  eco_detailed_route_held [route_arguments [lindex $reports end]] [dict keys $diode_nets]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

utl::info FLW 985 "routing done after [expr {[clock seconds] - $started}] s"

# FINISH
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 980 "the patched design has unrouted nets"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# MARKERS
# The database is written either way, so that a failed route can be looked at. ECO_ROUTE_MARKERS is the start's own
# count, none by default. The count is the report of the router's last run, which covers the whole die.
set markers [eco_route_markers $::eco_route_last_report]
set allowed [expr {[env_var_exists_and_non_empty ECO_ROUTE_MARKERS] ? $::env(ECO_ROUTE_MARKERS) : 0}]
if {$markers > $allowed} {
  utl::error FLW 986 "$markers routing markers left in $::eco_route_last_report, against $allowed at the start"
}
utl::info FLW 987 "$markers routing markers left"
