# Each clock sink's port, root clock gate and the cell that drives its clock pin.
proc sink_branches {block} {
  set branches {}
  foreach port {clk_core clk_reg} {
    set queue [list [[$block findBTerm $port] getNet] "" ""]
    while {[llength $queue]} {
      set queue [lassign $queue net gate driver]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set below [expr {$gate eq "" ? [$inst getName] : $gate}]
        } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
          set below $gate
        } else {
          dict set branches [$inst getName] [list $port $gate $driver]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] $below [$inst getName]
          }
        }
      }
    }
  }
  return $branches
}

# Scan inputs driven straight from the QN of a flop behind the same root clock gate.
proc gate_scan_hops {block} {
  set branches [sink_branches $block]
  set hops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set scan_in [$inst findITerm SI]
    set driver [[$scan_in getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
      continue
    }
    set source [[$driver getInst] getName]
    if {![dict exists $branches $source] || ![dict exists $branches [$inst getName]]} {
      continue
    }
    if {[lindex [dict get $branches $source] 1] eq [lindex [dict get $branches [$inst getName]] 1]} {
      lappend hops [get_pins [$scan_in getName]]
    }
  }
  return $hops
}

# Brings every hold endpoint but the hops back to HOLD_SLACK_MARGIN. Hop buffers take load off QN pins that also feed
# logic, and so speed up that logic.
proc repair_hold_without_hops {hops} {
  set_false_path -hold -to $hops
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_path_exceptions -hold -to $hops
}
