# HELD ROUTING
# Routes the given nets, or every signal net that has pins and no wire, in a scratch session and copies their wires
# back, so that no other net's wire changes. The scratch session reads the block as DEF, turns every other net into
# special wiring and drops what lies far from the routed nets' guides (flow/eco_hold_route.py). The router cannot
# run on this database itself, because DRT rewrites every regular net and stops with a crash in
# dbITerm::setAccessPoint when the held nets are made special here.
set eco_hold_script [file join [file dirname [file normalize [info script]]] eco_hold_route.py]

# WIRES BACK
proc eco_hold_copy_wires {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $path]
  # Names can hold DEF escapes (\[), so lines are split as plain words.
  set lines [lmap line [split [read $file] "\n"] {split $line " "}]
  close $file

  # Vias that the router generated are made here with the same boxes.
  foreach line $lines {
    if {[lindex $line 0] ne "blockvia"} {
      continue
    }
    set boxes {}
    foreach {layer x1 y1 x2 y2} [lrange $line 2 end] {
      lappend boxes [list $layer $x1 $y1 $x2 $y2]
    }
    set via [$block findVia [lindex $line 1]]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block [lindex $line 1]]
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      continue
    }
    set present {}
    foreach box [$via getBoxes] {
      lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsort $present] ne [lsort $boxes]} {
      utl::error FLW 995 "via [lindex $line 1] differs between the scratch block and this one"
    }
  }

  set copied 0
  foreach line $lines {
    switch -- [lindex $line 0] {
      net {
        set net [$block findNet [lindex $line 1]]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
      }
      path {
        lassign $line - layer_name type rule
        set layer [$tech findLayer $layer_name]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      junction {
        lassign $line - source type rule
        if {$rule ne ""} {
          utl::error FLW 996 "[$net getName]: a branch with rule $rule is not carried over"
        }
        $encoder newPath [dict get $junctions $source] $type
      }
      point {
        dict set junctions [lindex $line 1] [$encoder addPoint {*}[lrange $line 2 end]]
      }
      via {
        dict set junctions [lindex $line 1] [$encoder addVia [$block findVia [lindex $line 2]]]
      }
      techvia {
        dict set junctions [lindex $line 1] [$encoder addTechVia [$tech findVia [lindex $line 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $line 1 end]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $line 1]] findITerm [lindex $line 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $line 1]]
      }
      end {
        $encoder end
        incr copied
      }
    }
  }
  return $copied
}

proc eco_hold_route_once {route_arguments names} {
  global eco_hold_script
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # NETS TO ROUTE
  # A net with fewer than two pins needs no wire.
  if {[llength $names] == 0} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  set names [lmap name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set name
  }]
  if {[llength $names] == 0} {
    utl::info FLW 990 "no nets to route"
    return {}
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 991 "$name is not a signal net of the block"
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 992 "$name has no route guides"
    }
  }

  # SCRATCH INPUTS
  set work $::env(OBJECTS_DIR)/hold_route
  file delete -force $work
  file mkdir $work
  write_def $work/hold_in.def
  write_guides $work/hold_in.guide
  set list [open $work/hold_nets.txt w]
  puts $list [join $names "\n"]
  close $list

  # SCRATCH ROUTE
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set ::env(ECO_HOLD_DIR) $work
  set ::env(ECO_HOLD_THREADS) $threads
  set ::env(ECO_HOLD_ROUTE_ARGS) $route_arguments
  set ::env(ECO_HOLD_LAYERS) "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
  set started [clock seconds]
  if {[catch {exec $openroad -python -no_init -no_splash $eco_hold_script \
        >& $work/hold_route.log} message]} {
    utl::error FLW 993 "the scratch route failed, see $work/hold_route.log: $message"
  }
  utl::info FLW 994 "[llength $names] nets routed in the scratch session in [expr {[clock seconds] - $started}] s"

  set copied [eco_hold_copy_wires $work/hold_wires.txt]
  set file [open $work/hold_released.txt]
  set released [split [string trim [read $file]] "\n"]
  close $file
  utl::info FLW 989 "[llength $released] nets over the routed nets' cells were routed again too"
  set names [concat $names $released]

  # CHECK
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 997 "$name has no wire after the scratch route"
    }
  }
  if {$copied != [llength $names]} {
    utl::error FLW 998 "$copied wires copied back for [llength $names] nets"
  }
  utl::info FLW 999 "$copied wires copied back"
  return $names
}

# MARKER ROUNDS
# A marker between a routed net and a held one stays through every pass, because the held wire cannot move. The
# signal nets at the markers are then routed again together, up to two more rounds. Each round's report covers the
# nets of that round, which include every net of the markers before it.
proc eco_hold_marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set found [$net getName] 1
      }
    }
  }
  return [dict keys $found]
}

# CHECK ROUNDS
# The scratch router does not hold its new wires to the corner-to-corner spacing rule against the held wires, which
# it sees as special wiring: run 10 left 94 such violations in ECO B and 126 in ECO A that its own report did not
# show. The router's checker therefore runs afresh on this database, where every wire is a regular one again, over
# the box of the routed nets' guides with ECO_CHECK_MARGIN um (default 10) around it: over the whole die, the checker
# of run 11 outgrew the memory that a sign-off run beside it left. The signal nets at its markers, routed and held
# alike, are routed again together, so that the router places both sides of each violation, for up to three rounds.
# Clock nets stay held. The last check's report is the stage's count of markers.
set ::eco_hold_last_check ""

# names is a dict of the routed nets' names.
proc eco_hold_check {report names} {
  global eco_hold_last_check
  set block [ord::get_db_block]
  set margin [expr {round([expr {[info exists ::env(ECO_CHECK_MARGIN)] ? $::env(ECO_CHECK_MARGIN) : 10}] \
    * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
  foreach name [dict keys $names] {
    foreach guide [[$block findNet $name] getGuides] {
      set edge [$guide getBox]
      set box [list [expr {min([lindex $box 0], [$edge xMin])}] [expr {min([lindex $box 1], [$edge yMin])}] \
        [expr {max([lindex $box 2], [$edge xMax])}] [expr {max([lindex $box 3], [$edge yMax])}]]
    }
  }
  if {[lindex $box 0] > [lindex $box 2]} {
    utl::error FLW 945 "the routed nets have no guides to bound the check"
  }
  set box [list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
    [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]]
  # The checker runs in a session of its own, which frees its memory before the next round's scratch route: kept in
  # this session, it and a scratch route of 151 nets outgrew the machine in run 11.
  set started [clock seconds]
  set work $::env(OBJECTS_DIR)/hold_check
  file delete -force $work $report
  file mkdir $work
  write_db $work/check.odb
  set script [open $work/check.tcl w]
  puts $script "read_db $work/check.odb\nset_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]"
  puts $script "drt::check_drc -box {$box} -output_file $report"
  close $script
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -no_init -no_splash -exit $work/check.tcl >& $work/check.log} message]} {
    utl::error FLW 946 "the router's checker failed, see $work/check.log: $message"
  }
  file delete $work/check.odb
  if {![file exists $report]} {
    utl::error FLW 942 "the router's checker wrote no report $report"
  }

  # A marker counts only where one of its nets was routed here. The start had no marker in sign-off, and a marker
  # between two wires that did not change stood at the start: the checker run alone also reports such markers at
  # the edges of its tiles (run 11: 554 of 684 markers, each with one net).
  set file [open $report]
  set text [read $file]
  close $file
  set kept {}
  set all 0
  foreach marker [lrange [split [regsub -all -line {^violation type} $text "\x01&"] "\x01"] 1 end] {
    incr all
    regexp -line {^\s*srcs:(.*)$} $marker - sources
    foreach source [split [string trim $sources] " "] {
      if {[string match net:* $source] && [dict exists $names [string range $source 4 end]]} {
        lappend kept $marker
        break
      }
    }
  }
  set filtered [file rootname $report]_routed.rpt
  set file [open $filtered w]
  puts -nonewline $file [join $kept ""]
  close $file
  set eco_hold_last_check $filtered
  utl::info FLW 944 "checker: [llength $kept] markers at routed nets, of $all, in the box $box in\
    [expr {[clock seconds] - $started}] s ($filtered)"
  return [llength $kept]
}

proc eco_hold_route {route_arguments {names {}}} {
  set block [ord::get_db_block]
  set routed [eco_hold_route_once $route_arguments $names]
  set report [dict get $route_arguments -output_drc]
  for {set round 2} {$round <= 3} {incr round} {
    set file [open $report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    set nets [eco_hold_marker_nets $report]
    if {$markers == 0 || [llength $nets] == 0} {
      break
    }
    utl::info FLW 982 "round $round: $markers markers, [llength $nets] signal nets at them routed again"
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lappend routed {*}[eco_hold_route_once $route_arguments $nets]
  }

  set stem [file rootname $report]
  for {set round 1} {1} {incr round} {
    set check ${stem}_check$round.rpt
    set markers [eco_hold_check $check [dict create {*}[concat {*}[lmap name $routed {list $name 1}]]]]
    set nets [eco_hold_marker_nets $::eco_hold_last_check]
    if {$markers == 0 || [llength $nets] == 0 || $round > 3} {
      break
    }
    utl::info FLW 943 "check round $round: [llength $nets] signal nets at $markers markers routed again together"
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set route_arguments [dict replace $route_arguments -output_drc ${stem}_check${round}_route.rpt]
    lappend routed {*}[eco_hold_route_once $route_arguments $nets]
  }
  return [lsort -unique $routed]
}
