# Pin order

source [file join [file dirname [info script]] handoff_load.tcl]
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# Find each signal pin's edge and its offset along it
# Offsets run from the south-west corner, northward on the west and east edges and eastward on the others.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
      } else {
        set edge inside
      }
      if {$edge in {west east}} {
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      } else {
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      }
      lappend rows [list [$bterm getName] $edge $offset [[$box getTechLayer] getName]]
    }
  }
}

# Order by edge, then along it
set edge_order {west north east south inside}
set rows [lsort -real -index 2 $rows]
set ranked [lmap row $rows {linsert $row end [lsearch $edge_order [lindex $row 1]]}]
set rows [lsort -integer -index 4 $ranked]

# Write the list
set channel [open $::env(HANDOFF_OUT) w]
puts $channel "pin,edge,offset_um,layer"
foreach row $rows {
  lassign $row name edge offset layer
  puts $channel [format "%s,%s,%.3f,%s" $name $edge $offset $layer]
}
close $channel
foreach edge $edge_order {
  set count [llength [lsearch -all -index 1 $rows $edge]]
  if {$count} {
    puts "$edge edge: $count pins"
  }
}
puts "Wrote $::env(HANDOFF_OUT)"
