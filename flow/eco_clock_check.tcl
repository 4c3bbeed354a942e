# CHECK AGAINST THE HELD CLOCK WIRES
# The router does not apply every rule against the clock wires that it held as special wiring, so the checker reads
# the routed database with those wires back as regular wires and the non-default rules in place. It runs on the
# box of the routed nets, once on the start and once on the result, and scripts/eco_clock_check.py compares the two.
# The box is checked in tiles of 25 um: over the whole box of ECO B (95 by 137 um) the checker took up to 45 GB,
# and a tile takes 5 GB and 10 s.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_CHECK_BOX)]
set box [string trim [read $file]]
close $file
if {[llength $box] != 4} {
  utl::error FLW 966 "no box of routed nets in $::env(ECO_CHECK_BOX)"
}
set units [$block getDbUnitsPerMicron]
set margin [expr {2 * $units}]
set tile [expr {25 * $units}]
lassign $box x1 y1 x2 y2
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]

# TILES
set report [open $::env(ECO_CHECK_REPORT) w]
set tiles {}
set markers 0
for {set x $x1} {$x < $x2} {incr x $tile} {
  for {set y $y1} {$y < $y2} {incr y $tile} {
    set edges [list $x $y [expr {min($x + $tile, $x2)}] [expr {min($y + $tile, $y2)}]]
    set name eco_check_[llength $tiles]
    drt::check_drc -box $edges -output_file $::env(ECO_CHECK_REPORT).tile -marker_name $name
    incr markers [[$block findMarkerCategory $name] getMarkerCount]
    set file [open $::env(ECO_CHECK_REPORT).tile]
    puts -nonewline $report [read $file]
    close $file
    lappend tiles $edges
  }
}
close $report
file delete $::env(ECO_CHECK_REPORT).tile

# Tiles, clock and supply nets, for the comparison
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
