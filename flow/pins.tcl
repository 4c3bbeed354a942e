# PINS
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the pins evenly along one edge of the die, from start to end.
proc spread {pins edge layer start end} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $pins]
  set step [expr {($end - $start) / $count}]
  set position [expr {$start + $step / 2}]
  foreach pin $pins {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set block [ord::get_db_block]
# The die is square, so one middle serves both axes.
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 2}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set fifo_width [expr {2 * 16.72 + 16.0}]

# CLUSTER PORT
# On M6, which crosses the outer FIFO column: the macros block M1 to M4 only.
set cluster_pins [concat [lrange [bus clu_data 320] 0 159] clu_valid clu_ready [lrange [bus clu_data 320] 160 319]]
spread $cluster_pins west M6 [expr {$middle - 80}] [expr {$middle + 80}]

# DECISION PORT
spread [concat dec_valid dec_ready [bus dec_data 32]] east M4 [expr {$middle - 17}] [expr {$middle + 17}]

# REGISTER AND SCAN PORTS
set register_pins [concat rp_req rp_we rp_ack [bus rp_addr 8] [bus rp_wdata 32] [bus rp_rdata 32]]
set scan_pins [concat scan_en [bus scan_in 16] [bus scan_out 16]]
spread [concat $register_pins $scan_pins] south M5 [expr {$core_left + 1}] [expr {$core_left + $fifo_width - 1}]

# CLOCKS AND RESETS
spread {clk_reg rst_reg_n} south M5 [expr {$core_left + $fifo_width}] [expr {$core_left + $fifo_width + 4}]
place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$middle + 2}] 0] -force_to_die_boundary
