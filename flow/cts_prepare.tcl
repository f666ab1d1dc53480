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

# Copy the receiver's clock gates for each group of nearby registers
# Their enables come from est_valid within the link budget. One gate for registers spread over the
# strip sits at the root of a deep branch, so the tree clocks it far ahead of its registers and the
# enable misses the gate's setup by about 150 ps.
set core [$block getCoreArea]
set column_width [expr {20 * $dbu}]
set row_height [expr {([$core yMax] - [$core yMin]) / 4 + 1}]
foreach inst [$block getInsts] {
  if {![string match u_rx.* [$inst getName]] || ![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    dict lappend groups [format "%04d %d" $column $row] [list $iterm $x $y]
  }
  set keys [lsort [dict keys $groups]]
  set module [$inst getModule]
  set copy 0
  foreach key [lrange $keys 1 end] {
    incr copy
    set group [dict get $groups $key]
    set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $gate
    }
    foreach pin_name {CLK ENA SE} {
      set net [[$inst findITerm $pin_name] getNet]
      set fixed [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$gate findITerm $pin_name] connect $net
      $net setDoNotTouch $fixed
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    [$gate findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
  }
  puts "Clock gate [$inst getName]: [llength $keys] groups of registers"
}

# Legalize the copies
detailed_placement
