# inputs from tools.mk
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# libraries, macros last
read_liberty -dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*} $::env(SYNTH_STDCELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# sources
read_rtl -top $top {*}$::env(SYNTH_RTL)

# settings
set_thread_count $::env(SYNTH_THREADS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_design_rules -same_polarity
# registers keep their names until the outline is frozen, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers

# constraints of the flow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat $out_dir/$top.v
