# Placed timing repair

# Bar the don't-use cells in this session
if {[env_var_equals DONT_USE_EVERY_STEP 1]} {
  source $::env(LAYOUT_DIR)/dont_use.tcl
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
