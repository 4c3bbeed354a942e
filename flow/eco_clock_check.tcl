# CHECK AGAINST THE HELD CLOCK WIRES
# The router does not apply every rule against the clock wires that it held as special wiring, so the checker reads
# the routed database with those wires back as regular wires and the non-default rules in place. It runs on the
# 25 um tiles that hold a changed wire (scripts/eco_changed_tiles.py), once on the start and once on the result, and
# scripts/eco_clock_check.py compares the two. Over ECO B's whole box (95 by 137 um) in one piece the checker took up
# to 45 GB, and a tile takes 5 GB and 10 s.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file [open $::env(ECO_CHECK_TILES)]
set tiles [split [string trim [read $file]] "\n"]
close $file
if {[llength $tiles] == 0 || [llength [lindex $tiles 0]] != 4} {
  utl::error FLW 966 "no tiles of changed wires in $::env(ECO_CHECK_TILES)"
}

# TILES
set report [open $::env(ECO_CHECK_REPORT) w]
set markers 0
# The start's tiles are kept in ECO_CHECK_CACHE, since each check round checks the start again on a larger set.
set cache [expr {[info exists ::env(ECO_CHECK_CACHE)] ? $::env(ECO_CHECK_CACHE) : ""}]
if {$cache ne ""} {
  file mkdir $cache
}
foreach edges $tiles {
  set tile_report $::env(ECO_CHECK_REPORT).tile
  if {$cache ne ""} {
    set tile_report $cache/[join $edges _].rpt
  }
  if {$cache eq "" || ![file exists $tile_report]} {
    set name eco_check_[incr count]
    drt::check_drc -box $edges -output_file $tile_report.part -marker_name $name
    file rename -force $tile_report.part $tile_report
  }
  set file [open $tile_report]
  set text [read $file]
  close $file
  incr markers [regexp -all -line {^violation type} $text]
  puts -nonewline $report $text
}
close $report
file delete $::env(ECO_CHECK_REPORT).tile

# Tiles, clock and supply nets, for the comparison
set x1 [tcl::mathfunc::min {*}[lmap edges $tiles {lindex $edges 0}]]
set y1 [tcl::mathfunc::min {*}[lmap edges $tiles {lindex $edges 1}]]
set x2 [tcl::mathfunc::max {*}[lmap edges $tiles {lindex $edges 2}]]
set y2 [tcl::mathfunc::max {*}[lmap edges $tiles {lindex $edges 3}]]
set file [open $::env(ECO_CHECK_REPORT).nets w]
puts $file "box [lmap edge [list $x1 $y1 $x2 $y2] {expr {$edge / double($units)}}]"
foreach edges $tiles {
  puts $file "tile [lmap edge $edges {expr {$edge / double($units)}}]"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    puts $file "special [$net getName]"
  } elseif {[$net getSigType] eq "CLOCK"} {
    puts $file "clock [$net getName]"
  }
}
close $file
utl::info FLW 967 "$markers markers in [llength $tiles] tiles"
