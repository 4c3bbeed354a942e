# MODE CHECK
# Reads the placed block with one mode's constraints. A name that matches nothing is an error here, since OpenSTA
# only warns, and check_setup must find no clock problem or loop. The asynchronous reset pins alone may lack an input
# delay: each is bounded by set_max_delay instead.
#
# Unconstrained endpoints are judged with the flow's constraints only. In func and shift, scan_en is a constant, and
# OpenSTA passes no clock edge through a clock gate whose ENA or SE is held at 1, so it leaves the registers behind
# the always-enabled gates (func) or behind every gate (shift) untimed. Signoff times them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(CHECK_MODE)

# The flow's constraints make a missing name an error themselves.
if {$mode ne "flow"} {
  rename ::sta::sta_warn ::sta::sta_warn_lenient
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      utl::error STA $id $message
    }
    ::sta::sta_warn_lenient $id $message
  }
}
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  puts "FAIL  $mode constraints: $message"
  exit 1
}
if {$mode ne "flow"} {
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_lenient ::sta::sta_warn
}

# Runs one check_setup check and returns what it lists, less the asynchronous reset pins and the synchronizer first
# stages that they feed, which set_max_delay bounds instead.
proc listed {check} {
  utl::redirectStringBegin
  check_setup -verbose $check
  set lines [lmap line [lrange [split [string trim [utl::redirectStringEnd]] \n] 1 end] {string trim $line}]
  set allowed {^(rst_core_n|rst_reg_n|u_(core|reg)_reset_sync\.u_sync\.meta_q\S*/D)$}
  return [lsearch -all -inline -not -regexp $lines $allowed]
}

set checks {-no_input_delay -multiple_clock -no_clock -loops -generated_clocks}
if {$mode eq "flow"} {
  lappend checks -unconstrained_endpoints
}
set problems {}
foreach check $checks {
  set found [listed $check]
  if {[llength $found]} {
    puts "FAIL  $mode constraints: check_setup $check lists [llength $found]: [lrange $found 0 4]"
    lappend problems $check
  }
}
if {[llength $problems]} {
  exit 1
}
puts "PASS  $mode constraints: every name matched; check_setup [join $checks] clean"
