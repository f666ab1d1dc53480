# Clock tree completion and repair

source [file join [file dirname [info script]] scan_nets.tcl]

# Even out the taps
set ::clock_estimate -placement
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Collect the clock gates fed straight from the clk tree
set gate_inputs {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[scan_source $clock_net] ne {port clk}} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend gate_inputs [list $clock_net $x $y]
}
puts "Clock gates on the clk tree: [llength $gate_inputs]"

# Drive each SRAM clock pin through a buffer from the input net of the nearest clock gate
# The buffer stands in for the gate's own delay, so the SRAM sees about the arrival of the registers
# behind that gate, which launch its inputs.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]
foreach pin $::sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best_distance -1
  foreach gate $gate_inputs {
    lassign $gate net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set source_net $net
    }
  }
  set macro_name [[$pin getInst] getName]
  regsub -all {[^A-Za-z0-9]+} $macro_name _ stem
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$stem"]
  set clock_net [odb::dbNet_create $block "clknet_sram_$stem"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set macro_box [[$pin getInst] getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - round(3 * $dbu)}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(2 * $dbu)}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked from %s, %.1f um away" $macro_name [$source_net getName] \
    [expr {$best_distance / $dbu}]]
}

# Order the scan chains by clock leaf, where the build asks for it
if {[env_var_equals SCAN_RESTITCH 1]} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival, which only the tree gives.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BLOCK_SDC)

# Leave scan_en free so that repair also sees the shift paths into SI
# Each sign-off mode holds scan_en constant, so func mode alone would leave the shift paths without hold
# repair. For the same reason sign-off never times scan_en itself, and neither does the repair.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Free the scan enable tree for slew repair
# It was fixed at placement while scan_en was a constant. Its trunk wires span up to a quarter of the
# strip, and sign-off holds their pins to the library slew limit in every mode.
# In the grade the leaves stay as built: freed, repair sized them up to x24 for their fanout alone, since
# no timed path runs through them (run W3: 158 um2 against 62 um2 as built).
# A held leaf is freed where placement has spread its loads over more than SCAN_ENABLE_LEAF_SPAN um of
# half-perimeter, since the leaves are grouped before global placement: in run W10d one leaf's loads
# spanned 108 by 62 um and its far pins read 475 ps at SS against 320 ps.
set freed_leaves 0
foreach inst [$block getInsts] {
  if {[env_var_equals SCAN_ENABLE_LEAVES_HELD 1] && [string match scan_en_leaf* [$inst getName]]} {
    set leaf_net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$leaf_net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    if {$span <= $::env(SCAN_ENABLE_LEAF_SPAN)} {
      continue
    }
    incr freed_leaves
  }
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}
if {[env_var_equals SCAN_ENABLE_LEAVES_HELD 1]} {
  puts "Scan enable leaves freed for slew repair: $freed_leaves"
}

# Hold the input ports' nets as placed
# After placement each input port drives one buffer or inverter, as sign-off requires. In the grade, repair
# at the tree moved the first flop of the cfg_rst_n synchronizer onto the port's net. A scan input drives
# its chain's first flop, whose hold only a buffer on that net can mend (run W3: -30 ps at FF).
if {[env_var_equals KEEP_PORT_BUFFERS 1]} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk cfg_clk scan_en scan_mode}
        && ![string match scan_in* [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# Repair setup and hold, then legalize
estimate_parasitics -placement
if {[info exists ::env(REPAIR_HOLD_ARGS)]} {
  repair_timing_helper {*}$::env(REPAIR_HOLD_ARGS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the stage
set stage 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

# Check the clock-pin slew in sign-off's modes and corners
set clock_slew_spef ""
source [file join [file dirname [info script]] clock_slew_check.tcl]
