# Four-state reset simulation of a netlist

lassign $argv netlist work_dir
if {$work_dir eq ""} {
  puts stderr "usage: tclsh tools/xstate_sim.tcl NETLIST WORK_DIR"
  exit 2
}
set project [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "FAIL four-state reset: $message"
  exit 1
}

if {![file exists $netlist]} {
  fail "$netlist is missing"
}

# Write the kit's cell models, flops and clock gate included
source $project/scripts/cell_models.tcl
file delete -force $work_dir
if {[catch {write_cell_models $work_dir/cells [concat $kit_logic_models $kit_flop_models] 1} models]} {
  fail $models
}

# Run from the unknown state, with the specify blocks off
puts "Simulating $netlist from the unknown state"
set command [list timeout 900 poppy sim --threads 4 --timescale 1ns/1ps -nospecify --top xstate_tb --seed 1 \
  $project/tests/own/xstate_tb.sv [file normalize $netlist] $project/sim/fakeram_256x64.sv {*}$models]
set status [catch {exec {*}$command > $work_dir/run.log 2>@1}]
set channel [open $work_dir/run.log]
set log [read $channel]
close $channel
puts [join [lrange [split [string trimright $log] \n] end-20 end] \n]
if {$status || ![regexp -line {^XSTATE PASS} $log]} {
  fail "see $work_dir/run.log"
}
puts "PASS four-state reset: est_ready, rpt_valid, rpt_last and cfg_ack known after reset, through idle and traffic"
