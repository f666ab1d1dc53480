#!/usr/bin/env tclsh
# Slot of a grade against the 1.41 GHz layout

if {[llength $argv] < 3} {
  puts stderr "usage: check_slot.tcl REFERENCE_DEF GRADE_DEF MACRO_LEF ..."
  exit 2
}
set lefs [lassign $argv reference_def grade_def]
set failures 0

proc judge {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

foreach path [concat $reference_def $grade_def $lefs] {
  if {![file exists $path]} {
    puts "FAIL $path is missing"
    exit 1
  }
}

# Read the names of the blocks
set blocks {}
foreach lef $lefs {
  set channel [open $lef]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*CLASS\s+BLOCK\M} $line]} {
      lappend blocks $master
      set master ""
    }
  }
  close $channel
}
if {![llength $blocks]} {
  puts "FAIL no block in $lefs"
  exit 1
}

# Read outline, pins, macros and supply wiring of a layout
proc read_layout {path} {
  global blocks
  set layout [dict create die "" units "" pins {} macros {} grid {}]
  set section ""
  set statement ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA\s+(.*);} $line -> die]} {
      dict set layout die [string trim $die]
      continue
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      dict set layout units $units
      continue
    }
    if {[regexp {^(PINS|COMPONENTS|SPECIALNETS) \d+ ;} $line -> section]} {
      continue
    }
    if {[regexp {^END (PINS|COMPONENTS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    # Compare each supply net's name and wiring, not the cells on it, which a placed DEF lists too
    if {$section eq "SPECIALNETS"} {
      set text [string trim $line]
      if {[regexp {^-\s+(\S+)} $text -> net]} {
        dict lappend layout grid "- $net"
      } elseif {![string match "(*" $text]} {
        dict lappend layout grid $text
      }
      continue
    }
    append statement " " [string trim $line]
    if {![string match "*;" [string trimright $line]]} {
      continue
    }
    set text [string trim $statement]
    set statement ""
    if {$section eq "PINS"} {
      if {![regexp {^-\s+(\S+)} $text -> pin]} {
        error "$path: cannot read the pin '[string range $text 0 80]'"
      }
      dict set layout pins $pin $text
    } elseif {[regexp {^-\s+(\S+)\s+(\S+)} $text -> name master] && $master in $blocks} {
      if {![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text -> status x y orient]} {
        error "$path: cannot read the place of $name"
      }
      dict set layout macros $name [list $master $x $y $orient]
    }
  }
  close $channel
  dict set layout grid [lsort [dict get $layout grid]]
  return $layout
}

# Order the pins along each edge
proc pin_order {layout} {
  set edges [dict create]
  dict for {pin text} [dict get $layout pins] {
    if {![regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text -> status x y orient]} {
      error "cannot read the place of pin $pin"
    }
    dict lappend edges $orient [list $pin [expr {$orient in {N S FN FS} ? $x : $y}]]
  }
  set order {}
  foreach edge [lsort [dict keys $edges]] {
    lappend order $edge [lmap entry [lsort -integer -index 1 [dict get $edges $edge]] {lindex $entry 0}]
  }
  return $order
}

set reference [read_layout $reference_def]
set grade [read_layout $grade_def]
puts "check_slot: reference [dict size [dict get $reference pins]] pins, [dict size [dict get $reference macros]] macros,\
  [llength [dict get $reference grid]] supply lines"
if {![dict size [dict get $reference pins]] || ![dict size [dict get $reference macros]] || ![llength [dict get $reference grid]]} {
  puts "FAIL $reference_def lacks pins, macros or supply wiring"
  exit 1
}

# Compare the outline
judge {[dict get $reference units] eq [dict get $grade units]} "database units [dict get $grade units]"
judge {[dict get $reference die] eq [dict get $grade die]} "die outline [dict get $grade die]"

# Compare every pin's layer, shape and place
set moved_pins {}
dict for {pin text} [dict get $reference pins] {
  if {![dict exists $grade pins $pin] || [dict get $grade pins $pin] ne $text} {
    lappend moved_pins $pin
  }
}
set extra_pins [lmap pin [dict keys [dict get $grade pins]] {
  expr {[dict exists $reference pins $pin] ? [continue] : $pin}
}]
judge {![llength $moved_pins] && ![llength $extra_pins]} \
  "[dict size [dict get $reference pins]] pins equal (differ: [lrange $moved_pins 0 4], extra: [lrange $extra_pins 0 4])"
judge {[pin_order $reference] eq [pin_order $grade]} "pin order on every edge"

# Compare the macro placement
set moved_macros {}
dict for {name entry} [dict get $reference macros] {
  if {![dict exists $grade macros $name] || [dict get $grade macros $name] ne $entry} {
    lappend moved_macros $name
  }
}
judge {![llength $moved_macros] && [dict size [dict get $grade macros]] == [dict size [dict get $reference macros]]} \
  "[dict size [dict get $reference macros]] macros in place (differ: [lrange $moved_macros 0 4])"

# Compare the power grid
judge {[dict get $reference grid] eq [dict get $grade grid]} \
  "[llength [dict get $reference grid]] supply wiring lines equal"

if {$failures} {
  puts "FAIL check_slot: $failures differences from the 1.41 GHz layout"
  exit 1
}
puts "PASS check_slot: outline, pins, pin order, macros and power grid equal the 1.41 GHz layout"
