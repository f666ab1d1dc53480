# Equivalence of a netlist with the RTL

package require json

lassign $argv design_file netlist hints_dir out_dir
if {$design_file eq "" || $netlist eq "" || $hints_dir eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh tools/eqcheck.tcl DESIGN_JSON NETLIST HINTS_DIR OUT_DIR"
  exit 2
}
foreach path [list $design_file $netlist $hints_dir] {
  if {![file exists $path]} {
    puts stderr "eqcheck: $path is missing"
    exit 1
  }
}
set design [json::json2dict [read [open $design_file]]]
set top [dict get $design top]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]

# Work in the real folder, since the checker refuses paths through a link
set work [file normalize $out_dir]
file delete -force $work
file mkdir $work/ref $work/net
file copy $hints_dir $work/hints

# Collect the SS libraries of every threshold voltage and the SRAM
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend libraries [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
lappend libraries $lib_dir/fakeram_256x64.lib
set library_words {}
foreach library $libraries {
  lappend library_words --lib $library
}

# Write the reference without the scan outputs
puts "eqcheck: writing the reference of $top"
set includes {}
foreach folder [dict get $design inc] {
  lappend includes -I $folder
}
exec gatesyn ref --top $top {*}$library_words --remove-port scan_out --threads 4 \
  -o $work/ref/ref.v --findings $work/ref/findings.txt {*}$includes {*}[dict get $design files] >& $work/ref/ref.log

# Read the findings that need an unknown value to match anything
set golden_x free
set findings [split [string trim [read [set channel [open $work/ref/findings.txt]]]] \n]
close $channel
foreach line $findings {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
    puts "eqcheck: finding '$line', so unknown reference values match any value"
  }
}

# Copy the netlist without the scan outputs
# Scan chains drive scan_out in the netlist only, so the port becomes an inner wire.
set text [read [set channel [open $netlist]]]
close $channel
if {![regsub {,\s*scan_out\s*\)} $text ")" text] || ![regsub {output\s+\[15:0\]\s+scan_out;} $text "wire \[15:0\] scan_out;" text]} {
  puts stderr "eqcheck: no scan_out port found in $netlist"
  exit 1
}
set channel [open $work/net/$top.v w]
puts -nonewline $channel $text
close $channel

# Write the job
# Scan is held off, and with two clocks the pulse rule is off, so crossings are left to sign-off.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['ref/ref.v', 'ref/ref.v.boxes'\]"
puts $job "  - \['net/$top.v', 'ref/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
puts $job "control_rule: off"
puts $job "hints: \['hints'\]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
close $job

# Prove
puts "eqcheck: proving [file tail $netlist] against the RTL"
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts "eqcheck: FAILED with exit code $code, see $work/eqcheck.log"
  exit 1
}
puts "eqcheck: equivalent"
