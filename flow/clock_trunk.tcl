# Clock trunk and H-tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# Place one clock buffer and the net that it drives
# The net must not share the buffer's name: the SPEF reader takes the nodes of such a net for pins of the
# buffer, and leaves the net without parasitics.
proc place_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Copy a clock gate onto the clock, enable and test enable of its original
# The scan enable tree is held untouched until the tree is built, so its net is opened for the connection.
proc copy_clock_gate {gate name master_name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$copy findITerm $pin] connect $net
    $net setDoNotTouch $held
  }
  set gated_net [odb::dbNet_create $block ${name}_gclk]
  $gated_net setSigType [[[$gate findITerm GCLK] getNet] getSigType]
  [$copy findITerm GCLK] connect $gated_net
  return $copy
}

# Split the clock gates whose registers lie in more than one tap column
# A gate whose few registers spread along the strip gets a branch of over 100 um, and the tree builder
# delays every register of the gate's tap to match it (in the grade, the buffer's address gates spread
# over up to 234 um made taps 1 and 4 the latest). The registers of each further column get a copy of
# the gate, placed among them, with the same clock, enable and test enable.
if {[info exists ::env(CLOCK_GATE_SPLIT)] && $::env(CLOCK_GATE_SPLIT) == 1} {
  set column_width [expr {($core_right - $core_left) / 8}]
  set copies 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} {
      continue
    }
    set groups {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink getInst] eq $gate} {
        continue
      }
      set box [[$sink getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      dict lappend groups [expr {max(0, min(7, int(($x - $core_left) / $column_width)))}] $sink
    }
    if {[dict size $groups] < 2} {
      continue
    }

    # Keep the largest group on the gate, and copy the gate for each other group
    set order [lsort -integer -decreasing -index 1 [lmap {column members} $groups {list $column [llength $members]}]]
    foreach entry [lrange $order 1 end] {
      set column [lindex $entry 0]
      set name "[$gate getName]_column$column"
      set copy [copy_clock_gate $gate $name [[$gate getMaster] getName]]
      set gated_net [[$copy findITerm GCLK] getNet]
      set sum_x 0.0
      set sum_y 0.0
      foreach sink [dict get $groups $column] {
        $sink disconnect
        $sink connect $gated_net
        set box [[$sink getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set count [llength [dict get $groups $column]]
      $copy setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "Clock gate copies for registers in further columns: $copies"
}

# Let clock gates drive their registers without a tree
# A gate's registers are split into clusters by location until the gate's rise transition at typical, with
# the cluster's wire, reaches no register over CLOCK_GATE_DIRECT_SLEW. Each cluster gets a copy of the gate
# of the smallest size that holds it, placed at its registers. A group that would need more than
# CLOCK_GATE_DIRECT_COPIES gates keeps its gate and a tree.
set direct_nets {}
if {[info exists ::env(CLOCK_GATE_DIRECT)] && $::env(CLOCK_GATE_DIRECT) == 1} {
  # Fit the GCLK rise transition at TT to intercept (ps) and slope (ps/fF), for 40 ps at CLK
  # Between 11.5 and 46 fF each fit is within 0.5 ps of the SLVT Liberty tables, and rise is the slower edge.
  set ::direct_gates {
    ICGx2_ASAP7_75t_SL 3.0 3.33
    ICGx3_ASAP7_75t_SL 3.8 2.22
    ICGx4_ASAP7_75t_SL 4.3 1.66
    ICGx5_ASAP7_75t_SL 5.5 1.336
  }
  # Price the wire as the flow's clock estimate does (M5), and each register pin as SDFHx1_ASAP7_75t_SL at TT
  set ::direct_wire_resistance 0.0193
  set ::direct_wire_capacitance 0.189
  set ::direct_pin_capacitance 0.51

  # Estimate a cluster's load and the path to its farthest register
  # The wire is the cluster's rectilinear spanning tree. The farthest register sees the whole load at the
  # end of its path, which bounds its Elmore delay from above.
  proc cluster_load {points} {
    set count [llength $points]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    set reach 0.0
    set distance {}
    set outside {}
    foreach point $points {
      lassign $point sink x y
      set reach [expr {max($reach, abs($x - $center_x) + abs($y - $center_y))}]
      lappend distance Inf
      lappend outside 1
    }
    set length 0.0
    set next 0
    lset distance 0 0.0
    for {set step 0} {$step < $count} {incr step} {
      lset outside $next 0
      set length [expr {$length + [lindex $distance $next]}]
      lassign [lindex $points $next] sink x y
      set best Inf
      set chosen -1
      for {set index 0} {$index < $count} {incr index} {
        if {![lindex $outside $index]} {
          continue
        }
        lassign [lindex $points $index] other other_x other_y
        set gap [expr {min([lindex $distance $index], abs($other_x - $x) + abs($other_y - $y))}]
        lset distance $index $gap
        if {$gap < $best} {
          set best $gap
          set chosen $index
        }
      }
      set next $chosen
    }
    set load [expr {$count * $::direct_pin_capacitance + $length * $::direct_wire_capacitance}]
    return [list $load $reach $center_x $center_y]
  }

  # Pick the smallest gate that keeps a cluster's slew under the bound, else none
  proc cluster_gate {points} {
    lassign [cluster_load $points] load reach
    foreach {master intercept slope} $::direct_gates {
      set gate_slew [expr {$intercept + $slope * $load}]
      set wire_slew [expr {log(9) * $::direct_wire_resistance * $reach * $load}]
      set slew [expr {hypot($gate_slew, $wire_slew)}]
      if {$slew <= $::env(CLOCK_GATE_DIRECT_SLEW)} {
        return [list $master $slew]
      }
    }
    return {}
  }

  # Halve a cluster across its longer side until each half has a gate
  proc split_cluster {points} {
    set gate [cluster_gate $points]
    if {$gate ne {}} {
      return [list [list {*}$gate $points]]
    }
    if {[llength $points] < 2} {
      return {}
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [split_cluster [lrange $points 0 $half-1]]
    set high [split_cluster [lrange $points $half end]]
    if {$low eq {} || $high eq {}} {
      return {}
    }
    return [concat $low $high]
  }

  set column_width [expr {($core_right - $core_left) / 8}]
  set direct_groups 0
  set direct_copies 0
  set moved_enables 0
  set held_nets {}

  # List the scan enable leaves with their places
  set enable_leaves {}
  foreach inst [$block getInsts] {
    if {[string match scan_en_leaf* [$inst getName]]} {
      lassign [$inst getLocation] leaf_x leaf_y
      lappend enable_leaves [[$inst findITerm Y] getNet] $leaf_x $leaf_y
    }
  }
  set kept_trees 0
  set worst_slew 0.0
  set sizes {}
  set clock_gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend clock_gates $inst
    }
  }
  foreach gate $clock_gates {
    set points {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$sink getInst] eq $gate} {
        continue
      }
      set box [[$sink getInst] getBBox]
      lappend points [list $sink [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    if {[llength $points] < $::env(CLOCK_GATE_DIRECT_LEAST)} {
      continue
    }
    set clusters [split_cluster $points]
    if {$clusters eq {} || [llength $clusters] > $::env(CLOCK_GATE_DIRECT_COPIES)} {
      incr kept_trees
      continue
    }

    # Keep the first cluster on the gate, and copy the gate for each other one
    # Copies take the name of a column copy with a part number, which the merge before the proof reads.
    set base [$gate getName]
    if {![regexp {_column[0-7]$} $base]} {
      lassign [cluster_load $points] load reach center_x
      set column [expr {max(0, min(7, int(($center_x - $core_left) / $column_width)))}]
      set base ${base}_column$column
    }
    set part 0
    foreach cluster $clusters {
      lassign $cluster master slew members
      if {$part == 0} {
        set driver $gate
        $driver swapMaster [$db findMaster $master]
      } else {
        set driver [copy_clock_gate $gate ${base}_part$part $master]
        set gated_net [[$driver findITerm GCLK] getNet]
        foreach member $members {
          set sink [lindex $member 0]
          $sink disconnect
          $sink connect $gated_net
        }
        incr direct_copies
      }
      lassign [cluster_load $members] load reach center_x center_y
      $driver setLocation [expr {round($center_x * $dbu)}] [expr {round($center_y * $dbu)}]
      $driver setPlacementStatus PLACED

      # Take the test enable from the nearest scan enable leaf
      # The original's leaf can lie far from a gate that was moved or copied to its registers, and the
      # leaves are held as built: such a net read 403 ps at SS against 320 ps (run W10b).
      set gate_x [expr {round($center_x * $dbu)}]
      set gate_y [expr {round($center_y * $dbu)}]
      set nearest_net NULL
      set nearest_distance Inf
      foreach {leaf_net leaf_x leaf_y} $enable_leaves {
        set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest_net $leaf_net
        }
      }
      set enable_pin [$driver findITerm SE]
      set enable_net [$enable_pin getNet]
      set on_leaf 0
      foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal] && [string match scan_en_leaf* [[$iterm getInst] getName]]} {
          set on_leaf 1
        }
      }
      if {$on_leaf && $nearest_net ne "NULL" && $nearest_net ne $enable_net} {
        foreach net [list $enable_net $nearest_net] {
          dict set held_nets $net [$net isDoNotTouch]
          $net setDoNotTouch 0
        }
        $enable_pin disconnect
        $enable_pin connect $nearest_net
        foreach net [list $enable_net $nearest_net] {
          $net setDoNotTouch [dict get $held_nets $net]
        }
        incr moved_enables
      }
      lappend direct_nets [[[$driver findITerm GCLK] getNet] getName]
      dict incr sizes $master
      set worst_slew [expr {max($worst_slew, $slew)}]
      incr part
    }
    incr direct_groups
  }
  puts [format "Clock gates that drive their registers: %d groups, %d copies, %d trees kept, estimate at most %.1f ps" \
    $direct_groups $direct_copies $kept_trees $worst_slew]
  dict for {master count} $sizes {
    puts "  $master: $count"
  }
  puts "Test enables moved to the nearest scan enable leaf: $moved_enables, [expr {[llength $enable_leaves] / 3}] leaves"
}

# Take the registers and clock gates off the port net
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
puts "Clock sinks taken off clk: [llength $sinks]"

# Run the trunk from the west pin to the root at the middle of the strip
# The buffer at the pin drives the whole 225 um, since a repeater halfway made the tree slower. The trunk
# and the H-tree run along the middle of the channel between the SRAM rows.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
set root_x [expr {($core_left + $core_right) / 2}]
set root_y [expr {($core_bottom + $core_top) / 2}]
set net [place_clock_buffer trunk BUFx24_ASAP7_75t_SL [expr {$core_left + 1.0}] $pin_y $port_net]
set tree_nets [list $net]

# Split the strip into halves at the root, and each half into four taps
# The eight parts of 56 um are the taps: the receiver and buffer columns in the first three, the last
# buffer column pair and sweep group 1 in the fourth, sweep groups 2 to 4, and the report unit with the
# register block. The root drives two equal branches. Within a half the taps lie 28 and 84 um from the
# node, and the balance after the tree evens out the difference.
set node [place_clock_buffer root BUFx24_ASAP7_75t_SL $root_x $root_y $net]
lappend tree_nets $node
set half_width [expr {($core_right - $core_left) / 2}]
set column_width [expr {$half_width / 4}]
set clock_taps {}
foreach half {0 1} {
  set left [expr {$core_left + $half * $half_width}]
  set half_node [place_clock_buffer node_$half BUFx24_ASAP7_75t_SL [expr {$left + $half_width / 2}] \
    $root_y $node]
  lappend tree_nets $half_node
  foreach column {0 1 2 3} {
    set column_left [expr {$left + $column * $column_width}]
    set tap [place_clock_buffer tap_[expr {4 * $half + $column}] BUFx16f_ASAP7_75t_SL \
      [expr {$column_left + $column_width / 2}] $root_y $half_node]
    lappend tree_nets $tap
    lappend clock_taps [list $column_left [expr {$column_left + $column_width}] $tap]
  }
}

# Hang each sink on the tap of its column
set counts {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set column [expr {max(0, min(7, int(($x - $core_left) / $column_width)))}]
  $iterm connect [lindex $clock_taps $column 2]
  dict incr counts $column
}
for {set column 0} {$column < 8} {incr column} {
  lassign [lindex $clock_taps $column] left right net
  puts [format "Clock tap %s, x %.1f to %.1f um: %d sinks" [$net getName] $left $right \
    [dict get $counts $column]]
}

# Keep the trunk and branches apart from their neighbours
# Double width is not kept: the router writes wide wires on M4 to M7 as taper at minimum width, and then
# drops their spacing too, since the kit's cuts cannot match the wider metal.
create_ndr -name trunk_spacing -spacing *2
foreach net $tree_nets {
  assign_ndr -ndr trunk_spacing -net [$net getName]
}

# Size the clock gates up
# A single-drive gate needs a buffer of its own behind it on every branch of more than a few registers.
# A double-drive SLVT gate drives the first level of its branch itself, one stage less on every branch.
# The 849 gates raise the SLVT share of instances by less than one point.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_SL]
    incr gates
  }
}
puts "Clock gates sized up: $gates"
detailed_placement

# Build the branches behind the clock gates first
# The tree builder then sees their delay when it builds the taps, and gives the gates with deep branches
# their clock earlier. Nets named in one call are built each on its own.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set gated_nets [lmap name $gated_nets {
  if {$name in $direct_nets} {
    continue
  }
  set name
}]
puts "Building the trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# Leave only the taps and cfg_clk to the flow's own call
set tap_names {}
foreach tap $clock_taps {
  lappend tap_names [[lindex $tap 2] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $tap_names cfg_clk]]]
