# SCAN CHAINS
# 16 chains, balanced to within one flop, each in placement order along a serpentine of 16 horizontal bands. Chain 0
# takes the clk_reg flops first and crosses to clk_core once, through a DLLx1 lockup latch clocked by the clk_reg
# side. Synchronizer first stages stay plain flops and off the chains.
set block [ord::get_db_block]
set chains 16

# Follows a clock net back through the tree and the clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  return ""
}

proc serpentine {insts bands height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int($y * $bands / $height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set reg_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk_reg { lappend reg_flops $inst }
    clk_core { lappend core_flops $inst }
    default { utl::error FLW 921 "[$inst getName] is clocked by neither clk_core nor clk_reg" }
  }
}
set height [[$block getDieArea] yMax]
set flops [concat [serpentine $reg_flops $chains $height] [serpentine $core_flops $chains $height]]
set total [llength $flops]
set shortest [expr {$total / $chains}]
set longer [expr {$total % $chains}]
if {[llength $reg_flops] >= $shortest} {
  utl::error FLW 922 "[llength $reg_flops] clk_reg flops do not fit in chain 0 of $shortest"
}

# Removes the constant that drove a scan-out port in the RTL: its tie cell and any synthesis buffer after it.
proc remove_constant {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        remove_constant $input
      }
    } else {
      utl::error FLW 924 "[$net getName] is driven by $master, not by a constant"
    }
  }
  odb::dbNet_destroy $net
}

# The flow buffers the ports before the chains exist, so every scan port gets its own buffer here, placed at the pin.
proc port_buffer {block bterm name input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

proc drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set name [string map {\[ _ \] {}} $port]
  $bterm disconnect
  set output [odb::dbNet_create $block ${name}_port]
  $bterm connect $output
  port_buffer $block $bterm ${name}_buffer $net $output
  remove_constant $old
}

proc take_port {block port} {
  set bterm [$block findBTerm $port]
  set name [string map {\[ _ \] {}} $port]
  set output [odb::dbNet_create $block ${name}_buffered]
  port_buffer $block $bterm ${name}_buffer [$bterm getNet] $output
  return $output
}

set start 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$shortest + ($chain < $longer)}]
  set previous [take_port $block "scan_in\[$chain\]"]
  set previous_port [clock_port [[[lindex $flops $start] findITerm CLK] getNet]]
  foreach inst [lrange $flops $start [expr {$start + $length - 1}]] {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$chain == 0 && [clock_port $clock_net] ne $previous_port} {
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[$inst getLocation]
      $lockup setPlacementStatus PLACED
      set previous_port clk_core
      incr lockups
    }
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock_net
  }
  drive_port $block "scan_out\[$chain\]" $previous
  incr start $length
}
utl::info FLW 923 "Scan: $chains chains of $shortest to [expr {$shortest + ($longer > 0)}] flops,\
  [llength $reg_flops] clk_reg flops, $lockups lockup latch"
