# CHECK ROUND
# The signal nets at new markers against clock wires are routed again from the start (scripts/eco_clock_check.py
# lists them), with every clock wire held (flow/eco_detailed_route.tcl).
# KEEP-OUTS
# In run 23's ECO B, net8591 was routed again in three rounds, with the clock net at its marker left free in each, and
# came back each time to the same M3 corner 18 nm from a corner of clknet_leaf_3_g_lane[0].clk_lane (the rule asks
# 20). The router reported no marker there, and the checker, on a box of 10 um around it, found the corner each time;
# on a box of 1.5 um it did not. So the router is not left to see these corners: each marker of this round and of the
# earlier rounds (ECO_REPAIR_KEEPOUTS, the rounds' lists) becomes an obstruction on its layer over the marker's box,
# widened by ECO_KEEPOUT_UM on each side, while the round routes. The router keeps its wires clear of the obstruction
# at the layer's spacing, and routes a net again whose wire the obstruction meets. The held clock wires under it are
# special wiring, which, like the obstruction, is fixed: the router checks nothing between two fixed shapes. The
# obstructions are removed before the database is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] eco_detailed_route.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set keepout_um [expr {[info exists ::env(ECO_KEEPOUT_UM)] ? $::env(ECO_KEEPOUT_UM) : 0.04}]

# A list's lines: signal NAME, clock NAME or keepout LAYER X1 Y1 X2 Y2 (um)
proc repair_lines {path} {
  set lines {}
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    # names keep their escapes, so the line is not read as a list
    if {[regexp {^(signal|clock) (\S+)$} $line -> kind name]} {
      lappend lines [list $kind $name]
    } elseif {[regexp {^keepout (\S+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} $line -> layer x1 y1 x2 y2]} {
      lappend lines [list keepout [list $layer $x1 $y1 $x2 $y2]]
    } else {
      utl::error FLW 993 "line not read in $path: $line"
    }
  }
  close $file
  return $lines
}

set signal_nets {}
set clock_nets {}
foreach line [repair_lines $::env(ECO_REPAIR_NETS)] {
  lassign $line kind value
  switch $kind {
    signal { lappend signal_nets $value }
    clock { lappend clock_nets $value }
  }
}
if {[llength $signal_nets] == 0} {
  utl::error FLW 994 "no signal net to route again in $::env(ECO_REPAIR_NETS)"
}
set keepouts {}
foreach path [concat $::env(ECO_REPAIR_NETS) $::env(ECO_REPAIR_KEEPOUTS)] {
  foreach line [repair_lines $path] {
    lassign $line kind value
    if {$kind eq "keepout"} {
      dict set keepouts $value 1
    }
  }
}
set obstructions {}
foreach keepout [dict keys $keepouts] {
  lassign $keepout layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    utl::error FLW 909 "keep-out on $layer_name, which is not a routing layer"
  }
  set edges {}
  foreach edge [list $x1 $y1 $x2 $y2] sign {-1 -1 1 1} {
    lappend edges [expr {round(($edge + $sign * $keepout_um) * $units)}]
  }
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$edges]
}
utl::info FLW 910 "[llength $obstructions] keep-outs of $keepout_um um around the markers of this and earlier rounds"

foreach name $signal_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 995 "$name is not a routed net of the block"
  }
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 996 "[llength $signal_nets] signal nets routed again, with their markers' clock nets held:\
  [join $clock_nets {, }]"

set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$::env(ECO_REPAIR_ROUND).rpt -verbose 1]
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
eco_detailed_route_held $arguments $signal_nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
  utl::error FLW 980 "the patched design has unrouted nets"
}
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
