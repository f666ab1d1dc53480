#!/usr/bin/env tclsh
# Scan shift simulation

lassign $argv netlist chains_file work_dir
if {$work_dir eq ""} {
  puts stderr "usage: scan_shift.tcl NETLIST SCAN_CHAINS WORK_DIR"
  exit 2
}
set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL scan shift: $message"
  exit 1
}

foreach path [list $netlist $chains_file] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Count the flops of each chain
set lengths [dict create]
set chains [open $chains_file]
while {[gets $chains line] >= 0} {
  if {![regexp {^(\d+)\s+(\d+)\s+([01])\s+\S+$} $line -> chain position polarity]} {
    fail "unreadable line in $chains_file: $line"
  }
  dict incr lengths $chain
}
close $chains
set plusargs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing from $chains_file"
  }
  lappend plusargs "+length$chain=[dict get $lengths $chain]"
}
puts "Chains: [dict values $lengths]"

# Write the cell models
# The kit's flop models use primitive tables, which the simulator cannot read, so the flops come from
# the testbench folder.
source $project/scripts/cell_models.tcl
file delete -force $work_dir
file mkdir $work_dir

# Model the larger clock gates from the x1 cell's model
# The clock tree sizes the gates up to x2, and in the grade to x5, and every drive has the same function
# and pins.
set channel [open $project/sim/ICGx1_ASAP7_75t_R.sv]
set x1_model [read $channel]
close $channel
set gate_models [list $project/sim/ICGx1_ASAP7_75t_R.sv]
foreach drive {2 3 4 5} {
  set channel [open $work_dir/ICGx${drive}_ASAP7_75t_R.sv w]
  puts -nonewline $channel [regsub -all {ICGx1_} $x1_model ICGx${drive}_]
  close $channel
  lappend gate_models $work_dir/ICGx${drive}_ASAP7_75t_R.sv
}

if {[catch {write_cell_models $work_dir/cells [concat $kit_logic_models \
    [list $project/tests/own/flop_models.sv] $gate_models] 0} models]} {
  fail $models
}

# Build the simulation
puts "Building the simulation of $netlist"
set build [list verilator --binary --timing -j 4 --build-jobs 4 --top-module scan_shift_tb \
  --Mdir $work_dir/obj --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  $project/tests/own/scan_shift_tb.sv [file normalize $netlist] $project/sim/fakeram_256x64.sv {*}$models]
if {[catch {exec {*}$build > $work_dir/build.log 2>@1}]} {
  puts [exec tail -n 20 $work_dir/build.log]
  fail "the simulation did not build (log $work_dir/build.log)"
}

# Shift through every chain
puts "Running the shift"
set status [catch {exec $work_dir/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7 {*}$plusargs \
  > $work_dir/run.log 2>@1}]
set channel [open $work_dir/run.log]
set log [read $channel]
close $channel
puts -nonewline $log
if {$status || ![regexp -line {^SCAN PASS} $log]} {
  fail "see $work_dir/run.log"
}
puts "PASS scan shift: 16 chains of [join [dict values $lengths] {, }] flops repeat their input"
