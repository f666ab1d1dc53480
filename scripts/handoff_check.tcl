#!/usr/bin/env tclsh
# Hand-off view agreement

lassign $argv folder top corners modes clocks
if {$clocks eq ""} {
  puts stderr "usage: handoff_check.tcl FOLDER TOP CORNERS MODES CLOCKS"
  exit 2
}
set failures 0

proc judge {condition message} {
  set ok [uplevel 1 [list expr $condition]]
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
  return $ok
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Expand a port declaration into its bits
proc port_bits {name range} {
  if {$range eq ""} {
    return [list $name]
  }
  lassign [split $range :] high low
  set bits {}
  for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# Compare a view's names with the netlist's ports
proc compare {view names} {
  set missing [lmap port $::ports {expr {[dict exists $names $port] ? [continue] : $port}}]
  set extra [lmap name [dict keys $names] {expr {$name in $::ports ? [continue] : $name}}]
  set detail ""
  if {[llength $missing]} {
    append detail ", missing [llength $missing] ([lrange $missing 0 4])"
  }
  if {[llength $extra]} {
    append detail ", [llength $extra] not in the netlist ([lrange $extra 0 4])"
  }
  judge {$detail eq ""} "$view: [dict size $names] pins for [llength $::ports] netlist ports$detail"
}

# Timing models by mode and corner
# The func models have no mode in their names.
set models {}
foreach mode $modes {
  foreach corner $corners {
    lappend models $folder/${top}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner.lib
  }
}

# Find every view
set views [list $folder/$top.gds $folder/$top.lef $folder/$top.v $folder/${top}_pins.csv \
  $folder/${top}_signoff.odb $folder/${top}_signoff.def {*}$models]
foreach corner $corners {
  lappend views $folder/${top}_$corner.spef
}
foreach mode $modes {
  lappend views $folder/${top}_$mode.sdc
}
foreach view $views {
  judge {[file exists $view] && [file size $view] > 0} "[file tail $view] is there and not empty"
}

# Read the netlist's ports
set ports {}
set netlist $folder/$top.v
if {[file exists $netlist]} {
  set text [read_file $netlist]
  if {[regexp -indices "module\\s+$top\\s*\\(" $text found]} {
    set body [string range $text [lindex $found 1] [string first endmodule $text [lindex $found 1]]]
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+?)\s*;} $body] {
      lappend ports {*}[port_bits $name $range]
    }
  }
}
if {![judge {[llength $ports] > 0} "$top.v declares [llength $ports] port bits of module $top"]} {
  puts "FAIL hand-off views: $failures"
  exit 1
}

# Pins of the abstract
set lef $folder/$top.lef
if {[file exists $lef]} {
  set text [read_file $lef]
  set names {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set supply 1
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {!$supply} {
        dict set names $pin 1
      }
      set pin ""
    }
  }
  judge {[regexp "MACRO\\s+$top\\M" $text]} "$top.lef holds macro $top"
  compare $top.lef $names
}

# Pins of each timing model, with the clocks
foreach liberty $models {
  if {![file exists $liberty]} {
    continue
  }
  set text [read_file $liberty]
  set names {}
  set clock_pins {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)} $line -> pin]} {
      dict set names $pin 1
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
      lappend clock_pins $pin
    }
  }
  set library [file rootname [file tail $liberty]]
  judge {[regexp "library\\s*\\(\\s*\"?$library\"?\\s*\\)" $text]} "[file tail $liberty] is library $library"
  judge {[regexp "cell\\s*\\(\\s*\"?$top\"?\\s*\\)" $text]} "[file tail $liberty] holds cell $top"
  compare [file tail $liberty] $names
  foreach clock $clocks {
    judge {$clock in $clock_pins} "[file tail $liberty] has clock pin $clock"
  }
}

# Rows of the pin list
set pin_list $folder/${top}_pins.csv
if {[file exists $pin_list]} {
  set names {}
  set edges {}
  foreach row [lrange [split [string trim [read_file $pin_list]] \n] 1 end] {
    lassign [split $row ,] name edge offset layer
    dict set names $name 1
    dict incr edges $edge
  }
  compare [file tail $pin_list] $names
  judge {![dict exists $edges north] && ![dict exists $edges south] && ![dict exists $edges inside]} \
    "[file tail $pin_list]: pins by edge $edges, none on a long edge"
}

# Parasitics of each corner
foreach corner $corners {
  set spef $folder/${top}_$corner.spef
  if {![file exists $spef] || ![file size $spef]} {
    continue
  }
  set channel [open $spef]
  set head [read $channel 4096]
  close $channel
  set nets [exec grep -c {^\*D_NET} $spef]
  judge {[regexp "\\*DESIGN\\s+\"?$top\"?" $head] && $nets > 0} "[file tail $spef]: design $top, $nets nets"
}

# Constraints of each mode stand alone
foreach mode $modes {
  set sdc $folder/${top}_$mode.sdc
  if {![file exists $sdc]} {
    continue
  }
  set text [read_file $sdc]
  regsub -all {\{[^{}]*\}} $text {} bare
  set loose [regexp -line {^\s*(source|set\s|proc\s)|\$[A-Za-z_:]} $bare]
  judge {!$loose} "${top}_$mode.sdc uses no variable, source or proc"
  foreach clock $clocks {
    judge {[regexp "create_clock\\s+-name\\s+$clock\\M" $text]} "${top}_$mode.sdc creates $clock"
  }
}

if {$failures} {
  puts "FAIL hand-off views: $failures failed"
  exit 1
}
puts "PASS hand-off views"
