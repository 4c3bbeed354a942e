# UNIT CELL COUNT
# The flow's synthesis settings with the hierarchy kept, to count cells per unit. The flow itself synthesizes flat.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_design_sources
hierarchy -check -top $::env(DESIGN_NAME)
synth -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
abc {*}$abc_args
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_unit_cells.txt stat {*}$lib_args
