# Test of the clock clearance of flow/eco_clock_clearance.tcl on a routed database (CLEARANCE_TEST_DB): one cell in a
# thousand is set free, every other cell is locked, and the free cells are legalised with the clearance's blockages.
# The check must find free cells under clock wires before legalisation (the bad input) and none after it, and the
# placement must pass check_placement once the blockages are removed.
source [file join [file dirname [info script]] eco_clock_clearance.tcl]
read_db $::env(CLEARANCE_TEST_DB)
set block [ord::get_db_block]
set clearance 0.054
remove_fillers
set free {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED" && [incr count] % 1000 == 0} {
    dict set free [$inst getName] 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [eco_clock_clearance_check [dict keys $free] $clearance]
puts "eco_clock_clearance_test: [dict size $free] free cells, [llength $before] under clock wires before legalisation"
set blockages [eco_clock_blockages $clearance]
detailed_placement
eco_clock_blockages_remove $blockages
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [eco_clock_clearance_check [dict keys $free] $clearance]
puts "eco_clock_clearance_test: [llength $after] under clock wires after legalisation"
check_placement
if {[llength $before] == 0 || [llength $after] > 0} {
  puts "eco_clock_clearance_test: FAIL"
  exit 1
}
puts "eco_clock_clearance_test: PASS"
