# Scan flop replacement

source [file join [file dirname [info script]] scan_nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "The netlist has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]

# Find the reset synchronizer flops
# Their first stage takes a reset pin and their second stage the first, and both stay plain flops.
set sources {}
foreach inst [$block getInsts] {
  if {[scan_is_flop [[$inst getMaster] getName]]} {
    dict set sources $inst [scan_source [[$inst findITerm D] getNet]]
  }
}
set keep {}
dict for {inst source} $sources {
  lassign $source kind object
  if {$kind eq "port" && [regexp {rst_n$} $object]} {
    dict set keep [$inst getName] 1
  }
}
dict for {inst source} $sources {
  lassign $source kind object
  if {$kind eq "cell" && [dict exists $keep [$object getName]]} {
    dict set keep [$inst getName] 1
  }
}
puts "Reset synchronizer flops kept: [dict size $keep]"
foreach name [lsort [dict keys $keep]] {
  puts "  $name"
}
if {[dict size $keep] != 4} {
  error "Expected two reset synchronizers of two flops each."
}

# Replace every other flop with its scan twin
# The scan flops have QN only, so a flop with Q stops the run.
set replaced {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep $name]} {
    continue
  }
  if {$inverted ne "N"} {
    error "Flop $name ($master_name) has no scan twin with the same output."
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "No scan twin for $master_name ($name)."
  }
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[scan_output_term $inst] getNet]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
  }
  dict incr replaced "$master_name -> [$scan_master getName]"
}

# Report the replacement
set total 0
foreach {pair count} $replaced {
  puts "Replaced $pair: $count"
  incr total $count
}
puts "Scan flops: $total"

# Open the clock gates in shift
# Synthesis ties the test enable of the gates it infers low, which would stop the flops behind them during shift.
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  lassign [scan_source [$test_enable getNet]] kind object
  if {$kind eq "cell" && [regexp {^TIELO} [[$object getMaster] getName]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr opened
  }
}
puts "Clock gates given scan_en: $opened"

# Read the constraints again
# Each scan flop is a new instance, so exceptions that named pins of the old flop went with it.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Time the grade with scan_en free
# With scan_en held low by case analysis, the router's timer read full-adder paths up to 36.6 ps slower
# than sign-off's timer on the same parasitics, and repair spent area on them (run T1). Sign-off times
# func the same with scan_en free, and neither times scan_en itself.
if {[env_var_equals SCAN_ENABLE_FREE 1]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

