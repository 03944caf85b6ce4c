source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# port budgets follow the built trees, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

set stage_name cts
source $::env(PROJECT_DIR)/flow/stage_report.tcl
