# test clock
# The tester drives every clock port from one 40 ns clock. Each port gets its own name, so that the paths
# between domains, which carry nothing while the chains shift, can be bounded as in functional mode.
foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} {
  create_clock -name test_$port -period 40.0 [get_ports $port]
  set_clock_uncertainty -setup 1.2 [get_clocks test_$port]
  set_clock_uncertainty -hold 0.05 [get_clocks test_$port]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift state
# every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester drives the resets directly
set_case_analysis 1 [get_ports test_mode]
# and holds them released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 hresetn}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports, each against the clock of its own chain
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set chain_clock [lindex {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk} $chain]
  set test_clock [at_mean_arrival test_$chain_clock]
  set_input_delay {*}$test_clock -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$test_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$test_clock -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$test_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# functional ports, held by the tester
foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival test_lane_clk$lane]
  set_input_delay {*}$lane_clock -max 10.0 [get_ports lane_word$lane*]
  set_input_delay {*}$lane_clock -min 0.0 [get_ports lane_word$lane*]
}
set core_clock [at_mean_arrival test_core_clk]
set_input_delay {*}$core_clock -max 10.0 [get_ports {phy_enable phy_restart}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {phy_enable phy_restart}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {phy_report[*] phy_report_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {phy_report[*] phy_report_valid}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set fabric_clock [at_mean_arrival test_hclk]
set_input_delay {*}$fabric_clock -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# crossings between domains
foreach lane {0 1 2 3} {
  # captured only in a capture pulse of one domain at a time, bounded as in functional mode
  set_max_delay 3.5 -ignore_clock_latency -from [get_clocks test_lane_clk$lane] -to [get_clocks test_core_clk]
  # no hold check between domains
  set_false_path -hold -from [get_clocks test_lane_clk$lane] -to [get_clocks test_core_clk]
}
# captured only in a capture pulse of one domain at a time, bounded as in functional mode
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks test_hclk] -to [get_clocks test_core_clk]
# no hold check between domains
set_false_path -hold -from [get_clocks test_hclk] -to [get_clocks test_core_clk]
# captured only in a capture pulse of one domain at a time, bounded as in functional mode
set_max_delay 3.5 -ignore_clock_latency -from [get_clocks test_core_clk] -to [get_clocks test_hclk]
# no hold check between domains
set_false_path -hold -from [get_clocks test_core_clk] -to [get_clocks test_hclk]
