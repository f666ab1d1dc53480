# Abstract of the block

source [file join [file dirname [info script]] handoff_load.tcl]

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "Wrote $::env(HANDOFF_OUT)"
