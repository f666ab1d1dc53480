# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the registers
# around them, so the pins are joined to the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::sram_clock_pins]"

# Build the trunk, the H-tree and the taps
source [file join [file dirname [info script]] clock_trunk.tcl]
