# CHECK AGAINST THE HELD CLOCK WIRES
# The router does not apply every rule against the clock wires that it held as special wiring, so the checker reads
# the routed database with those wires back as regular wires and the non-default rules in place. It runs on the
# box of the routed nets, once on the start and once on the result, and flow/eco_clock_check.py compares the two.
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_CHECK_BOX)]
set box [string trim [read $file]]
close $file
if {[llength $box] != 4} {
  utl::error FLW 966 "no box of routed nets in $::env(ECO_CHECK_BOX)"
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT) -marker_name eco_check

# Clock nets and the box, for the comparison
set file [open $::env(ECO_CHECK_REPORT).nets w]
puts $file "box [lmap edge $box {expr {$edge / double([$block getDbUnitsPerMicron])}}]"
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $file "clock [$net getName]"
  }
}
close $file
utl::info FLW 967 "[[$block findMarkerCategory eco_check] getMarkerCount] markers in the box"
