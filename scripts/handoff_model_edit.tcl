#!/usr/bin/env tclsh
# Timing model with slower outputs

lassign $argv source target pattern offset
if {$offset eq "" || ![string is double -strict $offset]} {
  puts stderr "usage: handoff_model_edit.tcl SOURCE TARGET PIN_PATTERN OFFSET_PS"
  exit 2
}

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# Add the offset to every delay table of the clock-to-output arcs of the matching pins
set matching 0
set timing_type ""
set in_table 0
set tables 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set matching [string match $pattern $pin]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
  } elseif {$matching && $timing_type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line]} {
    set in_table 1
    incr tables
  } elseif {$in_table && [regexp {^\s*(values\()?"} $line]} {
    set start [string first \" $line]
    set end [string last \" $line]
    set numbers [lmap value [split [string range $line $start+1 $end-1] ,] {
      format %.2f [expr {$value + $offset}]
    }]
    set line "[string range $line 0 $start][join $numbers ,][string range $line $end end]"
  }
  if {$in_table && [string match *\}* $line]} {
    set in_table 0
  }
  lappend edited $line
}
if {!$tables} {
  puts "FAIL no clock-to-output table on pins $pattern in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "Wrote $target: $offset ps added to $tables delay tables of pins $pattern"
