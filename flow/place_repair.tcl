# Placed timing repair

# Repair setup at the slow corner and legalize again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the worst paths with their start and end points
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max
report_tns

# Write the placed view for checks
write_def $::env(RESULTS_DIR)/3_place.def
