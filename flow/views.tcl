set_thread_count 2

proc fail {message} {
  puts "views: $message"
  puts "views: FAIL"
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

set step [setting VIEWS_STEP]
set steps {abstract func shift slow typical fast}
if {$step ni $steps} {
  fail "step '$step' is none of [join $steps {, }]"
}
set database [input [setting VIEWS_DB]]
set spef [input [setting VIEWS_SPEF]]
set output [setting VIEWS_DIR]
if {![file isdirectory $output]} {
  fail "missing output folder $output"
}

# DESIGN
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set design [[ord::get_db_block] getName]

# ABSTRACT
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
  exit
}

# LIBRARIES
# A constraints step loads both corners, so that the port budgets of the handed-off constraints are referenced to a
# register near the mean clock arrival at both. A model step loads its own corner only, and takes func.
set constraints_step [expr {$step in {func shift}}]
set corners [expr {$constraints_step ? {slow fast} : $step}]
define_corners {*}$corners
foreach corner $corners {
  set libraries [setting VIEWS_[string toupper $corner]_LIBERTY]
  foreach library $libraries {
    if {[catch {read_liberty -corner $corner [input $library]} message]} {
      fail "cannot read $library: $message"
    }
  }
}

# PARASITICS
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree. OpenSTA only warns about a name that matches
# nothing, which is an error here.
set sdc flow/views.sdc
set ::views_mode [expr {$constraints_step ? $step : "func"}]
set ::views_model [expr {!$constraints_step}]
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_lenient
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error STA $id $message
  }
  ::sta::sta_warn_lenient $id $message
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_lenient ::sta::sta_warn
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock in $::views_mode"
}
set_propagated_clock [all_clocks]

# VIEWS
if {$constraints_step} {
  write_sdc -no_timestamp $output/${design}_$step.sdc
} else {
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$step -cell_name $design $output/${design}_$step.lib
}
