# Constraints of one mode, written out

source [file join [file dirname [info script]] handoff_load.tcl]
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)

# Load every corner with its parasitics
# With all corners loaded, each port budget takes as reference the register nearest the mean arrival
# at every corner at once, so one file serves every corner.
define_corners {*}$corners
foreach corner $corners {
  puts "Loading $corner"
  read_corner_libraries $::env(HANDOFF_LIBS_$corner) $corner
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the project's constraints as after the clock tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(HANDOFF_SDC)

# Write them without variables or helpers
write_sdc $::env(HANDOFF_OUT)

# Name the port driver by its cell alone
# write_sdc names the first corner's library, so the file would not read in a TT or FF session.
set channel [open $::env(HANDOFF_OUT)]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell\s.*)-library\s+\S+\s} $text {\1} text]
set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel $text
close $channel
puts "Wrote $::env(HANDOFF_OUT), $count drivers named by cell alone"
