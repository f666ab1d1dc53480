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
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      # The scan enable tree is held untouched until the tree is built, so open its net for the connection
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$copy findITerm $pin] connect $net
        $net setDoNotTouch $held
      }
      set gated_net [odb::dbNet_create $block ${name}_gclk]
      [$copy findITerm GCLK] connect $gated_net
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
puts "Building the trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# Leave only the taps and cfg_clk to the flow's own call
set tap_names {}
foreach tap $clock_taps {
  lappend tap_names [[lindex $tap 2] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [concat $tap_names cfg_clk]]]
