# ECO parasitics

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistance
# The technology LEF has none, and setRC.tcl gives it in kohm, the Liberty's unit.
set tech [ord::get_db_tech]
set channel [open $::env(KIT_SET_RC)]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [$tech findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract: no via resistance in $::env(KIT_SET_RC)"
}
puts "extract: $cuts cut layers given their resistance"

# Extract with the updated rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
