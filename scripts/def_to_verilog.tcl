#!/usr/bin/env tclsh
# Netlist from a layout DEF

if {![namespace exists ::ord]} {
  lassign $argv def_file netlist
  if {$netlist eq ""} {
    puts stderr "usage: def_to_verilog.tcl LAYOUT_DEF NETLIST"
    exit 2
  }
  if {![file exists $def_file]} {
    puts "FAIL $def_file is missing"
    exit 1
  }
  set ::env(NETLIST_DEF) [file normalize $def_file]
  set ::env(NETLIST_OUT) [file normalize $netlist]
  file mkdir [file dirname $::env(NETLIST_OUT)]
  set status [catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]
  exit [expr {$status ? 1 : 0}]
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT)"
