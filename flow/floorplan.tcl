source $::env(PROJECT_DIR)/flow/keepout.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
