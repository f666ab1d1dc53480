# Placed timing repair

# Bar the don't-use cells in this session
if {[env_var_equals DONT_USE_EVERY_STEP 1]} {
  source $::env(LAYOUT_DIR)/dont_use.tcl
}

# Size up the scan mode's inverters and buffers that drive long wires
# scan_mode is a constant in every mode, so repair leaves its nets alone, but sign-off holds their pins
# to the library slew limit. A minimum inverter on it reached 0.76 ns at SS over 58 um.
if {[env_var_equals REPAIR_SCAN_MODE_NETS 1]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)x[0-9p]+(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> kind flavor]} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span > 20.0} {
      puts [format "Scan mode driver %s sized to %sx3 for %.1f um" [$inst getName] $kind $span]
      $inst swapMaster [[ord::get_db] findMaster ${kind}x3$flavor]
    }
  }
}

# Give every input port a buffer of its own
# Sign-off wants a buffer or pad between each switching port and its logic. In the grade, the timed global
# placement split the cfg_rst_n net and left the first synchronizer flop on the port (run W6).
if {[env_var_equals KEEP_PORT_BUFFERS 1]} {
  set block [ord::get_db_block]
  set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk cfg_clk scan_en scan_mode} || [string match scan_in* $name]} {
      continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [$first_master getName]]} {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} $name _ stem
    set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$stem"]
    set buffered [odb::dbNet_create $block "port_buffer_${stem}_net"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Port $name: buffer added before [llength $loads] loads"
  }
  detailed_placement

  # Hold each port's net to its buffer through setup repair
  # Repair rebuffered cfg_rst_n and put the synchronizer's first flop back on the port (run W10b).
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && $name ni {clk cfg_clk scan_en scan_mode} && ![string match scan_in* $name]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the worst paths with their start and end points
set report_file $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max > $report_file
report_tns >> $report_file
set report [open $report_file a]
puts $report "slack (ps)  startpoint -> endpoint"
set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
close $report
report_worst_slack -max
report_tns
