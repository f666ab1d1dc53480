# Stage figures

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report_file $::env(REPORTS_DIR)/${stage}_figures.txt
set report [open $report_file w]
puts $report "stage $stage"

# Sum the slack of failing endpoints at one corner
proc stage_slack {side corner} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format "worst %.1f ps, total %.3f ns, %d endpoints failing" $worst [expr {$total / 1000.0}] $failing]
}

# Report setup at the slow corner and hold at the fast corner
puts $report "setup slow: [stage_slack max slow]"
puts $report "hold fast: [stage_slack min fast]"

# Count cells and their area without fill and taps
set cells 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(BUF|HB|CKINV|INV)} [$master getName]]} {
    incr buffers
  }
}
puts $report [format "cells %d (buffers and inverters %d), area %.0f um2" $cells $buffers $area]

# Find the registers on port paths
set port_inputs [delete_from_list [all_inputs] [get_ports {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode}]]
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 100] {
  set pin [get_property $path startpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Measure the clock arrival at every register of clk, midway between early and late
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend register_pins $pin
  }
}
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $register_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2}]
    }
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst_offset 0.0
  set worst_register ""
  dict for {name time} $arrivals {
    if {[dict exists $port_registers $name] && abs($time - $mean) > abs($worst_offset)} {
      set worst_offset [expr {$time - $mean}]
      set worst_register $name
    }
  }
  puts $report [format "clk at %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  puts $report [format "clk at %s: port registers at most %+.1f ps from the mean (%s)" $corner \
    $worst_offset $worst_register]
}
puts $report "port registers: [dict size $port_registers]"

close $report

# Add the timer's own clock reports
foreach corner {slow fast} {
  report_clock_latency -clock clk -corner $corner >> $report_file
  report_clock_skew -clock clk -corner $corner >> $report_file
}

# Print the figures into the log
set report [open $report_file]
puts [read $report]
close $report
