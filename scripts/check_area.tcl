#!/usr/bin/env tclsh
# Outline, utilization and SLVT share

# Start again inside OpenROAD
# OpenROAD passes no arguments to its script, so they go over in the environment.
if {![namespace exists ::ord]} {
  lassign $argv layout_def netlist floorplan_def
  if {$netlist eq ""} {
    puts stderr "usage: check_area.tcl LAYOUT_DEF NETLIST \[FLOORPLAN_DEF\]"
    exit 2
  }
  if {$floorplan_def eq ""} {
    set floorplan_def [file join [file dirname $layout_def] 2_floorplan.def]
  }
  set ::env(AREA_LAYOUT_DEF) [file normalize $layout_def]
  set ::env(AREA_FLOORPLAN_DEF) [file normalize $floorplan_def]
  set ::env(AREA_NETLIST) [file normalize $netlist]
  set status [catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]
  exit [expr {$status ? 1 : 0}]
}

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc judge {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach path [list $::env(AREA_LAYOUT_DEF) $::env(AREA_FLOORPLAN_DEF) $::env(AREA_NETLIST) $project/flow/config.mk] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Read the frozen outline from the layout settings
set config [open $project/flow/config.mk]
set settings [read $config]
close $config
foreach name {DIE_AREA CORE_AREA} {
  if {![regexp -line "^export\\s+$name\\s+=\\s*(.*?)\\s*$" $settings -> value] || [llength $value] != 4} {
    fail "flow/config.mk has no $name of four numbers"
  }
  set frozen($name) $value
}

# Load the libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# Sum cells, taps and macros over the core
# Fillers and decaps are left out, so that a filled layout reads like a placed one.
proc utilization {def_file} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  puts "Reading $def_file"
  read_def $def_file
  set block [ord::get_db_block]
  set area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      set fill_area [expr {$fill_area + $cell_area}]
    } else {
      set area [expr {$area + $cell_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [list [expr {100.0 * $area / $core_area}] [expr {100.0 * [rsz::utilization]}] $area $fill_area]
}

# Check the starting utilization
lassign [utilization $::env(AREA_FLOORPLAN_DEF)] floorplan_percent
# The 1.41 GHz outline was sized to 62% from its netlist. The 1,500 MHz grade keeps that outline for its
# slot (AREA_FLOORPLAN_RULE=at_most), so its netlist must fit it at no more than 62% plus the point.
set floorplan_rule equal
if {[info exists ::env(AREA_FLOORPLAN_RULE)] && $::env(AREA_FLOORPLAN_RULE) ne ""} {
  set floorplan_rule $::env(AREA_FLOORPLAN_RULE)
}
switch -- $floorplan_rule {
  equal {
    judge {abs($floorplan_percent - 62.0) <= 1.0} [format "utilization at the floorplan %.2f%% (62%% within 1 point)" $floorplan_percent]
  }
  at_most {
    judge {$floorplan_percent <= 63.0} [format "utilization at the floorplan %.2f%% (at most 63%%, in the 1.41 GHz outline)" $floorplan_percent]
  }
  default {
    fail "AREA_FLOORPLAN_RULE '$floorplan_rule' is neither equal nor at_most"
  }
}

# Report the layout utilization
lassign [utilization $::env(AREA_LAYOUT_DEF)] layout_percent openroad_percent cell_area fill_area
puts [format "Layout: %.1f um2 of cells, taps and macros, %.1f um2 of fill" $cell_area $fill_area]
puts [format "Utilization of the layout: %.2f%% (%.2f%% by OpenROAD's own count)" $layout_percent $openroad_percent]

# Check the outline against the frozen one
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach name {die core} box [list $die_box $core_box] {
  lassign $box x0 y0 x1 y1
  puts [format "%s: %.2f x %.2f um, %.1f um2, from (%.2f, %.2f)" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {($x1 - $x0) * ($y1 - $y0)}] $x0 $y0]
}
set outline_kept 1
foreach actual [concat $die_box $core_box] wanted [concat $frozen(DIE_AREA) $frozen(CORE_AREA)] {
  if {abs($actual - $wanted) > 0.0005} {
    set outline_kept 0
  }
}
judge {$outline_kept} "die and core equal the frozen outline (die $frozen(DIE_AREA), core $frozen(CORE_AREA))"
set aspect [expr {double([$die dx]) / [$die dy]}]
judge {abs($aspect - 4.0) <= 0.04} [format "die aspect %.3f:1 (4:1 within 1%%)" $aspect]

# Count instances by threshold voltage
# Physical-only cells and macros are left out, since a netlist written from a layout holds the taps.
puts "Reading $::env(AREA_NETLIST)"
set channel [open $::env(AREA_NETLIST)]
array set count {R 0 L 0 SL 0}
set physical 0
set unread 0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)_ASAP7_75t_([A-Z]+)\s} $line -> cell flavor]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical
  } elseif {[info exists count($flavor)]} {
    incr count($flavor)
  } else {
    incr unread
  }
}
close $channel
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0 || $unread > 0} {
  fail "SLVT share: $total cells read and $unread of unknown flavor in $::env(AREA_NETLIST)"
}
set share [expr {100.0 * $count(SL) / $total}]
puts "Cells: $count(SL) SLVT, $count(L) LVT, $count(R) RVT, $physical physical only left out"
judge {$share <= 28.0} [format "SLVT share %.2f%% of %d instances (at most 28%%)" $share $total]

if {$failures > 0} {
  puts "FAIL area check: $failures items"
  exit 1
}
puts "PASS area check"
