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
puts "Wrote $::env(HANDOFF_OUT)"
