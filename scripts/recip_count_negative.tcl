#!/usr/bin/env tclsh
# Subband count check on a spoiled bench

package require json

lassign $argv design_file work_dir
if {$work_dir eq ""} {
  puts stderr "usage: recip_count_negative.tcl DESIGN_JSON WORK_DIR"
  exit 2
}

proc fail {message} {
  puts "FAIL recip count negative: $message"
  exit 1
}

# Collect the design, the bench and its checks
if {![file exists $design_file]} {
  fail "$design_file is missing"
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set sources [concat [dict get $design files] [lsort [glob -nocomplain sim/*.sv]] [dict get $bench files] \
  tests/own/recip_count_check.sv tests/own/recip_count_spoil.sv]
foreach source $sources {
  if {![file exists $source]} {
    fail "$source is missing"
  }
}

# Build the bench with the forced count, as the sign-off bench builds it
file delete -force $work_dir
file mkdir $work_dir
puts "Building the bench with a forced zero subband count"
set build [list verilator --binary --timing -j 4 --build-jobs 4 --top-module [dict get $bench top] \
  --Mdir $work_dir/obj --timescale [dict get $bench timescale] -Wno-fatal -Wno-lint -Wno-style {*}$sources]
if {[catch {exec {*}$build > $work_dir/build.log 2>@1}]} {
  puts [exec tail -n 20 $work_dir/build.log]
  fail "the bench did not build (log $work_dir/build.log)"
}

# Run the subband test, which must stop on the count check
puts "Running the subbands test"
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set status [catch {exec $work_dir/obj/V[dict get $bench top] +test=subbands +seed=11 +period_ns=$period_ns \
  > $work_dir/run.log 2>@1}]
set channel [open $work_dir/run.log]
set log [read $channel]
close $channel
if {!$status} {
  fail "the spoiled bench exited 0 (log $work_dir/run.log)"
}
if {![regexp -line {RECIP COUNT: .*} $log message]} {
  fail "the spoiled bench failed without a count check (log $work_dir/run.log)"
}
puts "PASS recip count negative: the spoiled bench stopped as expected"
puts "  $message"
