# Clock-pin slew check

# Add a typical scene from the kit's typical libraries
# A library can only be read into a scene that exists, and a scene keeps the libraries it was defined
# with, so a first typical scene over the slow libraries takes the reads and a second one is defined over
# them. Both are timed, and a command that names typical reaches the second.
set clock_slew_start [clock milliseconds]
set command_scene [sta::cmd_scene]
define_scene typical -liberty $::env(SLOW_LIB_FILES)
foreach library $::env(TC_NLDM_LIB_FILES) {
  read_liberty -corner typical $library
}
define_scene typical -liberty [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
sta::set_cmd_scene $command_scene

# Give the typical scene its wires
if {$clock_slew_spef eq ""} {
  estimate_parasitics -placement
} else {
  read_spef -corner typical $clock_slew_spef
}

# Collect the register clock pins, SRAMs aside
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend clock_pins $pin
  }
}

# Note the levels that the flow holds on the mode ports
set mode_ports [get_ports {scan_en scan_mode}]
set flow_levels {}
foreach port $mode_ports {
  lappend flow_levels [sta::pin_sim_logic_value [sta::get_port_pin $port]]
}

# Measure the worst slew in each mode and corner
# Sign-off judges the limit at the typical corner only, in both modes. The slow and fast figures are
# printed for comparison.
set clock_slew_limit 60.0
set clock_slew_report $::env(REPORTS_DIR)/${stage}_clock_slew.txt
set report [open $clock_slew_report w]
set over_limit [dict create]
foreach {mode level} {func 0 shift 1} {
  set_case_analysis $level $mode_ports
  foreach corner {slow typical fast} {
    set scene [lindex [get_scenes $corner] end]
    set worst 0.0
    set worst_pin ""
    set clocked 0
    set over 0
    foreach pin $clock_pins {
      set vertex [lindex [$pin vertices] 0]
      if {![$vertex is_clock]} {
        continue
      }
      incr clocked
      set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 3],
                          [$vertex slew_scenes_string fall $scene max 0 3])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$corner eq "typical" && $slew > $clock_slew_limit} {
        incr over
        dict set over_limit [get_full_name $pin] $mode $slew
      }
    }
    set line [format "clock-pin slew %s/%s: worst %.2f ps, %s" $mode $corner $worst $worst_pin]
    if {$corner eq "typical"} {
      append line [format "; %d of %d pins over %.0f ps" $over $clocked $clock_slew_limit]
    }
    puts $line
    puts $report $line
  }
}

# Put back the flow's own levels
foreach port $mode_ports level $flow_levels {
  if {$level in {0 1}} {
    set_case_analysis $level $port
  } else {
    unset_case_analysis $port
  }
}

# List the pins over the limit and stop the stage on any
set ranked {}
dict for {name slews} $over_limit {
  lappend ranked [list [tcl::mathfunc::max {*}[dict values $slews]] $name [join [dict keys $slews] ", "]]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
foreach entry $ranked {
  puts $report [format "over %.2f ps %s (%s)" {*}$entry]
}
close $report
puts [format "clock-pin slew check took %.0f s" [expr {([clock milliseconds] - $clock_slew_start) / 1000.0}]]
if {[llength $ranked] > 0} {
  foreach entry [lrange $ranked 0 9] {
    puts [format "clock-pin slew over %.0f ps at typical: %.2f ps %s (%s)" $clock_slew_limit {*}$entry]
  }
  error [format "%d clock pins over %.0f ps at the typical corner, listed in %s" \
    [llength $ranked] $clock_slew_limit $clock_slew_report]
}
