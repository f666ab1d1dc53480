#!/usr/bin/env tclsh
# Read-to-write latency

package require json

lassign $argv design_file work_dir
if {$work_dir eq ""} {
  puts stderr "usage: latency.tcl DESIGN_JSON WORK_DIR"
  exit 2
}
set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL latency: $message"
  exit 1
}

# Collect the RTL and the simulation models
if {![file exists $design_file]} {
  fail "$design_file is missing"
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set sources [concat [dict get $design files] [lsort [glob -nocomplain $project/sim/*.sv]]]
foreach source $sources {
  if {![file exists $source]} {
    fail "$source is missing"
  }
}

# Build the simulation
file delete -force $work_dir
file mkdir $work_dir
puts "Building the latency testbench on the RTL"
set build [list verilator --binary --timing -j 4 --build-jobs 4 --top-module latency_tb --Mdir $work_dir/obj \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $project/tests/own/latency_tb.sv {*}$sources]
if {[catch {exec {*}$build > $work_dir/build.log 2>@1}]} {
  puts [exec tail -n 20 $work_dir/build.log]
  fail "the simulation did not build (log $work_dir/build.log)"
}

# Run the matrices
puts "Running the latency testbench"
set status [catch {exec $work_dir/obj/Vlatency_tb +verilator+seed+3 > $work_dir/run.log 2>@1}]
set channel [open $work_dir/run.log]
set log [read $channel]
close $channel
puts -nonewline $log
if {$status || ![regexp -line {^LATENCY PASS: (\d+) to (\d+) cycles} $log -> shortest longest]} {
  fail "see $work_dir/run.log"
}
puts "PASS latency: buffer read to result write $longest cycles at most (380 allowed)"
