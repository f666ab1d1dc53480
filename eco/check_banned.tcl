#!/usr/bin/env tclsh
# Banned cells in a layout and its RTL

if {[llength $argv] < 2} {
  puts stderr "usage: check_banned.tcl BANNED_LIST LAYOUT_DEF \[RTL_FILE ...\]"
  exit 2
}
set rtl_files [lassign $argv banned_file layout_def]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach path [concat $banned_file $layout_def $rtl_files] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# Read the banned list
set channel [open $banned_file]
set banned [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set banned $name 0
}
close $channel
if {[dict size $banned] == 0} {
  fail "$banned_file lists no cell"
}
puts "check_banned: [dict size $banned] banned cells"

# Count the banned instances of the layout
set channel [open $layout_def]
set in_components 0
set components 0
while {[gets $channel line] >= 0} {
  if {!$in_components} {
    set in_components [regexp {^COMPONENTS \d+ ;} $line]
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    incr components
    if {[dict exists $banned $master]} {
      dict incr banned $master
    }
  }
}
close $channel
if {$components == 0} {
  fail "$layout_def has no components"
}
set total 0
dict for {name count} $banned {
  if {$count} {
    puts [format "check_banned: %6d %s" $count $name]
    incr total $count
  }
}
puts "check_banned: $total banned of $components instances in $layout_def"

# Look for banned cell names in the RTL
set named 0
foreach path $rtl_files {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach name [dict keys $banned] {
    if {[regexp "\\m$name\\M" $text]} {
      puts "check_banned: $path names $name"
      incr named
    }
  }
}
puts "check_banned: [llength $rtl_files] RTL files read"

if {$total || $named} {
  puts "FAIL $total banned instances in the layout, $named banned names in the RTL"
  exit 1
}
puts "PASS no banned instance in the layout and no banned name in the RTL"
