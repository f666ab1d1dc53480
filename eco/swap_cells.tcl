#!/usr/bin/env tclsh
# Cell swaps on a netlist

lassign $argv swap_file netlist output
if {$output eq ""} {
  puts stderr "usage: swap_cells.tcl SWAPS NETLIST OUTPUT"
  exit 2
}

# Read the swaps the layout made
set channel [open $swap_file]
set swaps [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line old new
  dict set swaps $old $new
}
close $channel

# Swap the cell of each instance
set channel [open $netlist]
set text [read $channel]
close $channel
set counts [dict create]
dict for {old new} $swaps {
  set count [regsub -all -line "^(\\s*)${old}(\\s)" $text "\\1${new}\\2" text]
  if {$count} {
    dict set counts $old $count
    puts "swap_cells: $count $old by $new"
  }
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "swap_cells: wrote $output"
