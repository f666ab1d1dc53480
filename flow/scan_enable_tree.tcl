# Scan enable buffer tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the net behind the port buffer
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable_net getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    set scan_enable_net [[$port_buffer findITerm Y] getNet]
  }
}

# Collect the scan enable loads with their places, looking past buffers already on the net
set loads {}
set old_buffers {}
set nets [list $scan_enable_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
}
puts "Scan enable loads: [llength $loads], buffers replaced: [llength $old_buffers]"

# Create a buffer for a group of loads at their centre
proc scan_enable_buffer {block master name group} {
  set x 0
  set y 0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set x [expr {round($x / double([llength $group]))}]
  set y [expr {round($y / double([llength $group]))}]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Group the loads into leaves by place
# Columns of 21.6 um and four rows of the core each get leaves of at most 48 loads.
set core [$block getCoreArea]
set column_width [expr {round(21.6 * $dbu)}]
set row_height [expr {([$core yMax] - [$core yMin]) / 4 + 1}]
set bins {}
foreach load $loads {
  set column [expr {([lindex $load 1] - [$core xMin]) / $column_width}]
  set row [expr {([lindex $load 2] - [$core yMin]) / $row_height}]
  dict lappend bins [format "%04d %d" $column $row] $load
}
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set leaves {}
set leaf_count 0
foreach key [lsort [dict keys $bins]] {
  set group [lsort -integer -index 2 [dict get $bins $key]]
  set parts [expr {([llength $group] + 47) / 48}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $group] / $parts}]
    set last [expr {($part + 1) * [llength $group] / $parts - 1}]
    lappend leaves [scan_enable_buffer $block $leaf_master "scan_en_leaf$leaf_count" [lrange $group $first $last]]
    incr leaf_count
  }
}

# Drive the leaves through levels of trunk buffers of at most eight loads each, west to east
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set nodes $leaves
set trunk_count 0
while {[llength $nodes] > 8} {
  set nodes [lsort -integer -index 1 $nodes]
  set level {}
  for {set first 0} {$first < [llength $nodes]} {incr first 8} {
    set group [lrange $nodes $first [expr {$first + 7}]]
    lappend level [scan_enable_buffer $block $trunk_master "scan_en_trunk$trunk_count" $group]
    incr trunk_count
  }
  set nodes $level
}
foreach node $nodes {
  [lindex $node 0] connect $scan_enable_net
}
puts "Scan enable tree: $trunk_count trunk and $leaf_count leaf buffers"

# Remove the buffers that the tree replaces
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Keep the tree as built
# scan_en is a constant in functional timing, so placement and repair would otherwise buffer or remove it freely.
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
