set limit_ps 80.0
set clock clk_core
set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

proc fail {message} {
  puts "clock_skew: $message"
  puts "clock_skew: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting SKEW_DB ""]
set corner [setting SKEW_CORNER slow]
set sdc [setting SKEW_SDC constraints/flow.sdc]
set spef [setting SKEW_SPEF ""]
set pre_tree [setting SKEW_PRE_TREE 0]
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
if {$database eq "" || ![file isfile $database]} {
  fail "missing database '$database' (set SKEW_DB)"
}
set database [file normalize $database]
cd $root

# DESIGN
if {[file extension $database] eq ".def"} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x64.lef]
  foreach flavour {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $lefs {
    read_lef $lef
  }
  set reader read_def
} else {
  set reader read_db
}
if {[catch {$reader $database} message]} {
  fail "cannot read $database: $message"
}

# CLOCK TREE
# The tree is taken to exist when a buffer or inverter drives part of the
# clock network between the port and the registers.
set block [ord::get_db_block]
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $clock in $database"
}
set buffers 0
set gates 0
set nets [list [$port getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      incr buffers
    } else {
      continue
    }
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$buffers == 0} {
  if {!$pre_tree} {
    fail "no clock tree in $database: $clock reaches its $gates gates and the registers through no buffer\
      (run after clock tree synthesis, or set SKEW_PRE_TREE=1 for pre-tree arrivals)"
  }
  puts "note: no clock tree, so the arrivals are those of the untreed nets with placement parasitics"
}

# LIBRARIES
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
set libraries {}
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  if {![file isfile $library]} {
    fail "missing Liberty file $library"
  }
}
foreach library $libraries {
  read_liberty -corner $corner $library
}

# CONSTRAINTS AND PARASITICS
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SKEW
set pins [all_registers -clock $clock -clock_pins]
if {[llength $pins] == 0} {
  fail "no register of $clock"
}
set earliest ""
set latest ""
set unclocked {}
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$earliest eq "" || $arrival < $earliest_ps} {
    set earliest [get_full_name $pin]
    set earliest_ps $arrival
  }
  if {$latest eq "" || $arrival > $latest_ps} {
    set latest [get_full_name $pin]
    set latest_ps $arrival
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] of [llength $pins] clock pins see no rising edge of $clock, first [lindex $unclocked 0]"
}
set skew_ps [expr {$latest_ps - $earliest_ps}]
set verdict [expr {$skew_ps <= $limit_ps ? "PASS" : "FAIL"}]
puts [format "clock_skew: %d register and macro clock pins of %s at %s, %d gates, %d tree buffers" \
  [llength $pins] $clock $corner $gates $buffers]
puts [format "clock_skew: earliest %.1f ps at %s" $earliest_ps $earliest]
puts [format "clock_skew: latest %.1f ps at %s" $latest_ps $latest]
puts [format "clock_skew: skew %.1f ps, limit %.0f ps: %s" $skew_ps $limit_ps $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
