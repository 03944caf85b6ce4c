# Timing ECO on the routed design, on sign-off's own extraction
#
# Sign-off reads the slow corner with 12% more wire capacitance and the fast corner with 12% less than
# the typical extraction (the C_UNIT of its SPEF files), while the flow's repairs work on estimates and
# on the typical extraction. In r09 the worst core path read +0.20 ns after repair at global route,
# +0.03 ns on the flow's extraction and -0.10 ns at sign-off. This stage reads sign-off's parasitics of
# the routed design at each corner, repairs setup and then hold on them, and routes again only what the
# repair changed: cells that were there before are locked while the new and resized ones are legalized,
# and the wires of every net whose pins changed or moved are removed and routed anew.
#
# Runs in the stock flow's environment (its 'run' target), in the results folder of the variant eco,
# from 6_0_routed.odb, a copy of the routed and filled design; writes 6_1_fill.odb for the final report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set stage_name eco_before
source $::env(PROJECT_DIR)/flow/stage_report.tcl

set block [ord::get_db_block]

# placement before the repair: master and origin of every instance
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

# Margins that the repairs keep in hand on sign-off's extraction, for what the rerouted wires cost. At
# 0.05 ns the setup repair stopped at +0.050 ns on the lane crossing's bound and the rerouted design read
# +0.039 ns (run r37): the margin for setup is 0.05 ns plus twice that loss.
set ::eco_setup_margin 0.08
set ::eco_hold_margin 0.07

remove_fillers
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/capture_delay.tcl

# The repair prices area against period, and at the default it left a miss of 0.143 ns untouched on a
# routed layout with 118% of the cells' area still free (RSZ-9933, first layout of release 2.1). The few
# cells that an ECO changes cost little area, so a percent of period is given the weight of 20% of area.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin $::eco_setup_margin -verbose

# Hold of the lane words as in shift mode: there the tester holds them from the mean arrival of their lane
# clock at the registers, not 1.2 ns after the edge at the pin as in functional mode, and the flow's
# functional constraints left those paths unrepaired (run r37: shift-mode hold +0.0525 ns on lane_word3[19],
# 33 inputs of lane 3 under +0.07 ns, with lane 3's capture registers clocked 33 ps after the lane's
# mean). A lower bound is added beside the functional ones, so functional setup is timed as before. The
# margin of 0.07 ns is to keep the lane inputs at release 2.0's +0.058 ns or more after the rerouting.
foreach lane {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival lane_clk$lane] -min 0.0 -add_delay [get_ports lane_word$lane*]
}
repair_timing -hold -hold_margin $::eco_hold_margin -verbose

# only new and resized cells move when they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires and are routed anew
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 405 "ECO: $changed instances new, resized or moved; wires of $destroyed of [dict size $touched] nets removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 406 "ECO: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
