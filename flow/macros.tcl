# MACROS
# The SRAMs are found by master and name. Their pins lie on the west edge in R0 and MX and on the east edge in MY and
# R180, with the clock pin at the top end in R0 and MY. The M4 pins sit 0.012 um above a multiple of 0.048 um in the
# macro, so y is rounded down to a multiple of 0.048 um, and in the orientations mirrored top to bottom to 0.024 um
# above one, to keep every pin on a track.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set sram_width 16.72
set sram_height 42.0
set fifo_channel 16.0
set stack_gap 0.96

proc place_sram {inst x y orient} {
  set offset [expr {$orient in {MX R180} ? 0.024 : 0.0}]
  set snapped_y [expr {0.048 * floor(($y - $offset) / 0.048 + 1e-6) + $offset}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $snapped_y]
  $inst setPlacementStatus FIRM
}

set fifo {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_fifo\.g_slice\[(\d+)\]\.u_ram\.u_macro$} $name -> slice]} {
    dict set fifo $slice $inst
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.g_part\[(\d+)\]\.u_ram\.u_macro$} $name -> lane part]} {
    dict set lanes $lane $part $inst
  } else {
    utl::error FLW 901 "SRAM $name belongs to no macro group"
  }
}
if {[dict size $fifo] != 5} {
  utl::error FLW 902 "found [dict size $fifo] FIFO macros, not 5"
}

# FIFO
# Slices 0 to 2 in the outer column and 3 to 4 in the inner one, both centred on the die's middle. The outer column is
# mirrored, so that both pin edges face the channel between the columns. Stacked macros stand 20 M4 pitches apart,
# because a pin 0.048 um from one macro's edge cannot keep its spacing to the M4 of an abutting one.
set middle [expr {($core_bottom + $core_top) / 2}]
set inner_left [expr {$core_left + $sram_width + $fifo_channel}]
set step [expr {$sram_height + $stack_gap}]
foreach slice {0 1 2} {
  place_sram [dict get $fifo $slice] $core_left [expr {$middle - 1.5 * $sram_height - $stack_gap + $slice * $step}] MY
}
foreach slice {3 4} {
  place_sram [dict get $fifo $slice] $inner_left [expr {$middle - $sram_height - $stack_gap / 2 + ($slice - 3) * $step}] \
    R0
}

# LANES
# The first half of the lanes stand on the north edge and the rest on the south edge, each row running from the
# FIFO region to the east edge. Neighbouring macros stand back to back in pairs, with equal pin channels between and
# beside the pairs. The north row is mirrored top to bottom, so that every clock pin lies at the end next to the
# logic and its buffer can stand in the rows there.
set lane_count [dict size $lanes]
set north_count [expr {($lane_count + 1) / 2}]
set rows [dict create north {} south {}]
foreach lane [lsort -integer [dict keys $lanes]] {
  set row [expr {$lane < $north_count ? "north" : "south"}]
  foreach part [lsort -integer [dict keys [dict get $lanes $lane]]] {
    dict lappend rows $row [dict get $lanes $lane $part]
  }
}
set row_left [expr {$inner_left + $sram_width}]
foreach row {north south} {
  set insts [dict get $rows $row]
  set pairs [expr {([llength $insts] + 1) / 2}]
  set channel [expr {($core_right - $row_left - [llength $insts] * $sram_width) / ($pairs + 1)}]
  if {$channel < 2.0} {
    utl::error FLW 903 "the $row row of [llength $insts] macros does not fit"
  }
  set y [expr {$row eq "north" ? $core_top - $sram_height : $core_bottom + 0.048}]
  set x [expr {$row_left + $channel}]
  set west_orient [expr {$row eq "north" ? "MX" : "R0"}]
  set east_orient [expr {$row eq "north" ? "R180" : "MY"}]
  foreach {west east} $insts {
    place_sram $west $x $y $west_orient
    set x [expr {$x + $sram_width}]
    if {$east ne ""} {
      place_sram $east $x $y $east_orient
      set x [expr {$x + $sram_width}]
    }
    set x [expr {$x + $channel}]
  }
}

# BLOCKAGES
# A channel under 14 um between two macros, or between a macro and the east core edge, takes no cells: it holds only
# the wires to the macro pins.
proc gap_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 > 0.01 && $x2 - $x1 < 14.0 && $y2 - $y1 > 0.01} {
    odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  }
}

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
foreach box $boxes {
  lassign $box left bottom right top
  set nearest $core_right
  foreach other $boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$other_left >= $right - 0.01 && $other_bottom < $top && $other_top > $bottom} {
      set nearest [expr {min($nearest, $other_left)}]
    }
  }
  gap_blockage $right $bottom $nearest $top
}
