# Pins of the 1.41 GHz layout, for the 1,500 MHz grade's slot
# Before global placement, every signal port gets the layer and box that it has in the 1.41 GHz layout
# (SLOT_PINS, written by scripts/slot_pins.py). The grade's own pin placement would follow its own
# placement and give other places.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set channel [open $::env(SLOT_PINS)]
set placed {}
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "slot_pins: cannot read '$line'"
  }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "slot_pins: no port $name or no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
  $bpin setPlacementStatus PLACED
  lappend placed $name
}
close $channel

# Every signal port must have its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "slot_pins: no place for [llength $missing] ports: [lrange $missing 0 4]"
}
puts "slot_pins: [llength $placed] pins placed as in the 1.41 GHz layout"
