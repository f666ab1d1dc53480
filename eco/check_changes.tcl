#!/usr/bin/env tclsh
# ECO changes against the signed-off layout

if {[llength $argv] < 4} {
  puts stderr "usage: check_changes.tcl START_DEF ECO_DEF MAX_SHARE_PCT LEF ..."
  exit 2
}
set lefs [lassign $argv start_def eco_def max_share]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc judge {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

foreach path [concat $start_def $eco_def $lefs] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Read the class of every cell
set classes [dict create]
foreach lef $lefs {
  set channel [open $lef]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class]} {
      dict set classes $master $class
      set master ""
    }
  }
  close $channel
}
puts "check_changes: [dict size $classes] cells in [llength $lefs] LEF files"

# Read the instances and the supply wiring of a layout
proc read_layout {path} {
  global classes
  set cells [dict create]
  set macros [dict create]
  set grid {}
  set section ""
  set statement ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|SPECIALNETS) \d+ ;} $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "SPECIALNETS"} {
      lappend grid [string trim $line]
      continue
    }
    if {$section ne "COMPONENTS"} {
      continue
    }
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $statement -> name master status x y orient]} {
      error "$path: cannot read the component '[string range [string trim $statement] 0 80]'"
    }
    set statement ""
    if {![dict exists $classes $master]} {
      error "$path: no LEF has the cell $master"
    }
    set class [dict get $classes $master]
    if {$class eq "BLOCK"} {
      dict set macros $name [list $master $status $x $y $orient]
    } elseif {$class in {CORE {CORE TIEHIGH} {CORE TIELOW}}} {
      dict set cells $name [list $master $x $y $orient]
    }
  }
  close $channel
  return [list $cells $macros [lsort $grid]]
}

lassign [read_layout $start_def] start_cells start_macros start_grid
lassign [read_layout $eco_def] eco_cells eco_macros eco_grid
puts "check_changes: start [dict size $start_cells] cells and [dict size $start_macros] macros, ECO [dict size $eco_cells] cells"
if {[dict size $start_cells] == 0 || [dict size $start_macros] == 0 || [llength $start_grid] == 0} {
  fail "$start_def lacks cells, macros or supply wiring"
}

# Count the changed standard cells
set added 0
set resized 0
set moved 0
dict for {name entry} $eco_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] old_master old_x old_y old_orient
  lassign $entry master x y orient
  if {$master ne $old_master} {
    incr resized
  }
  if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    incr moved
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {![dict exists $eco_cells $name]} {
    incr removed
  }
}
set changed [expr {$added + $removed + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $start_cells]}]
puts "check_changes: $added added, $removed removed, $resized resized, $moved moved"
judge {$share <= $max_share} [format "changed cells %d, %.2f%% of %d (at most %g%%)" \
  $changed $share [dict size $start_cells] $max_share]

# Compare the macros
set macro_changes {}
foreach name [lsort -unique [concat [dict keys $start_macros] [dict keys $eco_macros]]] {
  if {![dict exists $eco_macros $name] || ![dict exists $start_macros $name]
      || [dict get $eco_macros $name] ne [dict get $start_macros $name]} {
    lappend macro_changes $name
  }
}
foreach name [lrange $macro_changes 0 9] {
  puts "check_changes: macro $name differs"
}
judge {[llength $macro_changes] == 0} "macros: [dict size $eco_macros] placed as at the start, [llength $macro_changes] differ"

# Compare the power grid
set grid_same [expr {$start_grid eq $eco_grid}]
judge {$grid_same} "power grid: [llength $eco_grid] lines of supply wiring, [expr {$grid_same ? "as" : "unlike"}] at the start"

if {$failures} {
  puts "FAIL $failures of 3 ECO change checks"
  exit 1
}
puts "PASS ECO changes"
