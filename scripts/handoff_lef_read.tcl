# Abstract read back

set platform $::env(PLATFORM_DIR)
set abstract $::env(HANDOFF_LEF)
set design $::env(HANDOFF_TOP)

# Read the abstract as a top would
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract

# Compare it with the pin list
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL abstract: no macro $design in $abstract"
  exit 1
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend pins [$mterm getName]
  }
}
set channel [open $::env(HANDOFF_PINS)]
set listed [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set expected [lsort [lmap row $listed {lindex [split $row ,] 0}]]
set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts [format "Abstract %s: %.3f x %.3f um, %d signal pins" $design $width $height [llength $pins]]
if {[lsort $pins] ne $expected} {
  puts "FAIL abstract: its pins differ from the pin list"
  exit 1
}
puts "PASS abstract reads back"
