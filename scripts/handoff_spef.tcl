# Parasitics of one corner

source [file join [file dirname [info script]] handoff_load.tcl]
set corner $::env(HANDOFF_CORNER)
set rules $::env(EXTRACTION_RULES)
set model $::env(EXTRACTION_MODEL)

# Extract with the corner's model of the rules
puts "Extracting $corner with model $model of $rules"
define_process_corner -ext_model_index $model X
extract_parasitics -ext_model_file $rules

# Write the corner's file
write_spef $::env(HANDOFF_OUT)
puts "Wrote $::env(HANDOFF_OUT)"
