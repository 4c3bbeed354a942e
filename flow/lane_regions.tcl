# LANE REGIONS
# Each hypothesis lane's cells are fenced into one region inward of its own three macros for placement. A region is
# an odb region with one box and a group of the lane's cells (what create_voltage_domain builds, as a physical
# cluster). Global placement places a group's cells inside its box and keeps every other cell out of it; detailed
# placement does the same, and packs a whole group from the box's edges if one of its cells cannot be placed near
# where it stands. The resizer gives its new cells no group, so detailed placement would push them out of the lanes.
#
# The file is sourced from two hooks, and acts by the hook:
# - POST_MACRO_PLACE_TCL: makes the regions, from the macros as placed.
# - PRE_DETAIL_PLACE_TCL: gives the lanes the cells that the resizer added in their bands, legalizes with the regions,
#   then removes them, so that the placed database and every later stage (clock tree buffers, ECOs) have none.
# Outside a hook the variable lane_regions_action (create, adopt, legalize or remove) chooses; without it the regions
# are made anew.
#
# Each lane's box:
# - Across the core it runs from its macros' inner edge to the horizontal middle, less half of a corridor along the
#   middle that stays outside every lane for the window bus, the minimum tree, the decision stage and the logic that
#   the lanes share (LANE_REGION_CORRIDOR, its height in um, default 21.6: at 10.8 the four-lane block's decision
#   stage missed setup by 140 ps at placement, its logic split between the corridor and the macro channels).
# - Along the row it is as wide as the lane's own cells need at the placement density (LANE_REGION_DENSITY, default
#   PLACE_DENSITY): its free area is the lane's cell area over the density. The first trial ran each box over all the
#   ground from its macros to the next macro or the core edge (lanes 0 and 2 from the FIFO's east column at 50.5 um,
#   at 33% fill), so the normalizer, the lanes' western neighbour, had no ground of its own and was pushed into the
#   corridor, the strip beside the FIFO and the pin channel between lane 0's macros.
# - Two lanes of a row meet at the shared edge of the pair in which one's last macro and the next's first stand back
#   to back, or at the middle of the channel between them. The first lane of a row grows west from that edge and the
#   last east from it, so that the ground west of the lanes is left between the FIFO and the lanes for the
#   normalizer, and the ground east of them for the minimum tree and the decision stage; a lane between two others
#   is centred between its edges, and a lane alone in its row on its macros. No box passes a macro of another unit
#   or the core edge beside its band, or the old limit of LANE_REGION_MARGIN um (default 12.5, a pin channel) past
#   its outer macro.
# - It stops at the macros: the global placer does not keep a group's cells off the macros inside its box (1,860 of
#   lane 0's cells stood on its macros in the trial with boxes over them).
# - Its edges lie on rows and on the nearest site, so that two lanes of a row share their boundary.
#
# LANE_REGION_REGISTERS=1 also fences the register port and file (u_reg_port, u_reg_file, u_reg_reset_sync and the
# logic that reaches them alone, attributed as for a lane) into a box in the south-west corner of the core, from the
# corner up to the lowest macro above it and as wide as their cells need at the same density, beside the register
# and scan pins on the south edge. It is off by default: on the four-lane block global placement's timing repair
# stopped in its first kept iteration (overflow 0.63) with RSZ-2008 ("wire step options empty") on the inverter after
# u_reg_file.tpl_lane[0] whatever the box (sized, 22 x 45 um, or the whole corner up to lane 2's macro, 67 x 45 um)
# and whether or not the group took that inverter, its buffers or the file's logic at all (with the registers alone,
# 681 cells in a 9 x 45 um box, on another inverter). Without the box placement passes, but the register file
# spreads from west of lane 2 to the corridor and the pin channel between lane 2's macros. The group is named regs
# and goes with the lanes' groups.
#
# A lane's cells are its named cells (g_lane[N].*: its registers and clock gate) and every unnamed cell whose fan-out
# reaches the registers or macros of lane N and of nothing else, or, for a cell that reaches no register, whose
# fan-in comes from lane N alone. Logic shared by lanes or with another unit stays outside the regions.

proc lane_regions_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# the register port and file as a unit of their own, numbered above every lane
set ::lane_regions_registers [lane_regions_setting LANE_REGION_REGISTERS 0]
set ::lane_regions_register_unit 16

proc lane_regions_remove {block} {
  set removed 0
  foreach group [$block getGroups] {
    if {[regexp {^(lane_\d+|regs)$} [$group getName]]} {
      odb::dbGroup_destroy $group
      incr removed
    }
  }
  foreach region [$block getRegions] {
    if {[regexp {^(lane_\d+|regs)$} [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
  return $removed
}

# Unit of each cell that decides for others: lane number, or -1 for any other unit. Cells that the walk passes
# through get "walk", physical cells "skip".
proc lane_regions_units {block unit_var} {
  upvar $unit_var unit
  set clocked_master [dict create]
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $clocked_master $master_name]} {
      set clocked 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set physical [expr {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
        || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]}]
      dict set clocked_master $master_name [list $clocked $physical]
    }
    lassign [dict get $clocked_master $master_name] clocked physical
    set name [string map {\\ ""} [$inst getName]]
    if {$physical} {
      set unit($id) skip
    } elseif {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
      set unit($id) $lane
    } elseif {$::lane_regions_registers && [regexp {^(u_reg_port|u_reg_file|u_reg_reset_sync)\.} $name]} {
      set unit($id) $::lane_regions_register_unit
    } elseif {$clocked || [$master isBlock] || [regexp {^u_\w+\.} $name]} {
      set unit($id) -1
    } else {
      set unit($id) walk
    }
  }
}

# Bit set of the units that each walked cell reaches through its outputs (forward) or inputs (backward): bit N for
# lane N, bit 30 for any other unit or a port. The walk stops at every deciding cell.
proc lane_regions_walk {edge_var port_var unit_var reach_var} {
  upvar $edge_var edges $port_var ports $unit_var unit $reach_var reach
  set other [expr {1 << 30}]
  foreach root [array names unit] {
    if {$unit($root) ne "walk" || [info exists reach($root)]} {
      continue
    }
    # Each frame: cell, its next edge index. A cell met again on the stack counts for nothing, which cuts loops.
    set stack [list [list $root 0]]
    set open($root) 1
    while {[llength $stack]} {
      lassign [lindex $stack end] id next
      set list {}
      if {[info exists edges($id)]} {
        set list $edges($id)
      }
      set descended 0
      while {$next < [llength $list]} {
        set other_id [lindex $list $next]
        incr next
        if {$unit($other_id) eq "walk" && ![info exists reach($other_id)] && ![info exists open($other_id)]} {
          lset stack end [list $id $next]
          lappend stack [list $other_id 0]
          set open($other_id) 1
          set descended 1
          break
        }
      }
      if {$descended} {
        continue
      }
      set bits [expr {[info exists ports($id)] ? $other : 0}]
      foreach other_id $list {
        set kind $unit($other_id)
        if {$kind eq "walk"} {
          if {[info exists reach($other_id)]} {
            set bits [expr {$bits | $reach($other_id)}]
          }
        } elseif {$kind eq "skip"} {
        } elseif {$kind < 0} {
          set bits [expr {$bits | $other}]
        } else {
          set bits [expr {$bits | (1 << $kind)}]
        }
      }
      set reach($id) $bits
      unset open($id)
      set stack [lrange $stack 0 end-1]
    }
  }
}

proc lane_regions_members {block} {
  lane_regions_units $block unit
  # NETLIST GRAPH
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getId]
      } else {
        lappend loads [[$iterm getInst] getId]
      }
    }
    set in_port 0
    set out_port 0
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT { set in_port 1 }
        OUTPUT { set out_port 1 }
        default { set in_port 1; set out_port 1 }
      }
    }
    foreach driver $drivers {
      lappend sinks($driver) {*}$loads
      if {$out_port} {
        set sink_ports($driver) 1
      }
    }
    foreach load $loads {
      lappend sources($load) {*}$drivers
      if {$in_port} {
        set source_ports($load) 1
      }
    }
  }
  lane_regions_walk sinks sink_ports unit forward
  lane_regions_walk sources source_ports unit backward

  # ATTRIBUTION
  set members [dict create]
  foreach inst [$block getInsts] {
    set id [$inst getId]
    set kind $unit($id)
    if {$kind eq "skip" || ([string is integer $kind] && $kind < 0)} {
      continue
    }
    if {$kind ne "walk"} {
      if {![[$inst getMaster] isBlock]} {
        dict lappend members $kind $inst
      }
      continue
    }
    set bits $forward($id)
    if {$bits == 0} {
      set bits $backward($id)
    }
    # one bit below 30: a single lane
    if {$bits > 0 && $bits < (1 << 30) && ($bits & ($bits - 1)) == 0} {
      dict lappend members [expr {int(log($bits) / log(2) + 0.5)}] $inst
    }
  }
  return $members
}

# Free area of a box: the box less the obstacles (macros and placement blockages) in it.
proc lane_regions_free {x1 y1 x2 y2 obstacles} {
  set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
  foreach corners $obstacles {
    lassign $corners bx1 by1 bx2 by2
    set dx [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set dy [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - double($dx) * $dy}]
    }
  }
  return $free
}

# Width in sites that gives a box of the band's height (y1 to y2) the free area wanted, the box growing from anchor
# x in direction dir (1 east, -1 west, 0 both ways about x), within limits lo and hi.
proc lane_regions_width {x y1 y2 dir lo hi wanted site_width obstacles} {
  set sites 1
  set last {}
  while 1 {
    set width [expr {$sites * $site_width}]
    switch -- $dir {
      1 { set x1 $x; set x2 [expr {$x + $width}] }
      -1 { set x1 [expr {$x - $width}]; set x2 $x }
      default { set x1 [expr {$x - $width / 2}]; set x2 [expr {$x1 + $width}] }
    }
    if {$x1 < $lo || $x2 > $hi} {
      return $last
    }
    set last [list $x1 $x2]
    if {[lane_regions_free $x1 $y1 $x2 $y2 $obstacles] >= $wanted} {
      return $last
    }
    incr sites
  }
}

proc lane_regions_area {members key} {
  set area 0.0
  if {[dict exists $members $key]} {
    foreach inst [dict get $members $key] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc lane_regions_create {block} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [$core xMin]
  set core_bottom [$core yMin]
  set core_right [$core xMax]
  set core_top [$core yMax]
  set site_width 0
  set row_height 0
  foreach row [$block getRows] {
    set site [$row getSite]
    if {$site_width == 0 || [$site getHeight] < $row_height} {
      set site_width [$site getWidth]
      set row_height [$site getHeight]
    }
  }
  if {$row_height == 0} {
    utl::error FLW 914 "lane regions: the block has no rows"
  }
  set corridor [lane_regions_setting LANE_REGION_CORRIDOR 21.6]
  set margin [lane_regions_setting LANE_REGION_MARGIN 12.5]
  set density [lane_regions_setting LANE_REGION_DENSITY [lane_regions_setting PLACE_DENSITY 1.0]]
  set corridor [expr {round($corridor * $micron)}]
  set margin [expr {round($margin * $micron)}]
  set middle [expr {($core_bottom + $core_top) / 2}]

  # MACROS
  # Boxes of every macro, and of each lane's macros by lane.
  set boxes {}
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      utl::error FLW 915 "lane regions: macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend boxes $corners
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_part\[(\d+)\]\.u_ram\.u_macro$} $name -> lane part]} {
      dict lappend lanes $lane $corners
    }
  }
  if {[dict size $lanes] == 0} {
    utl::error FLW 916 "lane regions: no lane macros found"
  }
  set obstacles $boxes
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # MEMBERS
  lane_regions_remove $block
  set members [lane_regions_members $block]

  # ROWS OF LANES
  set rows [dict create north {} south {}]
  foreach lane [lsort -integer [dict keys $lanes]] {
    set west $core_right
    set east $core_left
    set bottom $core_top
    set top $core_bottom
    set sides {}
    foreach corners [dict get $lanes $lane] {
      lassign $corners x1 y1 x2 y2
      set west [expr {min($west, $x1)}]
      set east [expr {max($east, $x2)}]
      set bottom [expr {min($bottom, $y1)}]
      set top [expr {max($top, $y2)}]
      lappend sides [expr {$y1 + $y2 > 2 * $middle ? "north" : "south"}]
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
      utl::error FLW 917 "lane regions: the macros of lane $lane stand on both sides of the middle"
    }
    # the macros' edge that faces the middle
    set side [lindex $sides 0]
    set inner [expr {$side eq "north" ? $bottom : $top}]
    dict lappend rows $side [list $lane $west $east $inner]
  }

  # BANDS
  set north_bottom [expr {$core_bottom + $row_height * int(ceil(double($middle + $corridor / 2 - $core_bottom) / $row_height))}]
  set south_top [expr {$core_bottom + $row_height * int(floor(double($middle - $corridor / 2 - $core_bottom) / $row_height))}]
  set bands {}
  dict for {side lane_list} $rows {
    if {![llength $lane_list]} {
      continue
    }
    set lane_list [lsort -integer -index 1 $lane_list]
    set count [llength $lane_list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $lane_list $i] lane west east inner
      if {$side eq "north"} {
        set y1 $north_bottom
        set y2 [expr {$core_bottom + $row_height * int(floor(double($inner - $core_bottom) / $row_height))}]
      } else {
        set y1 [expr {$core_bottom + $row_height * int(ceil(double($inner - $core_bottom) / $row_height))}]
        set y2 $south_top
      }
      if {$y2 - $y1 < $row_height} {
        utl::error FLW 918 "lane regions: no rows between the macros of lane $lane and the corridor"
      }
      # the nearest macros of other units, or core edges, beside the band
      set west_limit $core_left
      set east_limit $core_right
      foreach corners $boxes {
        lassign $corners bx1 by1 bx2 by2
        if {$by2 <= $y1 || $by1 >= $y2} {
          continue
        }
        if {$bx2 <= $west} {
          set west_limit [expr {max($west_limit, $bx2)}]
        } elseif {$bx1 >= $east} {
          set east_limit [expr {min($east_limit, $bx1)}]
        }
      }
      # the most that the box may span: the first trial's box
      if {$i > 0} {
        set lo [expr {([lindex $lane_list $i-1 2] + $west) / 2}]
        if {[lindex $lane_list $i-1 2] > $west} {
          utl::error FLW 926 "lane regions: the macros of lanes [lindex $lane_list $i-1 0] and $lane overlap across the row"
        }
      } else {
        set lo [expr {$west - $margin - $west_limit < $margin ? $west_limit : $west - $margin}]
      }
      if {$i < $count - 1} {
        set hi [expr {($east + [lindex $lane_list $i+1 1]) / 2}]
      } else {
        set hi [expr {$east_limit - ($east + $margin) < $margin ? $east_limit : $east + $margin}]
      }
      # an edge shared with the next lane on the nearest site, so that both lanes take the same; an outer one inward
      set lo [expr {$core_left + $site_width * ($i > 0 ? round(double($lo - $core_left) / $site_width)
        : int(ceil(double($lo - $core_left) / $site_width)))}]
      set hi [expr {$core_left + $site_width * ($i < $count - 1 ? round(double($hi - $core_left) / $site_width)
        : int(floor(double($hi - $core_left) / $site_width)))}]
      # the anchor and the direction of growth
      if {$count > 1 && $i == 0} {
        set anchor $hi
        set dir -1
      } elseif {$count > 1 && $i == $count - 1} {
        set anchor $lo
        set dir 1
      } elseif {$count > 1} {
        set anchor [expr {($lo + $hi) / 2}]
        set dir 0
      } else {
        set anchor [expr {($west + $east) / 2}]
        set dir 0
      }
      set anchor [expr {$core_left + $site_width * round(double($anchor - $core_left) / $site_width)}]
      set wanted [expr {[lane_regions_area $members $lane] / $density}]
      set span [lane_regions_width $anchor $y1 $y2 $dir $lo $hi $wanted $site_width $obstacles]
      if {![llength $span]} {
        utl::error FLW 955 "lane regions: no room for lane $lane between its limits"
      }
      lassign $span x1 x2
      lappend bands [list $lane $x1 $y1 $x2 $y2]
    }
  }

  # REGISTER PORT AND FILE
  # A box from the core's south-west corner up to the lowest macro above the corner, as wide as the cells need.
  if {$::lane_regions_registers} {
    set y2 $core_top
    set east_limit $core_right
    foreach corners $obstacles {
      lassign $corners bx1 by1 bx2 by2
      if {$by1 <= $core_bottom + $row_height} {
        set east_limit [expr {min($east_limit, $bx1)}]
      }
    }
    foreach corners $obstacles {
      lassign $corners bx1 by1 bx2 by2
      if {$bx1 < $east_limit && $by1 > $core_bottom + $row_height} {
        set y2 [expr {min($y2, $by1)}]
      }
    }
    set y2 [expr {$core_bottom + $row_height * int(floor(double($y2 - $core_bottom) / $row_height))}]
    set wanted [expr {[lane_regions_area $members $::lane_regions_register_unit] / $density}]
    set span [lane_regions_width $core_left $core_bottom $y2 1 $core_left $east_limit $wanted $site_width $obstacles]
    if {![llength $span]} {
      utl::error FLW 956 "lane regions: no room for the register port and file in the south-west corner"
    }
    lassign $span x1 x2
    lappend bands [list $::lane_regions_register_unit $x1 $core_bottom $x2 $y2]
  }

  # GROUPS
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band lane x1 y1 x2 y2
    set name [expr {$lane == $::lane_regions_register_unit ? "regs" : "lane_$lane"}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set cells 0
    if {[dict exists $members $lane]} {
      foreach inst [dict get $members $lane] {
        $group addInst $inst
        incr cells
      }
    }
    set area [lane_regions_area $members $lane]
    set free [lane_regions_free $x1 $y1 $x2 $y2 $obstacles]
    set fill [expr {$free > 0 ? $area / $free : 1.0}]
    utl::info FLW 919 [format "%s region (%.3f %.3f) (%.3f %.3f): %d cells, %.0f um2 in %.0f um2 free, %.1f%%" \
      $name [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] [expr {double($x2) / $micron}] \
      [expr {double($y2) / $micron}] $cells [expr {$area / $micron / $micron}] [expr {$free / $micron / $micron}] \
      [expr {100 * $fill}]]
    if {$fill > $density} {
      utl::error FLW 920 [format "lane regions: %s fills %.1f%% of its region, over the density %.2f" \
        $name [expr {100 * $fill}] $density]
    }
  }
}

# ADOPTION
# Detailed placement pushes every cell of no group out of a lane's box, and finds no place for one that the global
# placer left on a lane's macros or in a blocked channel beside them, where only lane rows are near (DPL-0036 in the
# trial). Each cell of no group whose middle lies in a lane's box, or which stands on a macro or placement blockage
# in the band from that box to the core edge behind its macros, joins that lane. The register port and file's group
# takes the cells of no group whose middle lies in its box.
proc lane_regions_adopt {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bands {}
  foreach group [$block getGroups] {
    if {![regexp {^(lane_\d+|regs)$} [$group getName]]} {
      continue
    }
    foreach box [[$group getRegion] getBoundaries] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {[$group getName] eq "regs"} {
        set band [list $x1 $y1 $x2 $y2]
      } elseif {$y1 + $y2 > 2 * $middle} {
        set band [list $x1 $y1 $x2 [$core yMax]]
      } else {
        set band [list $x1 [$core yMin] $x2 $y2]
      }
      lappend bands [list $group [list $x1 $y1 $x2 $y2] $band]
    }
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set adopted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach item $bands {
      lassign $item group region band
      lassign $region x1 y1 x2 y2
      set take [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
      lassign $band x1 y1 x2 y2
      if {!$take && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        foreach obstacle $obstacles {
          lassign $obstacle ox1 oy1 ox2 oy2
          if {[$box xMin] < $ox2 && [$box xMax] > $ox1 && [$box yMin] < $oy2 && [$box yMax] > $oy1} {
            set take 1
            break
          }
        }
      }
      if {$take} {
        $group addInst $inst
        dict incr adopted [$group getName]
        break
      }
    }
  }
  foreach group [lsort [dict keys $adopted]] {
    utl::info FLW 927 "lane regions: $group takes [dict get $adopted $group] cells of no group in its band"
  }
  if {[dict size $adopted] == 0} {
    utl::info FLW 927 "lane regions: no cells of no group in the lanes' bands"
  }

  # A group cell that detailed placement cannot place near where it stands makes it pack the whole group from the
  # box's edges (lane 0's cells moved 10 um on average in the trial), so every group cell outside its box moves to
  # the nearest place in it first.
  foreach item $bands {
    lassign $item group region
    lassign $region x1 y1 x2 y2
    set moved 0
    foreach inst [$group getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {min(max([$box xMin], $x1), $x2 - $width)}]
      set y [expr {min(max([$box yMin], $y1), $y2 - $height)}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $x - [$box xMin]}] [expr {$location_y + $y - [$box yMin]}]
        incr moved
      }
    }
    if {$moved} {
      utl::info FLW 930 "lane regions: $moved cells of [$group getName] moved into its box"
    }
  }
}

# LEGALIZATION
# Detailed placement with the regions and the flow's padding, after which the regions go. The flow's own detailed
# placement then finds every cell legal, and its improvement moves a cell by at most a few sites.
proc lane_regions_legalize {block} {
  lane_regions_adopt $block
  set padding [lane_regions_setting CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  utl::info FLW 925 "lane regions: legalized, [lane_regions_remove $block] lane regions removed"
}

# ACTION
proc lane_regions_hook_action {} {
  if {[info exists ::lane_regions_action]} {
    return $::lane_regions_action
  }
  if {[info level] > 0 && [lindex [info level 1] 0] eq "source_step_tcl"} {
    lassign [info level 1] -> type step
    switch -- "${type}_$step" {
      POST_MACRO_PLACE { return create }
      PRE_DETAIL_PLACE { return legalize }
      default { utl::error FLW 928 "lane regions: nothing to do from ${type}_${step}_TCL" }
    }
  }
  return create
}

switch [lane_regions_hook_action] {
  create { lane_regions_create [ord::get_db_block] }
  adopt { lane_regions_adopt [ord::get_db_block] }
  legalize { lane_regions_legalize [ord::get_db_block] }
  remove { utl::info FLW 925 "lane regions: [lane_regions_remove [ord::get_db_block]] lane regions removed" }
  default { utl::error FLW 929 "lane regions: no action [lane_regions_hook_action]" }
}
