#!/usr/bin/env tclsh
# Layout stage figures

lassign $argv log_dir report_dir
if {$report_dir eq ""} {
  puts stderr "usage: layout_report.tcl LOG_DIR REPORT_DIR"
  exit 2
}

# Count the entries of a marker report
proc marker_count {file_name} {
  if {![file exists $file_name]} {
    return "not run"
  }
  set file [open $file_name]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Add up the wall time of each stage from the step logs
set stages {
  2 floorplan
  3 placement
  4 {clock tree}
  5_1 {global routing}
  5_2 {detailed routing}
  5_3 {fill cells}
  6 finishing
}
set seconds {}
foreach log [lsort [glob -nocomplain -directory $log_dir {[2-6]_*.log}]] {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Elapsed time: (?:(\d+):)?(\d+):([\d.]+)} $text -> hours minutes secs]} {
    continue
  }
  if {$hours eq ""} {
    set hours 0
  }
  set time [expr {$hours * 3600 + $minutes * 60 + $secs}]
  set name [file tail $log]
  foreach {prefix stage} $stages {
    if {[string match ${prefix}_* $name]} {
      dict incr seconds $stage [expr {round($time)}]
      break
    }
  }
}
puts "Wall time by stage"
set total 0
foreach {prefix stage} $stages {
  if {[dict exists $seconds $stage]} {
    set time [dict get $seconds $stage]
    incr total $time
    puts [format "  %-18s %4d s" $stage $time]
  }
}
puts [format "  %-18s %4d s" total $total]

# Print the routing markers
puts "Global routing overflow: [marker_count $report_dir/congestion_post_recover_power.rpt] gcell edges"
puts "Detailed routing violations: [marker_count $report_dir/5_route_drc.rpt]"

# Print the figures of each stage
foreach stage {4_cts 5_1_grt 6_final} {
  set file_name $report_dir/${stage}_figures.txt
  if {![file exists $file_name]} {
    puts "$stage: not run"
    continue
  }
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[regexp {^(stage|setup|hold|cells|clk at|port registers)} $line]} {
      puts "  $line"
    }
  }
  close $file
}
