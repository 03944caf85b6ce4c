# eqcheck jobs: the RTL against the synthesized netlist, then that netlist against the placed one.
# A direct job from the RTL to the placed netlist found no relation between the registers in five
# minutes, where these two take under one: the stages of synthesis lead only to its own netlist.
lassign $argv placed synthesized folder sources libraries threads budget
set folder [file normalize $folder]
set top hamburg_acq
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
set library_list "\[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"

# copy of a netlist whose scan outputs become inner wires
proc copy_without_scan_out {source target} {
  set in [open $source]
  set text [read $in]
  close $in
  regsub {(module\s+hamburg_acq\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text
  regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
  set out [open $target w]
  puts -nonewline $out $text
  close $out
}

proc write_job {file lines} {
  set job [open $file w]
  puts $job [join $lines \n]
  close $job
}

# reference, scan outputs taken off
file delete -force $folder/synthesis $folder/placement
file mkdir $folder/synthesis/in $folder/placement/in
set lib_words {}
foreach lib $libraries { lappend lib_words --lib $lib }
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out -o $folder/synthesis/in/ref.v \
  --findings $folder/synthesis/in/ref.findings {*}$sources 2>@stderr

# an x of the reference, such as a read past the end of a table, is a free choice of synthesis
set x_findings {}
set in [open $folder/synthesis/in/ref.findings]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { lappend x_findings $line }
}
close $in
set golden_x free
if {[llength $x_findings]} {
  set golden_x dont_care
  puts "golden_x: dont_care, for [llength $x_findings] findings of the reference:"
  foreach line $x_findings { puts "  $line" }
}

# synthesis job, with the stages as hints
copy_without_scan_out $synthesized $folder/synthesis/in/netlist.v
file copy [file join [file dirname $synthesized] stages] $folder/synthesis/in/stages
write_job $folder/synthesis/job.yaml [list \
  "input_paths:" \
  "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
  "  - \['in/netlist.v', 'in/ref.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: $library_list" \
  "mode: replace" \
  "golden_x: $golden_x" \
  "coarse_cells: true" \
  "clock: \[[join $clocks {, }]\]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "reset: {core_rst_n: 0, hresetn: 0, lane_rst_n0: 0, lane_rst_n1: 0, lane_rst_n2: 0, lane_rst_n3: 0}" \
  "reset_cycles: 4" \
  "hints: \['in/stages'\]" \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]

# placement job, register by register from the first cycle
copy_without_scan_out $synthesized $folder/placement/in/synthesized.v
copy_without_scan_out $placed $folder/placement/in/placed.v
write_job $folder/placement/job.yaml [list \
  "input_paths:" \
  "  - \['in/synthesized.v'\]" \
  "  - \['in/placed.v'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: $library_list" \
  "mode: strict" \
  "clock: \[[join $clocks {, }]\]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: report.json" \
  "log_file: eqcheck.log"]
