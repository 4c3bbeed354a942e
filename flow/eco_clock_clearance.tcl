# CLOCK CLEARANCE FOR PLACED CELLS
# The route stage holds the frozen tree's wires (flow/eco_detailed_route.tcl), and a pin under a held clock wire on M1
# or M2 can be reached only around it. In run 15's ECO A the router left a short on M2 after ten passes between the
# net of a new cell's pin and the held leaf clknet_leaf_3_clk_min, whose M2 segment and via ran over that cell; 16 of
# the ECO's 186 new cells lay under clock shapes (run 16). A cell that an ECO places is therefore kept out of each row's stretch under a
# clock net's M1 or M2 shape (a segment, or a via from M1 or M2), widened by the clearance on either side. The
# stretches are placement blockages, one per row and run of overlapping shapes, that stand only while the cells are
# legalised. With one site of clearance the stretches take 3.6% of the core of the base (run 16).

source [file join [file dirname [info script]] eco_detailed_route.tcl]

# Row stretches under the clock wires' M1 and M2 shapes: a dict from row index to a merged list of {x1 x2}.
proc eco_clock_stretches {clearance_um} {
  set block [ord::get_db_block]
  set clearance [expr {round($clearance_um * [$block getDbUnitsPerMicron])}]
  set row [lindex [$block getRows] 0]
  set bottom [lindex [$row getOrigin] 1]
  set height [[$row getSite] getHeight]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set layer [[[eco_shape_via $shape] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ne "M1" && $layer ne "M2"} {
          continue
        }
        set first [expr {([$shape yMin] - $bottom) / $height}]
        set last [expr {([$shape yMax] - $bottom - 1) / $height}]
        for {set index $first} {$index <= $last} {incr index} {
          dict lappend spans $index [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  set merged {}
  dict for {index list} $spans {
    set runs {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x1 x2
      if {[llength $runs] > 0 && $x1 <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max([lindex $runs end 1], $x2)}]
      } else {
        lappend runs [list $x1 $x2]
      }
    }
    dict set merged $index $runs
  }
  return [list $bottom $height $merged]
}

# Placement blockages over the stretches; returns them, to be destroyed after legalisation.
proc eco_clock_blockages {clearance_um} {
  set block [ord::get_db_block]
  lassign [eco_clock_stretches $clearance_um] bottom height merged
  set blockages {}
  set area 0
  dict for {index runs} $merged {
    set y1 [expr {$bottom + $index * $height}]
    foreach span $runs {
      lassign $span x1 x2
      lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + $height}]]
      incr area [expr {($x2 - $x1) * $height}]
    }
  }
  set core [$block getCoreArea]
  set share [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  utl::info FLW 998 [format "%d placement blockages under the clock wires' M1 and M2 shapes, %.1f%% of the core" \
    [llength $blockages] $share]
  return $blockages
}

proc eco_clock_blockages_remove {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells of the list (names) that overlap a stretch; the stage fails on any after legalisation.
proc eco_clock_clearance_check {names clearance_um} {
  set block [ord::get_db_block]
  lassign [eco_clock_stretches $clearance_um] bottom height merged
  set found {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set first [expr {([$box yMin] - $bottom) / $height}]
    set last [expr {([$box yMax] - $bottom - 1) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      if {![dict exists $merged $index]} {
        continue
      }
      foreach span [dict get $merged $index] {
        lassign $span x1 x2
        if {$x1 < [$box xMax] && [$box xMin] < $x2} {
          lappend found $name
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}
