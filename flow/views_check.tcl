proc fail {message} {
  puts "views check: $message"
  puts "views check: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
  return $path
}

set sdc [input [setting VIEWS_CHECK_SDC]]
set netlist [input [setting VIEWS_CHECK_NETLIST]]
set design [setting VIEWS_CHECK_DESIGN]

# SELF-CONTAINED
# A handed-off SDC is read on its own, so it must not pull in other files.
set stream [open $sdc]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*(source|read_sdc)\M} $line]} {
    fail "[file tail $sdc] line $line_number reads another file: [string trim $line]"
  }
}
close $stream

# LIBRARIES AND NETLIST
# The ASAP7 libraries give a warning for every timing group on an output pin.
suppress_msg 1212
foreach library [setting VIEWS_SLOW_LIBERTY] {
  if {[catch {read_liberty [input $library]} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_verilog $netlist} message]} {
  fail "cannot read $netlist: $message"
}
if {[catch {link_design $design} message] || ![sta::network_is_linked]} {
  fail "cannot link $design from $netlist: $message"
}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so every warning printed while the file is read fails it.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set printed [sta::redirect_string_end]
puts -nonewline $printed
if {$status} {
  fail "cannot read [file tail $sdc]: $message"
}
set warnings [regexp -all -line {^Warning} $printed]
if {$warnings} {
  fail "[file tail $sdc] gave $warnings warnings"
}

# CLOCKS
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "[file tail $sdc] defines no clock"
}
foreach clock $clocks {
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    fail "clock [get_name $clock] has no source in $design"
  }
  puts [format "views check: clock %-9s %8.1f ps at %s" [get_name $clock] [get_property $clock period] \
    [join [lmap source $sources {get_full_name $source}]]]
}
puts "views check: [file tail $sdc] reads cleanly against [file tail $netlist]"
puts "views check: PASS"
