#!/usr/bin/env tclsh
# Timing models against flat timing

lassign $argv folder modes corners tolerance
if {$tolerance eq "" || ![string is double -strict $tolerance]} {
  puts stderr "usage: handoff_compare.tcl FOLDER MODES CORNERS TOLERANCE_PS"
  exit 2
}
set failures 0
set compared 0

# Read one view's records, keyed by group and check
proc read_view {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set channel [open $path]
  set records {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [lindex $line 0] eq "reference"} {
      continue
    }
    if {[catch {dict get $line group} group] || [catch {dict get $line check} check]} {
      error "$path: unparsed line: $line"
    }
    dict set records [list $group $check] $line
  }
  close $channel
  if {![dict size $records]} {
    error "$path holds no group"
  }
  return $records
}

proc cell {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.2f $value
}

# Judge each group and check of one mode and corner
proc compare_views {mode corner flat_path model_path} {
  global tolerance failures compared
  if {[catch {read_view $flat_path} flat] || [catch {read_view $model_path} model]} {
    puts "FAIL $mode $corner: [expr {[info exists model] ? $model : $flat}]"
    incr failures
    return
  }
  puts ""
  puts "$mode mode, $corner: slack in ps, tolerance $tolerance ps"
  puts [format "%-15s %-5s %9s %7s %9s %9s %7s %9s %9s  %s" Group Check Flat Credit "No credit" Model Diff \
    "Out flat" "Out model" Result]
  foreach key [dict keys $flat] {
    lassign $key group check
    if {![dict exists $model $key]} {
      puts [format "%-15s %-5s FAIL: missing from the model's records" $group $check]
      incr failures
      continue
    }
    set one [dict get $flat $key]
    set other [dict get $model $key]
    set kind [dict get $one kind]
    set found [list [dict get $one status] [dict get $other status]]
    set flat_slack [expr {[dict exists $one slack] ? [dict get $one slack] : ""}]
    set flat_bare [expr {[dict exists $one bare_slack] ? [dict get $one bare_slack] : ""}]
    set credit [expr {$flat_slack ne "" ? $flat_slack - $flat_bare : ""}]
    set model_slack [expr {[dict exists $other bare_slack] ? [dict get $other bare_slack] : ""}]
    set difference [expr {$flat_bare ne "" && $model_slack ne "" ? $model_slack - $flat_bare : ""}]
    set outputs [lmap record [list $one $other] {
      expr {[dict get $record direction] eq "output" && [dict exists $record arrival] ? [dict get $record arrival] : ""}
    }]
    if {$kind ne [dict get $other kind]} {
      set result "FAIL: the views read the constraints apart ($kind, [dict get $other kind])"
    } elseif {$kind eq "constant"} {
      set result [expr {$found eq "none none" ? "not timed: held by case analysis" : "FAIL: a path through a held port"}]
    } elseif {$kind eq "unchecked"} {
      set result [expr {$found eq "none none" ? "not timed: no hold check on these ports" : "FAIL: a path where no check is set"}]
    } elseif {$found ne "found found"} {
      set result "FAIL: no path in the [expr {[lindex $found 0] eq "none" ? "flat" : "model"}] view"
    } elseif {$kind eq "bound"} {
      set result "not compared: bound without clock latency"
    } elseif {[dict get $one direction] eq "output" &&
        abs([dict get $one required] - [dict get $other required]) > 0.01} {
      set result "FAIL: required times differ, [cell [dict get $one required]] and [cell [dict get $other required]]"
    } elseif {abs($difference) > $tolerance} {
      set result FAIL
      incr compared
    } else {
      set result PASS
      incr compared
    }
    if {[string match FAIL* $result]} {
      incr failures
    }
    puts [format "%-15s %-5s %9s %7s %9s %9s %7s %9s %9s  %s" $group $check [cell $flat_slack] [cell $credit] \
      [cell $flat_bare] [cell $model_slack] [cell $difference] [cell [lindex $outputs 0]] [cell [lindex $outputs 1]] \
      $result]
  }
  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      puts [format "%-15s %-5s FAIL: missing from the flat records" {*}$key]
      incr failures
    }
  }
}

foreach mode $modes {
  foreach corner $corners {
    compare_views $mode $corner $folder/${mode}_${corner}_flat.txt $folder/${mode}_${corner}_model.txt
  }
}

puts ""
if {!$compared} {
  puts "FAIL timing models: no group was compared"
  exit 1
}
if {$failures} {
  puts "FAIL timing models: $failures of the groups and checks outside $tolerance ps or not timed as expected"
  exit 1
}
puts "PASS timing models: $compared groups and checks within $tolerance ps of flat timing"
