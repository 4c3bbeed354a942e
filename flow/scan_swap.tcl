# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its size and Vt, except the synchronizer first stages (meta_q of a sync_2ff, whose
# instances are named u_*sync), which stay off the chains. SE takes scan_en. Until the chains are stitched, SI takes
# the flop's own QN.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQx* $master_name]} {
    utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> size suffix]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)u_\w*sync\.meta_q} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no SDFHx${size}_$suffix for $name"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
utl::info FLW 913 "Scan flops: $swapped swapped to SDFH, $kept synchronizer first stages kept"

# The swap deleted flops that the constraints name, so the constraints are read again onto the new ones. Clearing the
# timer also drops most of its graph: nothing later in this step times a path, and the next steps read the SDC that
# this step writes.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
