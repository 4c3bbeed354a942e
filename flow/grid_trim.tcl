# GRID TRIM
# Sourced after pdngen (POST_PDN_TCL). pdngen cuts each core strap at the halos of the macros, and where two stacked
# macros leave a gap narrower than the mesh's strap pitch, a piece of core strap stays in the gap. If that piece
# overlaps a strap of the layer above or below by less than one cut, pdngen still puts a via array on the overlap,
# and the array's cuts stand outside the metal that it joins: on the four-lane derivative an M7 piece between FIFO
# slices 0 and 1 overlapped an M8 VDD strap by 4 nm, and its seven 32 nm cuts broke V7.AUX.1 (14 markers).
#
# The rule is geometric and holds for any outline, macro height and strap pitch: a grid via whose cuts do not lie
# inside both of its own metal layers' boxes is removed, and so is every strap piece that that via alone held to the
# grid (a piece with no other via on it). A grid with no such via is left as it is, so the three-lane block's grid is
# unchanged.

proc grid_trim_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grid_trim_inside {inner outer} {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}

proc grid_trim_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# 1 when one of the metals, each {layer box}, lies on the layer and overlaps the box.
proc grid_trim_meets {metals layer box} {
  foreach metal $metals {
    if {[lindex $metal 0] eq $layer && [grid_trim_overlaps [lindex $metal 1] $box]} {
      return 1
    }
  }
  return 0
}

# A via's metal boxes by layer name and its cut boxes, relative to its origin. Cached by via name.
proc grid_trim_via_shapes {via} {
  global grid_trim_shapes
  set name [$via getName]
  if {![info exists grid_trim_shapes($name)]} {
    set metals [dict create]
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT"} {
        lappend cuts [grid_trim_box $box]
      } else {
        dict lappend metals [$layer getName] [grid_trim_box $box]
      }
    }
    set grid_trim_shapes($name) [list $metals $cuts]
  }
  return $grid_trim_shapes($name)
}

# 1 when every cut lies inside one box of each metal layer of the via.
proc grid_trim_via_whole {via} {
  lassign [grid_trim_via_shapes $via] metals cuts
  foreach cut $cuts {
    dict for {layer boxes} $metals {
      set held 0
      foreach box $boxes {
        if {[grid_trim_inside $cut $box]} {
          set held 1
          break
        }
      }
      if {!$held} {
        return 0
      }
    }
  }
  return 1
}

proc grid_trim {block} {
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set removed_vias 0
  set removed_pieces 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    # every via of the net, as (layer name, absolute box) of its metals, and the broken ones
    set via_metals {}
    set broken {}
    set pieces {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend pieces $wire
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] x y
        lassign [grid_trim_via_shapes $via] metals
        set absolute {}
        dict for {layer boxes} $metals {
          foreach box $boxes {
            lassign $box x1 y1 x2 y2
            lappend absolute [list $layer [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
          }
        }
        if {[grid_trim_via_whole $via]} {
          lappend via_metals {*}$absolute
        } else {
          lappend broken [list $wire $absolute]
        }
      }
    }
    if {![llength $broken]} {
      continue
    }
    foreach item $broken {
      lassign $item wire absolute
      lassign [$wire getViaXY] x y
      utl::info FLW 940 [format "grid trim: %s via %s at (%.3f, %.3f) has cuts outside its metal, removed" \
        [$net getName] [[$wire getBlockVia] getName] [expr {$x / $micron}] [expr {$y / $micron}]]
      odb::dbSBox_destroy $wire
      incr removed_vias
      # the pieces that the broken via touched and that no whole via holds
      foreach piece $pieces {
        set layer [[$piece getTechLayer] getName]
        set box [grid_trim_box $piece]
        if {![grid_trim_meets $absolute $layer $box]} {
          continue
        }
        if {![grid_trim_meets $via_metals $layer $box]} {
          utl::info FLW 941 [format "grid trim: %s %s piece (%.3f %.3f) (%.3f %.3f) held by no other via, removed" \
            [$net getName] $layer {*}[lmap value $box {expr {$value / $micron}}]]
          set pieces [lsearch -all -inline -not -exact $pieces $piece]
          odb::dbSBox_destroy $piece
          incr removed_pieces
        }
      }
    }
  }
  utl::info FLW 942 "grid trim: $removed_vias vias with cuts outside their metal and $removed_pieces strap pieces removed"
}

grid_trim [ord::get_db_block]
