#!/usr/bin/env tclsh
# Floorplan and scan check

# Start again inside the layout tool
# The tool passes no arguments to its script, so this shell hands them over in the environment.
if {![namespace exists ::ord]} {
  lassign $argv placed_def config_file
  if {$placed_def eq ""} {
    puts stderr "usage: check_floorplan.tcl PLACED_DEF \[FLOW_CONFIG\]"
    exit 2
  }
  set ::env(PLACED_DEF) [file normalize $placed_def]
  if {![info exists ::env(FLOORPLAN_DEF)]} {
    set ::env(FLOORPLAN_DEF) [file join [file dirname $::env(PLACED_DEF)] 2_floorplan.def]
  }
  if {$config_file ne ""} {
    set ::env(FLOW_CONFIG) [file normalize $config_file]
  }
  set status [catch {exec openroad -exit [info script] >@ stdout 2>@ stderr}]
  exit [expr {$status ? 1 : 0}]
}

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set config_file $project/flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config_file $::env(FLOW_CONFIG)
}
set failures 0

# Report one result
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# Read the flow settings, letting the environment override the file
set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??[:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER SCAN_CHAINS MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set settings $name $::env($name)
  }
  if {![dict exists $settings $name]} {
    puts "FAIL setting $name is missing"
    exit 1
  }
}
foreach def_file [list $floorplan_def $placed_def] {
  if {![file exists $def_file]} {
    puts "FAIL $def_file is missing"
    exit 1
  }
}
# Load a layout
proc load_layout {def_file} {
  global platform
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  if {[llength [[ord::get_db] getLibs]] == 0} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
  }
  puts "Reading $def_file"
  read_def $def_file
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# Sum cell and macro area over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
}

# Check the floorplan utilization
set block [load_layout $floorplan_def]
set floorplan_utilization [utilization $block]
check {abs($floorplan_utilization - 62.0) <= 1.0} [format "floorplan utilization %.1f%% (62%% within 1 point)" $floorplan_utilization]

# Check the placed utilization
set block [load_layout $placed_def]
set placed_utilization [utilization $block]
check {$placed_utilization >= 61.0 && $placed_utilization <= 67.0} [format "placed utilization %.1f%% (at most 5 points over 62%%)" $placed_utilization]

# Check the outline against the settings
set die [$block getDieArea]
set core [$block getCoreArea]
set die_um [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_um [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set outline_matches 1
foreach actual [concat $die_um $core_um] wanted [concat [dict get $settings DIE_AREA] [dict get $settings CORE_AREA]] {
  if {abs($actual - $wanted) > 0.001} {
    set outline_matches 0
  }
}
check $outline_matches "die $die_um and core $core_um match the settings"
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 4.0) <= 0.04} [format "die aspect ratio %.3f (4:1 within 1%%)" $aspect]

# Sort the SRAMs by unit
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set buffer_macros {}
set result_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_buffer* [$inst getName]]} {
    lappend buffer_macros $inst
  } elseif {[string match u_report* [$inst getName]]} {
    lappend result_macros $inst
  }
}
check {[llength $buffer_macros] == 16 && [llength $result_macros] == 2} "16 buffer and 2 result SRAMs ([llength $buffer_macros] and [llength $result_macros])"

# Check every SRAM for place, grid, track and edge
set macro_problems {}
foreach inst [concat $buffer_macros $result_macros] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend macro_problems "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_problems "$name is not fixed"
  }
  set pin [$inst findITerm {rd_out[0]}]
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_y - 12) % 48 != 0} {
    lappend macro_problems "$name has its pins off the M4 tracks"
  }
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  set south_gap [expr {[$box yMin] - [$core yMin]}]
  if {!(($north_gap >= 0 && $north_gap < 48) || ($south_gap >= 0 && $south_gap < 48))} {
    lappend macro_problems "$name is not flush with the north or south core edge"
  }
}
check {[llength $macro_problems] == 0} "SRAMs inside the core, fixed, on the M4 tracks and flush with an edge [join $macro_problems {; }]"

# Check the buffer columns
# Columns are paired west to east, the west column MY and the east column R0 across an 8 um channel.
set columns {}
foreach inst $buffer_macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
set column_problems {}
if {[llength $column_x] != 8} {
  lappend column_problems "[llength $column_x] columns"
} else {
  for {set index 0} {$index < 8} {incr index} {
    set stack [dict get $columns [lindex $column_x $index]]
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[llength $stack] != 2} {
      lappend column_problems "column $index holds [llength $stack] SRAMs"
    }
    foreach inst $stack {
      if {[$inst getOrient] ne $wanted} {
        lappend column_problems "[$inst getName] is [$inst getOrient], not $wanted"
      }
    }
  }
  for {set pair 0} {$pair < 4} {incr pair} {
    set west_right [[[lindex [dict get $columns [lindex $column_x [expr {2 * $pair}]]] 0] getBBox] xMax]
    set east_left [lindex $column_x [expr {2 * $pair + 1}]]
    set channel [microns [expr {$east_left - $west_right}]]
    if {$channel < 7.9 || $channel > 8.2} {
      lappend column_problems "pair $pair channel is $channel um"
    }
  }
  set buffer_west [microns [lindex $column_x 0]]
  set buffer_east [microns [[[lindex [dict get $columns [lindex $column_x 7]] 0] getBBox] xMax]]
  if {$buffer_west - $core_left > 15.0 || $buffer_east - $core_left > 190.0} {
    lappend column_problems "buffer spans $buffer_west to $buffer_east um"
  }
}
check {[llength $column_problems] == 0} "buffer columns in mirrored pairs across 8 um channels [join $column_problems {; }]"

# Check the result column
set result_problems {}
foreach inst $result_macros {
  if {[$inst getOrient] ne "R0"} {
    lappend result_problems "[$inst getName] is [$inst getOrient]"
  }
  if {$core_right - [microns [[$inst getBBox] xMin]] > 70.0} {
    lappend result_problems "[$inst getName] lies west of the east 70 um"
  }
}
check {[llength $result_problems] == 0} "result SRAMs in the east 70 um with pins facing west [join $result_problems {; }]"

# Check the keep-outs around the SRAMs
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * 1000)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * 1000)}]
set keepouts {}
foreach inst [concat $buffer_macros $result_macros] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "no cell inside an SRAM keep-out ($intruders found)"

# Check the pin sides and layers
set west_pattern {^(clk|rst_n|est_\w+|scan_en|scan_mode|scan_in\[\d+\])(\[\d+\])?$}
set east_pattern {^(rpt_\w+|cfg_\w+|scan_out\[\d+\])(\[\d+\])?$}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order [dict get $settings MAX_ROUTING_LAYER]]
set pin_problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_problems "$name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {[lsearch $layer_order $layer] > $top_index} {
      lappend pin_problems "$name is on $layer"
    }
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } else {
      set side other
    }
  }
  if {[regexp $west_pattern $name]} {
    set wanted west
  } elseif {[regexp $east_pattern $name]} {
    set wanted east
  } else {
    set wanted none
  }
  if {$side ne $wanted} {
    lappend pin_problems "$name is on the $side edge, not $wanted"
  }
}
check {[llength $pin_problems] == 0} "$pin_count signal pins on their edges and layers [join [lrange $pin_problems 0 9] {; }]"
check {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} "signals routed up to [dict get $settings MAX_ROUTING_LAYER] (M7 at most)"

# Find what drives a net, looking past repeaters
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc source_of {net {through_gates 0}} {
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    if {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [regexp {^ICG} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list cell $driver]
    }
  }
  return {none {}}
}
proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet] 1] kind object
  return [expr {$kind eq "port" ? $object : "none"}]
}

# Check that only the reset synchronizers keep plain flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^DFF} $master_name]} {
    lappend plain $inst
  }
}
set plain_names {}
foreach inst $plain {
  lassign [source_of [[$inst findITerm D] getNet]] kind object
  if {$kind eq "port" && [regexp {rst_n$} $object]} {
    continue
  }
  if {$kind eq "cell" && [lsearch $plain $object] >= 0} {
    continue
  }
  lappend plain_names [$inst getName]
}
check {[llength $plain] == 4 && [llength $plain_names] == 0} "[dict size $scan_flops] scan flops, plain flops only in the reset synchronizers ([llength $plain] plain [join $plain_names { }])"

# Tell synchronizer first stages
proc is_first_stage {inst} {
  if {[regexp {stage1} [$inst getName]]} {
    return 1
  }
  lassign [source_of [[$inst findITerm D] getNet]] kind object
  if {$kind eq "port"} {
    return [regexp {rst_n} $object]
  }
  if {$kind eq "cell" && [regexp {^(DFF|SDF)} [[$object getMaster] getName]]} {
    return [expr {[clock_of $object] ne [clock_of $inst]}]
  }
  return 0
}

# Follow a scan net past repeaters to the next scan input or scan output
# Each link also counts the inverters passed on the way.
proc next_links {net} {
  set links {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry current inverters
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend links [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list flop $inst $inverters]
      } elseif {[is_repeater $inst]} {
        set inverting [regexp {INV} [[$inst getMaster] getName]]
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverters + $inverting}]]
      }
    }
  }
  return $links
}

# Trace every chain from its scan input
set chain_count [dict get $settings SCAN_CHAINS]
set lengths {}
set chained {}
set chain_problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] is missing"
    lappend lengths 0
    continue
  }
  set wanted_clock [expr {$chain == $chain_count - 1 ? "cfg_clk" : "clk"}]
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set last NULL
  set ending ""
  while 1 {
    set links [next_links $net]
    set flops [lsearch -all -inline -index 0 $links flop]
    set ports [lsearch -all -inline -index 0 $links port]
    if {[llength $flops] + [llength $ports] != 1} {
      lappend chain_problems "chain $chain branches or stops after $length flops"
      break
    }
    if {[llength $ports] == 1} {
      set ending [lindex $ports 0 1]
      incr inversions [lindex $ports 0 2]
      break
    }
    set inst [lindex $flops 0 1]
    incr inversions [expr {[lindex $flops 0 2] + 1}]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_problems "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $chain
    if {[clock_of $inst] ne $wanted_clock} {
      lappend chain_problems "chain $chain holds [$inst getName] of [clock_of $inst]"
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends at $ending"
  }
  if {$inversions % 2} {
    lappend chain_problems "chain $chain inverts its data"
  }
  if {$last ne "NULL" && [is_first_stage $last]} {
    lappend chain_problems "chain $chain ends on synchronizer first stage [$last getName]"
  }
  puts "Chain $chain: $length flops on $wanted_clock, last [expr {$last eq "NULL" ? "none" : [$last getName]}]"
}
check {[llength $chain_problems] == 0} "$chain_count chains from scan_in to scan_out in one clock domain each, none inverting [join [lrange $chain_problems 0 9] {; }]"
check {[dict size $chained] == [dict size $scan_flops]} "every scan flop on a chain ([dict size $chained] of [dict size $scan_flops])"
set core_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
check {$longest - $shortest <= 1 + $longest / 100} "clk chains balanced ($shortest to $longest flops)"

# Check the scan enable tree
set scan_enable_loads 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets current]
  set fanout 0
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr scan_enable_loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
check {$scan_enable_loads >= [dict size $scan_flops] && $widest <= 64} "scan_en reaches $scan_enable_loads SE pins through buffers, largest fanout $widest (64 at most)"

# Give the verdict
if {$failures > 0} {
  puts "Floorplan check failed: $failures checks"
  exit 1
}
puts "Floorplan check passed"
