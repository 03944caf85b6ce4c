# eqcheck job for a placed netlist with scan: reference from the RTL, netlist copy without scan outputs
lassign $argv netlist folder sources libraries
set folder [file normalize $folder]
file mkdir $folder/in
set top hamburg_acq

# reference, scan outputs taken off
set lib_words {}
foreach lib $libraries { lappend lib_words --lib $lib }
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out -o $folder/in/ref.v \
  --findings $folder/in/ref.findings {*}$sources 2>@stderr

# netlist copy: scan_out becomes an inner wire
set in [open $netlist]
set text [read $in]
close $in
regsub {(module\s+hamburg_acq\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text
regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
set out [open $folder/in/netlist.v w]
puts -nonewline $out $text
close $out

# synthesis hints
file delete -force $folder/in/stages
file copy [file join [file dirname $netlist] synth stages] $folder/in/stages

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, hclk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {core_rst_n: 0, hresetn: 0, lane_rst_n0: 0, lane_rst_n1: 0, lane_rst_n2: 0, lane_rst_n3: 0}"
puts $job "reset_cycles: 4"
puts $job "unset_registers: chosen_after_reset"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
