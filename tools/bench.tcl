# Testbench runs in the simulator

package require json

lassign $argv design_file out_dir
if {$design_file eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh tools/bench.tcl DESIGN_JSON OUT_DIR"
  exit 2
}
set design [json::json2dict [read [open $design_file]]]
set bench [dict get $design bench]
if {$bench eq "null" || ![llength [dict get $bench files]]} {
  puts stderr "bench: $design_file names no testbench"
  exit 1
}
file mkdir $out_dir

# Collect sources and include folders
# The project's own checks bound into the bench stay out of the design description, because the sign-off
# design check counts every bind as reaching inside the design.
set sources [concat [dict get $design files] [lsort [glob -nocomplain sim/*.sv]] [dict get $bench files] \
  [lsort [glob -nocomplain tests/own/*_check.sv]]]
set includes {}
foreach folder [concat [dict get $design inc] [dict get $bench inc]] {
  lappend includes -I $folder
}
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]

# Take the bench's time unit and precision, since the clock period is a fraction of a nanosecond
set timescale {}
if {[dict exists $bench timescale]} {
  set timescale [list --timescale [dict get $bench timescale]]
}

# Run each set of plusargs
set passed 0
set failed 0
foreach plusargs [dict get $bench plusargs] {
  set name [string map {+ "" " " ,} $plusargs]
  set log $out_dir/$name.log
  puts "bench: running $plusargs"
  set command [list poppy sim --threads 4 {*}$timescale --top [dict get $bench top] {*}$includes {*}$sources \
    {*}$plusargs +period_ns=$period_ns]
  set status [catch {exec {*}$command >& $log} message]

  # Judge the run by its exit code and its last line
  set lines [split [string trim [read [set channel [open $log]]]] \n]
  close $channel
  set last [lindex $lines end]
  if {$status == 0 && $last eq "BENCH PASS" && ![llength [lsearch -all -glob $lines "BENCH FAIL*"]]} {
    incr passed
    puts "bench: $name passed"
  } else {
    incr failed
    puts "bench: $name FAILED, last line: $last (log $log)"
  }
}
puts "bench: $passed passed, $failed failed"
exit [expr {$failed > 0}]
