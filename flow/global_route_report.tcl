# the figures that decide whether detailed routing starts
set stage_name global_route
source $::env(PROJECT_DIR)/flow/stage_report.tcl
