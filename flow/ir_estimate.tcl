# IR DROP ESTIMATE
# The static drop of both rails, fed at the bump points of the plan, as sign-off computes it on the routed block: the
# same layer resistances and feed points, and the power of sign-off's workload, split as sign-off reports it. It runs
# in a session without Liberty, as sign-off's does, so that every instance draws exactly the power given here.
#
# Inputs (environment). The power figures are those of a sign-off power run, in its report.json (for a new block,
# its parent's scaled to the new block's power):
#   IR_DB                   the database: after the clock tree (4_cts.odb) or later, or placed (3_place.odb), where
#                           the clock tree is made up as the tree builder would make it
#   IR_POINTS               the feed points that scripts/power_sources.py writes (rail, layer, x and y in um)
#   IR_REPORT               the report
#   IR_VOLTAGES             the stem of the solver's voltage files, STEM_VDD.csv and STEM_VSS.csv
#   IR_CELL_POWER_MW        the standard cells, clock tree included: power_mw less macro_power_mw
#   IR_CLOCK_POWER_MW       the clock tree's buffers and gates: clock_power_mw
#   IR_SEQUENTIAL_POWER_MW  the registers and latches: sequential_power_mw
#   IR_MACRO_POWER_MW       each macro's own power: macro_power_mw less the macro rule, over the macros
#   IR_MACRO_RULE_MW        what the limits' power.macro_mw adds to each macro
#   IR_CLOCK_ACTIVITY       optional: NET=FACTOR pairs, the power of a gated clock's buffers against that of a running
#                           clock's, for the clocks that the workload stops for most cycles
#   IR_POWER_FILE           optional, instead of the figures: a sign-off power table (power/instances.tsv). Each
#                           instance that it names draws its figure there (a macro plus IR_MACRO_RULE_MW), and what the
#                           table's instances that the database lacks drew goes to the made-up clock tree.
#   IR_LIMIT_PCT            optional: the limit, 2%
#   IR_MARGIN_PCT           optional: the margin below the limit from which places are listed, 0.2%
#   IR_CLOCK_SINKS          optional: the made-up trees' sinks per leaf buffer, one tree for each, "14 16 18 20 24"
#   IR_CLOCK_BUFFER         optional: the master of the made-up buffers, BUFx24_ASAP7_75t_L
#   IR_SUPPLY_V             optional: the supply, 0.7 V
#   IR_POWER_OUT            optional: a file for each instance's power as the solver gets it (name, master, x, y, W;
#                           of the first made-up tree)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(IR_REPORT) w]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    utl::error FLW 940 "ir_estimate: $name is not set"
  }
  return $default
}
set supply [setting IR_SUPPLY_V 0.7]
set tabled [expr {[setting IR_POWER_FILE none] ne "none"}]

# RESISTANCE
# Sheet resistance in ohm per square and cut resistance in ohm, as sign-off applies them. The platform gives M8 and M9
# none.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
  M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# CLOCK TREE
# At sign-off a third of the cells' power is in the clock tree: about 500 buffers of 15 to 37 uW each, at 10 to 40
# times the power density of the logic around them. Spread over all cells by area, that power lowered the drop at the
# worst buffers, which stand on the ends of rails beside the FIFO macros, by more than half. So the tree's power goes
# to its buffers: those of the database where it has a tree, else made-up ones where the tree builder would put them.
# The builder clusters each clock net's sinks in groups of about 20 within 50 um and puts a leaf buffer at each
# group's centroid, hangs each macro clock pin on a buffer of its own, and joins the leaf buffers by an H-tree that
# halves their region until a branch drives at most 15 of them, with buffers at the root and from the second level
# down. On the base's sign-off a leaf buffer of a running clock drew 15.9 uW plus 0.096 uW per um of the rectilinear
# spanning tree of its pins and 0.10 uW per pin (within 0.8 uW rms over 332 buffers), a branch buffer 8.75 uW plus
# 0.18 uW per um and 0.70 uW per pin (within 2.5 uW rms over 81), and the tree's power is shared in those ratios. The
# buffers of clocks that the workload stops for most cycles draw less, by IR_CLOCK_ACTIVITY.
#
# With the database's tree the estimate gave the base 1.66% on VDD and 1.73% on VSS at sign-off's worst instances,
# against sign-off's 1.76% and 1.75%. Where the tree is made up, the worst point depends on which buffers land on the
# few um of rail beyond the last M5 stripe beside a macro: made-up trees of 14 to 24 sinks per leaf gave the base
# 1.48% to 2.18% on VDD. So the drop is given as the mean over several made-up trees (1.75% and 1.86% on the base),
# with their range.
set branch_size 15
set clock_model {leaf {15.9 0.096 0.10} upper {8.75 0.181 0.70} macro {15.9 0.096 0.10}}
set activity [dict create]
foreach entry [setting IR_CLOCK_ACTIVITY none] {
  if {$entry ne "none"} {
    dict set activity {*}[split $entry =]
  }
}

proc activity {clock} {
  if {[dict exists $::activity $clock]} {
    return [dict get $::activity $clock]
  }
  return 1.0
}

proc buffer_weight {kind length_um pins clock} {
  lassign [dict get $::clock_model $kind] fixed per_um per_pin
  expr {[activity $clock] * ($fixed + $per_um * $length_um + $per_pin * $pins)}
}

# A tree cell is a buffer or inverter: one input, and no clock pin.
proc is_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      if {[$mterm getSigType] eq "CLOCK"} {
        return 0
      }
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc has_clock_input {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc sinks {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }
}

# A clock net has a clock pin among its sinks, or is joined to such a net by tree cells (a macro's clock pin is a
# plain signal pin in its abstract).
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach iterm [sinks $net] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] $net
        break
      }
    }
  }
}
set pending [dict values $clock_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set next {}
  foreach iterm [sinks $net] {
    if {[is_tree_cell [$iterm getInst]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend next [$input getNet]
      }
    }
  }
  foreach other $next {
    if {$other ne "NULL" && ![dict exists $clock_nets [$other getName]]} {
      dict set clock_nets [$other getName] $other
      lappend pending $other
    }
  }
}
set tree [dict create]
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
    dict set tree [[$driver getInst] getName] $net
  }
}

# Median cuts across the longer side of the points' box, into the given number of groups of equal size.
proc cut {points groups} {
  if {$groups <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set left [expr {$groups / 2}]
  set split [expr {max(1, round([llength $points] * double($left) / $groups))}]
  concat [cut [lrange $sorted 0 $split-1] $left] [cut [lrange $sorted $split end] [expr {$groups - $left}]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The length of the rectilinear spanning tree of a driver and its sinks, which the routed wire follows closely.
proc wire {from points} {
  set points [concat [list $from] $points]
  set count [llength $points]
  set reach [lrepeat $count Inf]
  set done [lrepeat $count 0]
  lset reach 0 0.0
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($next < 0 || [lindex $reach $i] < [lindex $reach $next])} {
        set next $i
      }
    }
    lset done $next 1
    set length [expr {$length + [lindex $reach $next]}]
    lassign [lindex $points $next] x y
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i]} {
        lassign [lindex $points $i] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $reach $i]} {
          lset reach $i $distance
        }
      }
    }
  }
  return $length
}

proc wire_of {net} {
  wire [center [[$net getFirstOutput] getBBox]] [lmap iterm [sinks $net] {center [$iterm getBBox]}]
}

# A tree net's clock: the net that its gate drives, above the tree's buffers.
proc clock_of {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_tree_cell [$driver getInst]]} {
    set above ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set above [$iterm getNet]
      }
    }
    if {$above eq ""} {
      break
    }
    set net $above
  }
  return [$net getName]
}

# The H-tree over the leaf buffers: a buffer at the centroid of each region at the buffered levels, driving the
# buffers of the next buffered level or the leaf buffers. Returns the positions that the level above drives.
proc branch {leaves depth levels clock} {
  if {$depth > $levels} {
    return $leaves
  }
  set below {}
  foreach half [cut $leaves [expr {min(2, [llength $leaves])}]] {
    set below [concat $below [branch $half [expr {$depth + 1}] $levels $clock]]
  }
  if {$depth == 0 || $depth >= 2 || $levels == 1} {
    set here [centroid $leaves]
    lappend ::buffers [list $here [wire $here $below] upper $clock [llength $below]]
    return [list $here]
  }
  return $below
}

# The made-up trees, one for each cluster size: tree name, then each buffer instance and its weight.
set master [[ord::get_db] findMaster [setting IR_CLOCK_BUFFER BUFx24_ASAP7_75t_L]]
if {$master eq "NULL"} {
  utl::error FLW 941 "ir_estimate: no master [setting IR_CLOCK_BUFFER BUFx24_ASAP7_75t_L] for the clock buffers"
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]
set trees {}
if {[dict size $tree] > 0} {
  lappend trees "the database's clock tree of [dict size $tree] buffers" {}
} else {
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]
  }]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach cluster_size [setting IR_CLOCK_SINKS "14 16 18 20 24"] {
    set buffers {}
    dict for {name net} $clock_nets {
      set points {}
      foreach iterm [sinks $net] {
        set point [center [$iterm getBBox]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend buffers [list $point 0.0 macro $name 1]
        } else {
          lappend points $point
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      # Groups of at most cluster_size sinks, cut further where a group spans more than 50 um.
      set groups [cut $points [expr {int(ceil([llength $points] / double($cluster_size)))}]]
      set leaves {}
      while {[llength $groups] > 0} {
        set groups [lassign $groups group]
        set xs [lmap point $group {lindex $point 0}]
        set ys [lmap point $group {lindex $point 1}]
        if {[llength $group] > 1 && max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > 50 * $dbu} {
          set groups [concat $groups [cut $group 2]]
          continue
        }
        set here [centroid $group]
        lappend buffers [list $here [wire $here $group] leaf $name [llength $group]]
        lappend leaves $here
      }
      if {[llength $leaves] > 1} {
        set levels 1
        while {[llength $leaves] > $branch_size * (1 << $levels)} {
          incr levels
        }
        branch $leaves 0 $levels $name
      }
    }

    # Each buffer stands in the row nearest to its position, on a site, within the row's ends.
    set made {}
    foreach buffer $buffers {
      lassign $buffer point length kind clock pins
      lassign $point x y
      set best ""
      foreach row $rows {
        lassign $row row_y left right orient site
        if {$right - $left < $width} {
          continue
        }
        set row_x [expr {min(max($x - $width / 2.0, $left), $right - $width)}]
        set row_x [expr {int($left + floor(($row_x - $left) / $site) * $site)}]
        set distance [expr {abs($row_y + $height / 2.0 - $y) + abs($row_x + $width / 2.0 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_x $row_y $orient]
        }
      }
      lassign $best distance row_x row_y orient
      set number [expr {[llength $made] / 2}]
      set inst [odb::dbInst_create $block $master "ir_estimate_clock_buffer_${cluster_size}_$number"]
      $inst setOrient $orient
      $inst setLocation $row_x $row_y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
          POWER { $iterm connect $vdd }
          GROUND { $iterm connect $vss }
        }
      }
      lappend made $inst [buffer_weight $kind [expr {$length / $dbu}] $pins $clock]
      puts [format "made-up clock buffer %s, %s of %s at (%.3f, %.3f), %d pins, %.0f um of wire" [$inst getName] \
        $kind $clock [expr {($row_x + $width / 2.0) / $dbu}] [expr {($row_y + $height / 2.0) / $dbu}] $pins \
        [expr {$length / $dbu}]]
    }
    lappend trees "a made-up clock tree of [expr {[llength $made] / 2}] buffers, $cluster_size sinks per leaf" $made
  }
}

# POWER
# Every macro draws its own power plus the macro rule, and the cells' power comes in sign-off's three parts. The
# clock part goes to the tree's buffers by the weights above, to the tree builder's dummy loads at 10 uW per um2 and
# to the clock gates as a leaf buffer's fixed part in proportion to their area. The sequential part goes to the
# registers and latches, the rest to all other cells, each by area: within each part the workload's activity leaves
# the density within about 3 times of the part's mean (the registers draw twice the density of the other cells).
set rule_watts [expr {[setting IR_MACRO_RULE_MW] * 1e-3}]
if {$tabled} {
  set table [dict create]
  set file [open $::env(IR_POWER_FILE)]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lindex $fields end]
  }
  close $file
} else {
  set cell_watts [expr {[setting IR_CELL_POWER_MW] * 1e-3}]
  set clock_watts [expr {[setting IR_CLOCK_POWER_MW] * 1e-3}]
  set sequential_watts [expr {[setting IR_SEQUENTIAL_POWER_MW] * 1e-3}]
  set macro_watts [expr {[setting IR_MACRO_POWER_MW] * 1e-3 + $rule_watts}]
}

proc clock_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The power of the instances other than the made-up buffers, and the clock part's weights.
set power [dict create]
set weights {clock {} sequential {} other {}}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match ir_estimate_clock_buffer_* $name]} {
    continue
  }
  if {$tabled} {
    set key [string map {\\ {}} $name]
    if {[dict exists $table $key]} {
      dict set power $name [list $inst [expr {[dict get $table $key] + ([$master isBlock] ? $rule_watts : 0.0)}]]
      dict unset table $key
      incr macros [$master isBlock]
    }
    continue
  }
  if {[$master isBlock]} {
    dict set power $name [list $inst $macro_watts]
    incr macros
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set driven ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      set driven [$iterm getNet]
    }
  }
  if {[dict exists $tree $name]} {
    # A leaf buffer drives registers or macros, a branch buffer only other buffers.
    set kind upper
    foreach iterm [sinks $driven] {
      if {![is_tree_cell [$iterm getInst]]} {
        set kind leaf
      }
    }
    dict lappend weights clock $inst [buffer_weight $kind [expr {[wire_of $driven] / $dbu}] [llength [sinks $driven]] \
      [clock_of $driven]]
  } elseif {[is_tree_cell $inst] && [set load [clock_load $inst]] ne ""} {
    dict lappend weights clock $inst [expr {[activity [clock_of $load]] * 10.0 * $area / $dbu / $dbu}]
  } elseif {[has_clock_input $master] && $driven ne ""} {
    dict lappend weights clock $inst [expr {$area / $buffer_area * [buffer_weight leaf 0.0 0 [$driven getName]]}]
  } elseif {[has_clock_input $master]} {
    dict lappend weights sequential $inst $area
  } else {
    dict lappend weights other $inst $area
  }
}
if {$tabled} {
  set missing 0.0
  dict for {name watts} $table {
    set missing [expr {$missing + $watts}]
  }
  puts $report [format "power: table %s, %d macros with %.2f mW of macro rule each%s" $::env(IR_POWER_FILE) $macros \
    [expr {$rule_watts * 1e3}] [expr {[dict size $table] == 0 ? "" : [format "; %.2f mW of %d of its instances not in\
    the database go to the made-up clock buffers" [expr {$missing * 1e3}] [dict size $table]]}]]
} else {
  set shares [dict create sequential $sequential_watts other [expr {$cell_watts - $clock_watts - $sequential_watts}]]
  foreach part {sequential other} {
    set sum 0.0
    foreach {inst weight} [dict get $weights $part] {
      set sum [expr {$sum + $weight}]
    }
    foreach {inst weight} [dict get $weights $part] {
      dict set power [$inst getName] [list $inst [expr {$weight * [dict get $shares $part] / $sum}]]
    }
    puts $report [format "power: %s %.2f mW in %d cells" $part [expr {[dict get $shares $part] * 1e3}] \
      [expr {[llength [dict get $weights $part]] / 2}]]
  }
  puts $report [format "power: clock %.2f mW in %d cells of the database's (clock gates, tree buffers and dummy\
    loads)%s" [expr {$clock_watts * 1e3}] [expr {[llength [dict get $weights clock]] / 2}] \
    [expr {[llength [lindex $trees 1]] > 0 ? " and the made-up tree's buffers" : ""}]]
  puts $report [format "power: %d macros at %.2f mW each, %.2f mW of it the macro rule" $macros \
    [expr {$macro_watts * 1e3}] [expr {$rule_watts * 1e3}]]
}
foreach {name entry} $power {
  lassign $entry inst watts
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# SOURCES
# The supply pins become plain wires and the feed points become the only pins, as in sign-off's analysis: each a
# square as wide as the strap under it, inside the strap.
set points [dict create]
set file [open $::env(IR_POINTS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 4} {
    dict lappend points [lindex $line 0] [lrange $line 1 3]
  }
}
close $file

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $pin
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set under ""
    foreach strap $straps {
      lassign $strap strap_layer left low right high
      if {$strap_layer eq $layer && $left <= $x && $x <= $right && $low <= $y && $y <= $high} {
        set under $strap
        break
      }
    }
    if {$under eq ""} {
      utl::error FLW 942 "ir_estimate: the feed point $point lies on no $net_name wire"
    }
    lassign $under strap_layer left low right high
    set side [expr {min($right - $left, $high - $low)}]
    set x [expr {min(max($x - $side / 2, $left), $right - $side)}]
    set y [expr {min(max($y - $side / 2, $low), $high - $side)}]
    odb::dbBox_create $pin [$tech findLayer $layer] $x $y [expr {$x + $side}] [expr {$y + $side}]
  }
  $pin setPlacementStatus FIRM
}

# ANALYSIS
# For each clock tree the clock part is shared out again and both rails are solved. The worst point is taken over the
# instances that draw power, as sign-off takes it over the cells and macros, and each 10 um tile keeps its worst drop.
set limit [setting IR_LIMIT_PCT 2.0]
set margin [setting IR_MARGIN_PCT 0.2]
set tile [expr {10 * $dbu}]
set results {}
set first 1
foreach {title made} $trees {
  set clock [concat [dict get $weights clock] $made]
  set loads [dict create]
  foreach {name entry} $power {
    dict set loads [string map {\\ {}} $name] 1
  }
  set listing [expr {$first && [setting IR_POWER_OUT none] ne "none" ? [open $::env(IR_POWER_OUT) w] : ""}]
  if {$tabled} {
    set clock {}
    set sum 0.0
    foreach {inst weight} $made {
      set sum [expr {$sum + $weight}]
    }
    foreach {inst weight} $made {
      lappend clock $inst [expr {$weight * $missing / $sum}]
    }
  } else {
    set sum 0.0
    foreach {inst weight} $clock {
      set sum [expr {$sum + $weight}]
    }
    set clock [concat {*}[lmap {inst weight} $clock {list $inst [expr {$weight * $clock_watts / $sum}]}]]
  }
  foreach {other_title other} $trees {
    foreach {inst weight} $other {
      psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
  }
  set total 0.0
  foreach {inst watts} $clock {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    dict set loads [string map {\\ {}} [$inst getName]] 1
  }
  if {$listing ne ""} {
    set listed [concat [lmap {name entry} $power {set entry}] [lmap {inst watts} $clock {list $inst $watts}]]
    foreach entry $listed {
      lassign $entry inst watts
      lassign [center [$inst getBBox]] x y
      puts $listing [format "%s\t%s\t%.3f\t%.3f\t%.6g" [string map {\\ {}} [$inst getName]] \
        [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $watts]
    }
    close $listing
  }
  foreach {name entry} $power {
    set total [expr {$total + [lindex $entry 1]}]
  }
  foreach {inst watts} $clock {
    set total [expr {$total + $watts}]
  }
  set found [dict create title $title total $total]
  foreach net_name {VDD VSS} {
    set voltages $::env(IR_VOLTAGES)_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $voltages
    set worst 0.0
    set worst_place ""
    set tiles [dict create]
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      if {![dict exists $loads [string map {\\ {}} [lindex $fields 0]]]} {
        continue
      }
      set drop [expr {$net_name eq "VDD" ? $supply - [lindex $fields end] : [lindex $fields end]}]
      if {$drop > $worst} {
        set worst $drop
        set worst_place [lrange $fields 0 end-1]
      }
      set key [list [expr {int([lindex $fields 3] * $dbu / $tile)}] [expr {int([lindex $fields 4] * $dbu / $tile)}]]
      if {![dict exists $tiles $key] || $drop > [lindex [dict get $tiles $key] 0]} {
        dict set tiles $key [list $drop [lindex $fields 0]]
      }
    }
    close $file
    dict set found $net_name [list $worst $worst_place $tiles]
  }
  lappend results $found
  set first 0
}

# REPORT
# One tree: its drop and worst point. Several made-up trees: the mean of their worst drops, with their range and the
# worst point of the highest; each tile's drop is its mean over the trees.
set count [llength $results]
foreach found $results {
  if {$count > 1} {
    puts $report [format "tree: %s, %.2f mW in all: VDD %.2f%% at %s, VSS %.2f%% at %s" [dict get $found title] \
      [expr {[dict get $found total] * 1e3}] \
      {*}[concat {*}[lmap net_name {VDD VSS} {
        lassign [dict get $found $net_name] worst place
        list [expr {100.0 * $worst / $supply}] $place
      }]]]
  } else {
    puts $report [format "tree: %s; %.2f mW in all" [dict get $found title] [expr {[dict get $found total] * 1e3}]]
  }
}
foreach net_name {VDD VSS} {
  set drops [lmap found $results {lindex [dict get $found $net_name] 0}]
  set mean [expr {[tcl::mathop::+ {*}$drops] / $count}]
  set highest [lindex $results [lsearch -real -exact $drops [tcl::mathfunc::max {*}$drops]]]
  if {$count > 1} {
    puts $report [format "ir_drop %s %.2f%% %.1f mV, the mean over %d made-up clock trees from %.2f%% to %.2f%%, the\
      highest at %s" $net_name [expr {100.0 * $mean / $supply}] [expr {$mean * 1e3}] $count \
      [expr {100.0 * [tcl::mathfunc::min {*}$drops] / $supply}] \
      [expr {100.0 * [tcl::mathfunc::max {*}$drops] / $supply}] \
      [lindex [dict get $highest $net_name] 1]]
  } else {
    puts $report [format "ir_drop %s %.2f%% %.1f mV at %s" $net_name [expr {100.0 * $mean / $supply}] \
      [expr {$mean * 1e3}] [lindex [dict get $highest $net_name] 1]]
  }
  set tiles [dict create]
  foreach found $results {
    dict for {key entry} [lindex [dict get $found $net_name] 2] {
      dict lappend tiles $key $entry
    }
  }
  set tight {}
  dict for {key entries} $tiles {
    set drop [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / $count}]
    if {100.0 * $drop / $supply >= $limit - $margin} {
      lappend tight [list $drop $key [lindex [lsort -real -index 0 -decreasing $entries] 0 1]]
    }
  }
  foreach entry [lsort -real -index 0 -decreasing $tight] {
    lassign $entry drop key name
    lassign $key column row
    puts $report [format "  within %.2f%% of the %.1f%% limit: %s %.2f%% in (%g, %g) to (%g, %g) um, at %s" $margin \
      $limit $net_name [expr {100.0 * $drop / $supply}] [expr {$column * 10}] [expr {$row * 10}] \
      [expr {$column * 10 + 10}] [expr {$row * 10 + 10}] $name]
  }
}

# M7 TRACKS
# Supply straps on M7 take signal tracks from the top routing layer. Over the logic only the core grid's straps do,
# which run the core's full height: the spans that they and their spacing cover.
set m7 [$tech findLayer M7]
set pitch [$m7 getPitch]
set core [$block getCoreArea]
set spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$core dy] / 2} {
        lappend spans [list [expr {[$box xMin] - [$m7 getSpacing]}] [expr {[$box xMax] + [$m7 getSpacing]}]]
      }
    }
  }
}
set covered 0
set reach -1
foreach span [lsort -integer -index 0 $spans] {
  lassign $span left right
  set left [expr {max($left, $reach)}]
  if {$right > $left} {
    incr covered [expr {$right - $left}]
    set reach $right
  }
}
puts $report [format "M7 supply straps take %.0f of %.0f tracks over the logic" [expr {double($covered) / $pitch}] \
  [expr {double([$core dx]) / $pitch}]]
close $report
puts [exec cat $::env(IR_REPORT)]
