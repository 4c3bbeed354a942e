# A hop between two clock gates' subtrees carries their latency difference, with the clock derate on both, into hold.
# The chains are therefore stitched again once the tree exists, neighbours sharing a leaf buffer where they can. Chain
# lengths and ports stay as flow/scan_stitch.tcl made them, and the lockup latch moves to chain 0's first clk_core flop.
source flow/scan_hops.tcl
set block [ord::get_db_block]
set chains 16

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Orders items, each {x y payload}, along a serpentine of horizontal bands over their own extent.
proc serpentine {items bands} {
  set low_y [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
  set high_y [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
  set height [expr {max(1.0, $high_y - $low_y + 1)}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {min($bands - 1, int(($y - $low_y) * $bands / $height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc hop_length {block} {
  set length 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set length [expr {$length + abs($x - $driver_x) + abs($y - $driver_y)}]
  }
  return [ord::dbu_to_microns $length]
}
set stitched_length [hop_length $block]

# FLOPS BY BRANCH
set branches [sink_branches $block]
set reg_leaves {}
set core_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $branches [$inst getName]] port gate leaf
  if {$port eq "clk_reg"} {
    dict lappend reg_leaves $leaf $inst
  } else {
    dict lappend core_leaves $gate $leaf $inst
  }
}

proc leaf_order {flops} {
  set items [lmap inst $flops {concat [$inst getLocation] [list $inst]}]
  return [serpentine $items [expr {max(1, int(sqrt([llength $flops] / 8.0)))}]]
}

proc gate_order {leaves} {
  set leaf_items {}
  dict for {leaf flops} $leaves {
    lappend leaf_items [concat [centre $flops] [list $flops]]
  }
  set ordered {}
  foreach flops [serpentine $leaf_items [expr {max(1, int(sqrt([llength $leaf_items] / 2.0)))}]] {
    lappend ordered {*}[leaf_order $flops]
  }
  return $ordered
}

set gate_items {}
foreach gate [dict keys $core_leaves] {
  set leaves {}
  foreach {leaf inst} [dict get $core_leaves $gate] {
    dict lappend leaves $leaf $inst
  }
  set flops [concat {*}[dict values $leaves]]
  lappend gate_items [concat [centre $flops] [list $leaves]]
}
set flops [gate_order $reg_leaves]
set reg_count [llength $flops]
foreach leaves [serpentine $gate_items 3] {
  lappend flops {*}[gate_order $leaves]
}

# STITCHING
set total [llength $flops]
set shortest [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set lockup [$block findInst scan_lockup]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$shortest + ($chain < $longer)}]
  set previous [$block findNet "scan_in_${chain}_buffered"]
  foreach inst [lrange $flops $start [expr {$start + $length - 1}]] {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$chain == 0 && $inst eq [lindex $flops $reg_count]} {
      foreach term {D CLK} {
        [$lockup findITerm $term] disconnect
      }
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      $lockup setLocation {*}[$inst getLocation]
      $lockup setPlacementStatus PLACED
      set previous [[$lockup findITerm Q] getNet]
    }
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock_net
  }
  set output [[$block findInst "scan_out_${chain}_buffer"] findITerm A]
  $output disconnect
  $output connect $previous
  incr start $length
}

# DANGLING BUFFERS
# Placement's repair buffered the long first hops of the old chains, and those buffers now drive nothing.
set dangling 0
set removed_one 1
while {$removed_one} {
  set removed_one 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr dangling
    set removed_one 1
  }
}

utl::info FLW 904 [format "Scan chains stitched again by clock leaf, %d flops, %.0f um of hops against %.0f um,\
  %d buffers left without load removed" $total [hop_length $block] $stitched_length $dangling]
