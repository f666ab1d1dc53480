# Timing model of one mode and corner

source [file join [file dirname [info script]] handoff_load.tcl]
set corner $::env(HANDOFF_CORNER)

# Load the corner alone
# With several corners loaded, the fast model would get the slow clock-to-output.
read_corner_libraries $::env(HANDOFF_LIBS)
read_spef $::env(HANDOFF_SPEF)

# Drop the driving cell from the written constraints
# The model would otherwise count the driver of the clock ports into every arc.
set source [open $::env(HANDOFF_SDC)]
set model_sdc $::env(HANDOFF_MODEL_SDC)
file mkdir [file dirname $model_sdc]
set target [open $model_sdc w]
set command ""
foreach line [split [read $source] \n] {
  append command $line \n
  if {![info complete $command] || [string match {*\\} $line]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    puts -nonewline $target $command
  }
  set command ""
}
close $source
close $target
read_sdc $model_sdc

# Write the model
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $design $::env(HANDOFF_OUT)
puts "Wrote $::env(HANDOFF_OUT)"
