# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Strip shares and channels in um
set input_share 10.0
set facing_channel 8.0
set pair_gap 0.864
set result_from_east 46.0

# Snap x to the site width and y to the M4 pitch
# The SRAM pins sit 0.060 um above a multiple of 0.048 um, so a y on that pitch puts every pin on an M4 track.
# A north SRAM can therefore stand up to 0.048 um below the core edge.
set site_width 0.054
set m4_pitch 0.048
proc snap_up {value step} {
  return [format %.3f [expr {ceil($value / $step - 1e-6) * $step}]]
}
proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-6) * $step}]]
}

# Collect the SRAMs by unit
set buffer_macros {}
set result_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[string match "u_buffer*" $name]} {
    lappend buffer_macros $name
  } elseif {[string match "u_report*" $name]} {
    lappend result_macros $name
  } else {
    error "SRAM $name lies outside u_buffer and u_report."
  }
}
if {[llength $buffer_macros] != 16 || [llength $result_macros] != 2} {
  error "Expected 16 buffer and 2 result SRAMs, found [llength $buffer_macros] and [llength $result_macros]."
}

# Read bank and lane from each buffer SRAM path
# A path with a bank and a lane index gives both. A path with one index counts the SRAMs bank by bank.
set lane_of {}
foreach name $buffer_macros {
  set path [string range $name [string length u_buffer] end]
  if {![regexp -nocase {bank\D*(\d+)} $path -> bank] || ![regexp -nocase {lane\D*(\d+)} $path -> lane]} {
    set numbers [regexp -all -inline {\d+} $path]
    if {[llength $numbers] >= 2} {
      lassign [lrange $numbers end-1 end] bank lane
    } elseif {[llength $numbers] == 1} {
      set bank [expr {[lindex $numbers 0] / 8}]
      set lane [expr {[lindex $numbers 0] % 8}]
    } else {
      error "No bank or lane index in $name."
    }
  }
  if {[dict exists $lane_of "$bank $lane"]} {
    error "Bank $bank lane $lane is claimed by two SRAMs."
  }
  dict set lane_of "$bank $lane" $name
}

# Place the buffer columns
# Lane pairs face each other across the channel, bank 0 flush with the north core edge and bank 1 with the south.
set sram_width 16.72
set sram_height 42.0
set north_y [snap_down [expr {$core_top - $sram_height}] $m4_pitch]
set south_y [snap_up $core_bottom $m4_pitch]
set pair_left [snap_up [expr {$core_left + $input_share}] $site_width]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x $pair_left
  set east_x [snap_up [expr {$west_x + $sram_width + $facing_channel}] $site_width]
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $west_x $east_x] orient {MY R0} {
    foreach bank {0 1} y [list $north_y $south_y] {
      set name [dict get $lane_of "$bank $lane"]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      puts "Placed $name (bank $bank lane $lane) at $x $y $orient"
    }
  }
  set pair_left [snap_up [expr {$east_x + $sram_width + $pair_gap}] $site_width]
}

# Place the result column with its pins facing west
set result_x [snap_up [expr {$core_right - $result_from_east}] $site_width]
foreach name [lsort -dictionary $result_macros] y [list $north_y $south_y] {
  place_macro -macro_name $name -location [list $result_x $y] -orientation R0 -exact
  puts "Placed $name at $result_x $y R0"
}

# Fix every SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
