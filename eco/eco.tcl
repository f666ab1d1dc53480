# Kit update ECO

set out_dir $::env(ECO_OUT)
set design $::env(DESIGN_NAME)
file mkdir $out_dir

# Clear what an earlier run's rounds left
file delete -force $out_dir/$design.spef $out_dir/route_drc.rpt

set figures [open $out_dir/eco_figures.txt w]

proc note {text} {
  puts "eco: $text"
  puts $::figures $text
  flush $::figures
}

# Report the worst slack of every path group at one corner
proc worst_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_state {label} {
  note [format "%s: setup slow %.1f ps, setup fast %.1f ps, hold fast %.1f ps, hold slow %.1f ps" \
    $label [worst_slack max slow] [worst_slack max fast] [worst_slack min fast] [worst_slack min slow]]
  note [format "%s: slew %d, capacitance %d, fanout %d violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Count the start cells that stand elsewhere now
proc moved_cells {} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]
        && [lrange [dict get $::start $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  return $moved
}

# Extract the routed wires and time them at both corners
# The router's own extractor reads about 9% more wire capacitance than sign-off's on the same rules,
# and put setup at SS 17.8 ps below sign-off's, so the open extractor runs on a DEF of the database.
proc extract_and_read {spef} {
  set def $::out_dir/extract.def
  set log $::out_dir/extract.log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  file delete -force $spef
  if {[catch {exec {*}$::env(ECO_EXTRACT) >& $log} message] || ![file exists $spef]} {
    error "extraction failed, see $log: $message"
  }
  file delete $def
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc aims_met {} {
  expr {[worst_slack max slow] >= $::env(ECO_SETUP_MARGIN) && [worst_slack min fast] >= $::env(ECO_HOLD_MARGIN)
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

# Read the updated libraries
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}

# Read the signed-off database
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record the standard cells and the connections of every net
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    dict set nets [$net getName] [lsort [lmap term [$net getITerms] {
      list [[$term getInst] getName] [[$term getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

lassign [snapshot] start start_nets
note "start: [dict size $start] standard cells"

# Read the constraints and wire values
# Repair sees the shift paths into SI as well, with scan_en free, as the clock-tree stage did.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_ANALYSIS)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Set up routing as the flow did
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Extract the signed-off wires with the updated rules
# Extraction runs ahead of the swaps, since a wider clock gate overlaps its neighbours until it is
# placed again.
define_process_corner -ext_model_index 0 X
extract_and_read $out_dir/start.spef

# Choose an allowed cell of the same function for each banned one
# Another threshold of the same cell keeps the footprint. Where every threshold is banned, the
# narrowest stronger drive of the same cell and threshold stands in.
set banned [split [string trim [read [set channel [open $::env(KIT_BANNED)]]]] "\n"]
close $channel

proc allowed {name} {
  expr {$name ni $::banned && [$::db findMaster $name] ne ""
        && [llength [get_lib_cells -quiet */$name]] > 0}
}

proc replacement {name} {
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base flavor]} {
    error "no flavour in $name"
  }
  foreach other {L R SL} {
    if {$other ne $flavor && [allowed ${base}_ASAP7_75t_$other]} {
      return ${base}_ASAP7_75t_$other
    }
  }
  regexp {^([A-Za-z0-9]+?)x[0-9p]+(DC)?$} $base -> family
  set width [[$::db findMaster $name] getWidth]
  set best ""
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavor] {
    set other [get_name $cell]
    if {![allowed $other]} {
      continue
    }
    set other_width [[$::db findMaster $other] getWidth]
    if {$other_width >= $width && ($best eq "" || $other_width < $best_width)} {
      set best $other
      set best_width $other_width
    }
  }
  if {$best eq ""} {
    error "no allowed cell stands in for $name"
  }
  return $best
}

# Swap every banned instance
set swaps [dict create]
foreach name $banned {
  if {[$db findMaster $name] ne ""} {
    dict set swaps $name [replacement $name]
  }
}
set swap_file [open $out_dir/swaps.txt w]
dict for {old new} $swaps {
  puts $swap_file "$old $new"
}
close $swap_file
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $swaps $name]} {
    $inst swapMaster [$db findMaster [dict get $swaps $name]]
    dict incr swapped $name
  }
}
dict for {name count} $swapped {
  note "swap: $count $name by [dict get $swaps $name]"
}
report_state "after the swaps"

# Bar the banned cells in every later step, with the flow's own bars
set_dont_use [concat $banned $::env(ECO_DONT_USE)]

# List the fillers, which go out for each round and come back after it
set filler_masters [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  [$inst getMaster] getName
}]]

# Take the wires off nets whose pins moved, changed shape or changed
proc pin_shapes {master} {
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    dict set shapes [$mterm getName] [lmap mpin [$mterm getMPins] {
      lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
    }]
  }
  return $shapes
}

proc unwire_changed_nets {cells nets} {
  set rerouted [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {![dict exists $cells $name]} {
      set reason placed
      set changed_pins all
    } else {
      lassign [dict get $cells $name] old_master location orient
      if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        set reason placed
        set changed_pins all
      } elseif {$old_master ne [$master getName]} {
        set reason pins
        set old_shapes [pin_shapes [$::db findMaster $old_master]]
        set new_shapes [pin_shapes $master]
        set changed_pins [lmap pin [dict keys $new_shapes] {
          if {[dict exists $old_shapes $pin] && [dict get $old_shapes $pin] eq [dict get $new_shapes $pin]} continue
          set pin
        }]
      } else {
        continue
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $rerouted [$net getName]]
          && ($changed_pins eq "all" || [[$term getMTerm] getName] in $changed_pins)} {
        dict set rerouted [$net getName] [list $net $reason]
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted $name]} {
      continue
    }
    set terms [lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $terms} {
      dict set rerouted $name [list $net connections]
    }
  }
  set reasons [dict create placed 0 pins 0 connections 0]
  dict for {name entry} $rerouted {
    lassign $entry net reason
    dict incr reasons $reason
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "route: [dict size $rerouted] nets routed again, [dict get $reasons placed] at moved or new cells,\
    [dict get $reasons pins] at changed pins and [dict get $reasons connections] with changed connections"
}

# Repair, legalize and route in rounds
# A round runs only where the timing at hand misses an aim or a limit. The first compares with the
# signed-off layout, so the swapped cells are free to move, and a further one holds the first
# round's cells.
set round_cells $start
set round_nets $start_nets
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[aims_met]} {
    break
  }
  note "round $round"

  # Open the routing for edits
  remove_fillers
  global_route -start_incremental -allow_congestion

  # Hold the unchanged cells in place
  # Hold repair legalizes on its own and would shift the neighbours of the wider clock gates, so the
  # lock stays on until the last legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name]
        && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Place the wider clock gates
  detailed_placement
  note "placed: [moved_cells] cells moved"

  # Mend slew, capacitance, setup and hold
  repair_design {*}$::env(ECO_DESIGN_ARGS)
  set setup_args [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal {*}$::env(ECO_REPAIR_ARGS)]

  # Size the cells on the failing paths first, and buffer only where sizing falls short
  repair_timing {*}$setup_args -skip_buffering
  report_state "after sizing"
  if {[worst_slack max slow] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing {*}$setup_args
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_ARGS)
  report_state "after repair"

  # Legalize the new and resized cells
  set locked [lmap inst $locked {
    if {[lindex [dict get $round_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      continue
    }
    set inst
  }]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  note "legalized: [moved_cells] cells moved"

  # Route the changed nets
  unwire_changed_nets $round_cells $round_nets
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    {*}$::env(ECO_ROUTE_ARGS)

  # Fill and connect the supplies
  filler_placement $filler_masters
  global_connect
  check_placement -verbose

  # Time the routed result
  extract_and_read $out_dir/$design.spef
  report_state "routed"
  lassign [snapshot] round_cells round_nets
}
note [format "aims: setup %s ps at SS and hold %s ps at FF %s" $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) \
  [expr {[aims_met] ? "met" : "missed"}]]

# Count the changes against the start
set added 0
set resized 0
set moved 0
set now [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] old_master location orient
  if {$old_master ne [$master getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [llength [lmap name [dict keys $start] {if {[dict exists $now $name]} continue; set name}]]
set changed [expr {$added + $removed + $resized + $moved}]
note [format "changes: %d added, %d removed, %d resized, %d moved, %d in all, %.2f%% of %d" \
  $added $removed $resized $moved $changed [expr {100.0 * $changed / [dict size $start]}] [dict size $start]]

# Write the results
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
write_db $out_dir/$design.odb
deleteRoutingObstructions
write_def $out_dir/$design.def
set physical_masters [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} continue
  [$inst getMaster] getName
}]]
write_verilog $out_dir/$design.v -remove_cells $physical_masters

# Write the pin order along each edge
set die [$block getDieArea]
set places {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [lindex [lsort -real -index 0 [list \
      [list [expr {$x - [$die xMin] / double($dbu)}] west $y] \
      [list [expr {[$die xMax] / double($dbu) - $x}] east $y] \
      [list [expr {$y - [$die yMin] / double($dbu)}] south $x] \
      [list [expr {[$die yMax] / double($dbu) - $y}] north $x]]] 0] distance edge along
    lappend places [list $edge $along [$port getName] [[$box getTechLayer] getName] $x $y]
  }
}
set pins_file [open $out_dir/${design}_pins.txt w]
puts $pins_file "# edge order pin layer x_um y_um"
foreach edge {west north east south} {
  set order 0
  foreach place [lsort -real -index 1 [lsearch -all -inline -index 0 $places $edge]] {
    lassign $place edge along name layer x y
    puts $pins_file [format "%s %d %s %s %.3f %.3f" $edge [incr order] $name $layer $x $y]
  }
}
close $pins_file
note "pins: [llength $places] written in order"
close $figures
