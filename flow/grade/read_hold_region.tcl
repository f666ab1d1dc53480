# Placement region for the read holding register and its clock gate (runs C5 and G2)
# The project's regions first, then one box (READ_HOLD_REGION, x0 y0 x1 y1 in um) that holds the gate
# u_regs.u_core.u_hold_gate and every register on its gated clock, inside one tap column.
source [file join [file dirname [info script]] .. place_regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(READ_HOLD_REGION) x0 y0 x1 y1
set gate [$block findInst u_regs.u_core.u_hold_gate.u_icg]
if {$gate eq "NULL"} {
  error "read_hold_region: no clock gate u_regs.u_core.u_hold_gate.u_icg"
}
set region [odb::dbRegion_create $block read_hold]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region read_hold]
$group addInst $gate
set members 1
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm getInst] ne $gate} {
    $group addInst [$iterm getInst]
    incr members
  }
}
if {$members < 2} {
  error "read_hold_region: the gate drives no register"
}
puts "Read holding register and gate kept in ($x0, $y0) to ($x1, $y1) um: $members instances"
