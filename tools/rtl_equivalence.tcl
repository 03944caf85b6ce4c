# eqcheck job: the RTL of a release (the golden) against the RTL of this tree (the candidate),
# in mode strict, register by register from the first frame.
# The golden is gatesyn's word-level reference of the release's RTL. The candidate is gatesyn's
# reference of this tree's RTL, lowered by Yosys's techmap to its gate cells with no optimisation,
# since eqcheck reads word cells on the golden side alone; the x of the lowered shifts' unused rows
# is set to 0, which the golden under golden_x: free must then match whatever its x holds.
# The SRAM macros are boxes of the libraries on both sides.
# A clock gate that only one side has would stay without a partner, so each library clock gate may
# stand for the enable of the registers behind it (clock_gates: as_enables).
# argv: folder, base commit, the patch that the base commit holds for its RTL or '-', patches for this
# tree's RTL or '-', sources, libraries, threads, budget (s)
lassign $argv folder base base_patch patches sources libraries threads budget
set folder [file normalize $folder]
set top hamburg_acq
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 hclk}
set library_list "\[[join [lmap lib $libraries { format '%s' $lib }] {, }]\]"

file delete -force $folder
file mkdir $folder/in $folder/base

# the release's RTL, as its commit holds it, with the commit's own patch of it (an ECO's)
exec sh -c "git archive $base rtl | tar -x -C $folder/base" 2>@stderr
if {$base_patch ne "-"} {
  exec sh -c "git show $base:$base_patch | patch -s -d $folder/base -p1" 2>@stderr
}
set base_sources {}
foreach file $sources {
  if {[file exists $folder/base/$file]} { lappend base_sources $folder/base/$file }
}

# this tree's RTL with patches, such as a planted fault that the job must find unequal
if {$patches ne "-"} {
  file mkdir $folder/revised
  file copy rtl $folder/revised/rtl
  foreach patch $patches {
    exec patch -s -d $folder/revised -p1 < $patch 2>@stderr
  }
  set sources [lmap file $sources { string cat $folder/revised/ $file }]
}

set lib_words {}
foreach lib $libraries { lappend lib_words --lib $lib }
exec gatesyn ref --top $top {*}$lib_words -o $folder/in/golden.v \
  --findings $folder/in/golden.findings {*}$base_sources 2>@stderr
exec gatesyn ref --top $top {*}$lib_words -o $folder/revised.v \
  --findings $folder/revised.findings {*}$sources 2>@stderr

# an x of either reference would need golden_x: dont_care, which this job does not take
foreach findings [list $folder/in/golden.findings $folder/revised.findings] {
  set in [open $findings]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
      puts stderr "[file tail $findings]: $line"
      exit 1
    }
  }
  close $in
}

set reads [join [lmap lib [lrange $libraries 1 end] { string cat "read_liberty -lib " $lib }] "; "]
exec yosys -q -l $folder/lower.log -p "$reads; read_verilog -icells $folder/revised.v; hierarchy -top $top; \
  techmap; setundef -zero; setattr -set keep 1 t:\$_DFF_*; opt_clean; write_verilog -noexpr -noattr $folder/in/revised.v" 2>@stderr

set job [open $folder/job.yaml w]
puts $job [join [list \
  "input_paths:" \
  "  - \['in/golden.v', 'in/golden.v.boxes'\]" \
  "  - \['in/revised.v', 'in/golden.v.boxes'\]" \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: $library_list" \
  "mode: strict" \
  "registers: paired" \
  "coarse_cells: true" \
  "fine_cells: both" \
  "clock: \[[join $clocks {, }]\]" \
  "control_rule: off" \
  "clock_gates: as_enables" \
  "constants: {scan_en: 0}" \
  "threads: $threads" \
  "budget_wall_s: $budget" \
  "report_json: report.json" \
  "log_file: eqcheck.log"] \n]
close $job
