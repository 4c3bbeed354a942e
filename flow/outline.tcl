# OUTLINE
# Each block's core side was fixed at its RTL freeze from the synthesized area at 46% utilization (plan, section
# Floorplan) and is set in its flow configuration. Sides are whole multiples of 1.08 um (four rows, twenty sites), and
# the die adds 1.08 um on every side.
set side $::env(OUTLINE_CORE_SIDE)
if {abs($side / 1.08 - round($side / 1.08)) > 1e-6} {
  utl::error FLW 900 "core side $side um is not a multiple of 1.08 um"
}
set margin 1.08
set die_side [expr {$side + 2 * $margin}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA) [list 0 0 $die_side $die_side]

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
}
puts [format "Outline: %.1f um2 of cells and macros, core %.2f um square, %.1f%% utilization" \
  $cell_area $side [expr {100.0 * $cell_area / ($side * $side)}]]
