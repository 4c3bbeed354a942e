# ECO DETAILED ROUTING
# Routes the touched nets, whose wires the ECO removed, with the detailed router on this database as it stands. The
# router reads every other net's wire as routed and keeps it unless a violation makes it rip the net up, which is also
# how the flow's own antenna loop runs it again on a routed block. Every other wire is thereby a regular wire that the
# router checks in full, the corner-to-corner spacing rule included: the held route that this replaces turned the other
# nets into special wiring in a scratch session, and its router did not apply that rule against them (runs 10 and 11).
# The router's report at the end of its last pass covers the whole die and is the stage's count of markers.
set ::eco_route_last_report ""

# Markers in a router report.
proc eco_route_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 942 "the router wrote no report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  return $markers
}

# Signal nets named at the markers of a router report.
proc eco_route_marker_nets {report} {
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

# PINS WITHOUT ACCESS
# The router computes access points only for the pins that it must reach at the start. When a later pass rips up a
# net that was routed at the start, it can stop with DRT-1231 on one of that net's pins (the same pin in run 08's
# trial and in run 12). The nets to route from the start in the next attempt are then those of the pins named and
# the signal nets at the markers of the last pass that the router reported, since those are the nets that it rips
# up next; they are added to ECO_RELEASE_FILE, and the stage stops with FLW-0938 so that make runs it again from
# its start database (Makefile, eco-functional).
proc eco_route_no_access {output} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]] eq "NULL" \
          || [$iterm getNet] eq "NULL"} {
      utl::error FLW 936 "the router named the pin $pin, which is not found on a net"
    }
    dict set nets [[$iterm getNet] getName] 1
  }
  return [dict keys $nets]
}

# route_arguments are detailed_route's, with -output_drc; names are the nets that have no wire and need one.
proc eco_detailed_route {route_arguments names} {
  set block [ord::get_db_block]
  set routed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 991 "$name is not a signal net of the block"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 943 "$name still has its wire, and the router would keep it"
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 992 "$name has no route guides"
    }
    lappend routed $name
  }
  if {[llength $routed] == 0} {
    utl::info FLW 990 "no nets to route"
    return {}
  }
  set report [dict get $route_arguments -output_drc]
  file delete -force $report {*}[glob -nocomplain $report-*.rpt]
  dict set route_arguments -drc_report_iter_step 1
  set started [clock seconds]
  puts "detailed_route $route_arguments"
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set nets [eco_route_no_access $output]
    if {[llength $nets] == 0 || ![info exists ::env(ECO_RELEASE_FILE)]} {
      utl::error FLW 937 "detailed_route failed: $message"
    }
    set passes [lsort -integer [lmap path [glob -nocomplain $report-*.rpt] {
      regexp -inline {[0-9]+$} [file rootname $path]
    }]]
    set marker_nets {}
    if {[llength $passes] > 0} {
      set marker_nets [eco_route_marker_nets $report-[lindex $passes end].rpt]
    }
    set file [open $::env(ECO_RELEASE_FILE) a]
    puts $file [join [concat $nets $marker_nets] "\n"]
    close $file
    utl::error FLW 938 "detailed_route stopped at $message on [join $nets {, }]: these nets and the\
      [llength $marker_nets] signal nets at the markers of pass [lindex $passes end] are added to\
      $::env(ECO_RELEASE_FILE), to be routed from the start in the next attempt"
  }
  foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 997 "$name has no wire after the detailed route"
    }
  }
  set ::eco_route_last_report $report
  utl::info FLW 944 "[llength $routed] nets routed in [expr {[clock seconds] - $started}] s,\
    [eco_route_markers $report] markers left ($report)"
  return $routed
}

# CLOCK WIRES HELD
# Between the router's passes every marker's nets are ripped up, and the markers that it reports at the tree's
# non-default-rule nets against the rails (which its checker, like sign-off's, does not report on the same wires)
# made it rewire the tree in every ECO. Each clock net with a wire is therefore held while the router runs: its wire
# is detached and kept, its shapes stand in as special wiring of the net, and afterwards the copies are removed and
# the same wire is attached again. The router does not apply every rule against special wiring (the corner-to-corner
# spacing rule in run 10), so the route stage checks the result with the checker (flow/eco_route.tcl, check rounds).
# The via of a wire's via shape, a technology via or a block via.
proc eco_shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc eco_hold_clock_wires {{free {}}} {
  set block [ord::get_db_block]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"
        || [lsearch -exact $free [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          odb::dbSBox_create $swire [eco_shape_via $shape] {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net setSpecial
    # The router computes no access point for a pin of a special net, and with the start's access points still on
    # those pins it crashed writing its own (SIGSEGV in dbITerm::setAccessPoint), so they are cleared
    foreach iterm [$net getITerms] {
      $iterm setSpecial
      $iterm clearPrefAccessPoints
    }
    # the router stops at guides of a special net (DRT-0218), so they are kept aside too
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      odb::dbGuide_destroy $guide
    }
    dict set held [$net getName] [list $wire $guides]
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  utl::info FLW 948 "[dict size $held] clock nets held as special wiring"
  return $held
}

proc eco_restore_clock_wires {held} {
  set block [ord::get_db_block]
  dict for {name record} $held {
    lassign $record wire guides
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
      odb::delete_Rect $box
      $created setIsConnectedToTerm $to_term
      $created setIsJumper $jumper
    }
  }
  utl::info FLW 949 "[dict size $held] clock nets given back their wires"
}

# The touched nets routed with every clock wire held but those named free.
proc eco_detailed_route_held {route_arguments names {free {}}} {
  set held [eco_hold_clock_wires $free]
  set routed [eco_detailed_route $route_arguments $names]
  eco_restore_clock_wires $held
  return $routed
}
