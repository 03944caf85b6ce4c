# core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 8.012 [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 0.24 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# fabric clock
create_clock -name hclk -period 14.285 [get_ports hclk]
set_clock_uncertainty -setup 0.43 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# the reset synchronizers are not bypassed in functional operation
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay 0.0 -clock core_clk [get_ports scan_en]
  # The layout flow leaves the scan enable free, so that the shift paths get hold repair. It is static in
  # operation, so it is bounded like the asynchronous resets.
  set_max_delay 3.5 -ignore_clock_latency -from [get_ports scan_en]
  # static control, so no hold check
  set_false_path -hold -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# lane words, timed at the pins against their own clock
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane -max 4.0 [get_ports lane_word$lane*]
  set_input_delay -clock lane_clk$lane -min 1.2 [get_ports lane_word$lane*]
}

# PHY controller
set phy_clock [at_mean_arrival core_clk]
set_input_delay {*}$phy_clock -max 3.6 [get_ports {phy_enable phy_restart}]
set_input_delay {*}$phy_clock -min 0.0 [get_ports {phy_enable phy_restart}]
set_output_delay {*}$phy_clock -max 3.2 [get_ports {phy_report[*] phy_report_valid}]
set_output_delay {*}$phy_clock -min 0.0 [get_ports {phy_report[*] phy_report_valid}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set ahb_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_clock -max 6.4 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 6.4 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# scan ports, each against the clock of its own chain
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set chain_clock [lindex {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} $chain]
  set scan_clock [at_mean_arrival $chain_clock]
  set_input_delay {*}$scan_clock -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_clock -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets, each counted from the edge of the clock it comes with
set reset_ports [get_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 hresetn}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock lane_clk$lane [get_ports lane_rst_n$lane]
}
set_input_delay 0.0 -clock hclk [get_ports hresetn]
# core_rst_n and hresetn are released through a two-flop reset synchronizer in every domain that they
# clear, and each lane reset is sampled by a two-flop synchronizer in its lane clock and in core_clk
set_max_delay 3.5 -ignore_clock_latency -from $reset_ports
# they change asynchronously, so no hold check
set_false_path -hold -from $reset_ports

# lane to core crossings
foreach lane {0 1 2 3} {
  # Gray write pointers pass two-flop synchronizers and the buffer entries are held data qualified by them
  set_max_delay 3.5 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  # unrelated clocks, so no hold check
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

# fabric and core crossings
# settings move by a level request and acknowledge, and the held word is stable while the request is up
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# status and acknowledges return by the same handshake
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# unrelated clocks, so no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
