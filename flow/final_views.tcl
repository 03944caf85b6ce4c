# the routed design as DEF, which sign-off reads
read_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)

# routed timing at both corners, on the flow's own extraction
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FINAL_SPEF)
read_spef -corner fast $::env(FINAL_SPEF)
set stage_name [expr {[info exists ::env(STAGE_NAME)] ? $::env(STAGE_NAME) : "final"}]
source $::env(PROJECT_DIR)/flow/stage_report.tcl
