# clocks at their ports
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name lane_clk1 -period 8.012 [get_ports lane_clk1]
create_clock -name hclk -period 14.285 [get_ports hclk]
# propagated, so that the model's own clock tree delay counts as the flat tree does
set_propagated_clock [all_clocks]

# on-chip variation
# The models' clock-to-output arcs are written without the block's derates, so the chip's derates must scale
# them as they scale the flat block.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls as the timing views were written
set_case_analysis 0 [get_ports test_mode]

# one lane input, one AHB-Lite input and output, two PHY outputs, at the clock's edge at its port
set_input_delay 0.0 -clock lane_clk1 [get_ports {lane_word1[12]}]
set_input_delay 0.0 -clock hclk [get_ports {ahb_hwdata[3]}]
set_output_delay 0.0 -clock hclk [get_ports {ahb_hrdata[7]}]
set_output_delay 0.0 -clock core_clk [get_ports {phy_report[5] phy_report_valid}]
set_load 0.020 [get_ports {ahb_hrdata[7] phy_report[5] phy_report_valid}]
