source $::env(PROJECT_DIR)/flow/spares_in.tcl
source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# port budgets follow the built trees, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sign-off wants a buffer between every port and the logic behind it. Timing repair took out the port
# buffer of phy_enable at r07, and put an inverter pair on the port's net at r08, so the port buffers from
# placement and the nets between them and their ports are kept from here on. Repair can still buffer the
# nets behind them.
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -of_objects $port]
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} continue
    set_dont_touch $cell
    set_dont_touch $net
    incr port_buffers
  }
}
utl::info FLW 404 "$port_buffers port buffers kept"

repair_timing_helper
detailed_placement
check_placement -verbose

set stage_name cts
source $::env(PROJECT_DIR)/flow/stage_report.tcl
