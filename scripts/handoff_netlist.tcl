# Netlist of the block

source [file join [file dirname [info script]] handoff_load.tcl]

# Leave out cells without a signal pin: taps, fillers and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
puts "Leaving out [llength $physical] physical-only cells"

write_verilog -remove_cells $physical $::env(HANDOFF_OUT)
puts "Wrote $::env(HANDOFF_OUT)"
