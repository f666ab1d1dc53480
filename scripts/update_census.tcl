# Kit update census

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach name {CENSUS_DEF CENSUS_SPEF CENSUS_BANNED} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL census: $name is not set or names no file"
    exit 1
  }
}
set path_count [expr {[info exists ::env(CENSUS_PATHS)] ? $::env(CENSUS_PATHS) : 100}]

# Load the slow corner and the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavor {RVT LVT SLVT} {
  foreach library [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
      OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
      SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CENSUS_DEF)
set block [ord::get_db_block]

# Count the banned instances by cell
set banned_file [open $::env(CENSUS_BANNED)]
set banned [split [string trim [read $banned_file]] \n]
close $banned_file
if {[llength $banned] == 0} {
  puts "FAIL census: the banned list is empty"
  exit 1
}
set count_of [dict create]
foreach name $banned {
  dict set count_of $name 0
}
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE}} {
    continue
  }
  if {[string match *FILLER* [$master getName]] || [string match *TAPCELL* [$master getName]] || [string match *DECAP* [$master getName]]} {
    continue
  }
  incr standard_cells
  set name [$master getName]
  if {[dict exists $count_of $name]} {
    dict incr count_of $name
  }
}
set banned_total 0
foreach name [lsort [dict keys $count_of]] {
  set count [dict get $count_of $name]
  if {$count > 0} {
    puts [format "Banned %-28s %6d" $name $count]
  }
  incr banned_total $count
}
puts [format "Banned instances: %d of %d standard cells (%.2f%%), ECO budget of 5%%: %d cells" \
  $banned_total $standard_cells [expr {100.0 * $banned_total / $standard_cells}] [expr {int(0.05 * $standard_cells)}]]

# Time the func mode at SS with the routed parasitics
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $project/flow/analysis.tcl
read_sdc $project/constraints/paola_mca.sdc
read_spef $::env(CENSUS_SPEF)

# Sum the routed length of a net on each layer, in um
proc layer_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + [$box getLength] / double($dbu)}]
    }
  }
  return $lengths
}

# Weigh each layer by its capacitance per um
set capacitance {M1 0 M2 0.184542 M3 0.153955 M4 0.189434 M5 0.171593 M6 0.176146 M7 0.147030}
set path_ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$path_count - 1}]]
set nets [dict create]
set worst ""
set last ""
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$worst eq ""} {
    set worst $slack
  }
  set last $slack
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
}
set by_layer [dict create]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict for {layer length} [layer_lengths $net] {
    if {![dict exists $by_layer $layer]} {
      dict set by_layer $layer 0.0
    }
    dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
  }
}
set total 0.0
set lower 0.0
foreach layer [lsort [dict keys $by_layer]] {
  set length [dict get $by_layer $layer]
  set wire_cap [expr {$length * [dict get $capacitance $layer]}]
  set total [expr {$total + $wire_cap}]
  if {$layer in {M2 M3 M4 M5}} {
    set lower [expr {$lower + $wire_cap}]
  }
  puts [format "Layer %s: %8.1f um, %7.1f fF" $layer $length $wire_cap]
}
if {$total <= 0} {
  puts "FAIL census: the paths have no routed wire"
  exit 1
}
puts [format "Worst %d setup paths at SS (slack %.1f to %.1f ps), %d nets: M2 to M5 hold %.1f%% of their wire capacitance" \
  [llength $path_ends] $worst $last [dict size $nets] [expr {100.0 * $lower / $total}]]
puts [format "Added wire capacitance on those nets after the update: %.1f%%" [expr {10.0 * $lower / $total}]]
exit 0
