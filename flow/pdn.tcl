# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 stripes, M7 straps, and an M8 and M9 mesh whose straps are the block's supply pins. Every
# via joins two neighbouring layers of the grid, so no stack leaves a landing pad on a layer between. The M7 straps
# take about 6% of the top signal layer's tracks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.42
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays between these layers break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
# Each macro draws about 6 mA through the M4 bars of its supply pins. M5 stripes cross every bar, and M6 and M7 straps
# over the macro carry the current up to the M8 mesh. M5 stays 0.12 um wide, because at 0.216 um pdngen takes the
# wide power via rule, whose M4 pads break M4.W.3 where the abstract has no metal under them. The halo is kept under
# the 0.5 um row halo, so that the core stripes still cross the last rail beside a macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.3 0.3 0.3 0.3}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.08 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.608 -spacing 0.736 -pitch 2.688 -offset 0.6
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}

# RAIL ENDS BESIDE MACROS
# The macro halos take the core M5 stripes out, so a row cut beside a macro ends its rails up to a stripe pitch past
# the last stripe, and the clock buffers that stand there set the worst drop. Where PDN_RAIL_END_STRIPES is 1, each
# row end that faces a macro gets one more stripe pair half a pitch inside the regular one, if the pair fits in the
# row. The three-lane block leaves it unset and keeps its released grid.
if {[info exists ::env(PDN_RAIL_END_STRIPES)] && $::env(PDN_RAIL_END_STRIPES)} {
  set block [ord::get_db_block]
  set core_left [[$block getCoreArea] xMin]
  # The core grid's M5 stripes above: VDD at 0.300 um from the core's edge every 5.4 um, the pair 0.312 um wide.
  set m5_pitch [ord::microns_to_dbu 5.4]
  set m5_first [expr {$core_left + [ord::microns_to_dbu 0.300]}]
  set pair [ord::microns_to_dbu 0.312]
  set near [ord::microns_to_dbu 1.0]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set extra_offsets {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {end side} [list [$box xMin] left [$box xMax] right] {
      set faces 0
      foreach macro $macro_boxes {
        lassign $macro left bottom right top
        if {[$box yMax] > $bottom && [$box yMin] < $top &&
            (($side eq "left" && abs($end - $right) <= $near) || ($side eq "right" && abs($left - $end) <= $near))} {
          set faces 1
        }
      }
      if {!$faces} {
        continue
      }
      # The last regular stripe inside the row before the end, and the stripe half a pitch past it.
      set steps [expr {($end - $m5_first) / double($m5_pitch)}]
      set regular [expr {$m5_first + ($side eq "right" ? int(floor($steps)) : int(ceil($steps))) * $m5_pitch}]
      set extra [expr {$regular + ($side eq "right" ? 1 : -1) * $m5_pitch / 2}]
      if {($side eq "right" && $extra + $pair <= $end) || ($side eq "left" && $extra >= $end)} {
        dict set extra_offsets [expr {$extra - $core_left}] 1
      }
    }
  }
  set extra_offsets [lsort -integer [dict keys $extra_offsets]]
  foreach offset $extra_offsets {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [ord::dbu_to_microns $offset]
  }
  utl::info FLW 950 "[llength $extra_offsets] M5 stripe pairs at rail ends beside macros, VDD at\
    [lmap offset $extra_offsets {format %.3f [ord::dbu_to_microns [expr {$offset + $core_left}]]}] um"
}
