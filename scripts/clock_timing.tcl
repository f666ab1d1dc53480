#!/usr/bin/env tclsh
# Clock arrival at every corner

set corners {SS TT FF}

# Run each corner in an OpenROAD session of its own
# A session with one corner loaded gives each register its own corner's latency, as sign-off reads it.
if {![namespace exists ::ord]} {
  lassign $argv layout work_dir
  if {$work_dir eq ""} {
    puts stderr "usage: clock_timing.tcl LAYOUT_DEF_OR_ODB WORK_DIR"
    exit 2
  }
  proc fail {message} {
    puts "FAIL clock arrival: $message"
    exit 1
  }
  if {![file exists $layout]} {
    fail "$layout is missing"
  }
  file delete -force $work_dir
  file mkdir $work_dir

  # Write a DEF of a database
  set def_file [file normalize $layout]
  if {[file extension $layout] eq ".odb"} {
    if {![info exists ::env(LAYOUT_TO_DEF)] || $::env(LAYOUT_TO_DEF) eq ""} {
      fail "no command is set in LAYOUT_TO_DEF to read $layout"
    }
    set def_file [file normalize $work_dir/[file rootname [file tail $layout]].def]
    set ::env(LAYOUT_ODB) [file normalize $layout]
    set ::env(LAYOUT_DEF) $def_file
    puts "Writing $def_file"
    if {[catch {exec {*}$::env(LAYOUT_TO_DEF) > $work_dir/def.log 2>@1}] || ![file exists $def_file]} {
      fail "no DEF was written from $layout (log $work_dir/def.log)"
    }
  }

  set ::env(CLOCK_DEF) $def_file
  set figures {}
  foreach corner $corners {
    puts "Timing the clocks at $corner"
    set ::env(CLOCK_CORNER) $corner
    set log $work_dir/$corner.log
    set status [catch {exec openroad -no_init -exit [info script] > $log 2>@1}]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set found 0
    foreach line $lines {
      if {[regexp {^(Clock|Port register|No clock tree)} $line]} {
        puts "  $line"
      }
      if {[regexp {^FIGURE (\S+) (\S+) (.*)$} $line -> clock name value]} {
        dict set figures $corner $clock $name $value
        set found 1
      }
    }
    if {$status || !$found} {
      fail "the $corner session did not finish (log $log)"
    }
  }

  # Judge the port registers against the mean at every corner
  # Sign-off allows the lesser of 5% of the period and 30 ps.
  set failures 0
  foreach corner $corners {
    foreach clock {clk cfg_clk} {
      if {![dict exists $figures $corner $clock port_offset_ps]} {
        fail "no figures for $clock at $corner"
      }
      set offset [dict get $figures $corner $clock port_offset_ps]
      set limit [expr {min(0.05 * [dict get $figures $corner $clock period_ps], 30.0)}]
      set tree [dict get $figures $corner $clock tree]
      set line [format "%s %s: insertion %s ps mean (%s to %s), skew %s ps, port registers within %s ps of the mean (%.0f allowed)" \
        $corner $clock [dict get $figures $corner $clock mean_ps] [dict get $figures $corner $clock min_ps] \
        [dict get $figures $corner $clock max_ps] [dict get $figures $corner $clock skew_ps] $offset $limit]
      if {$tree ne "built"} {
        puts "FAIL $line, but $clock has no clock tree"
        incr failures
      } elseif {$offset <= $limit} {
        puts "PASS $line"
      } else {
        puts "FAIL $line"
        incr failures
      }
    }
  }
  if {$failures} {
    puts "FAIL clock arrival: $failures of [expr {2 * [llength $corners]}] clock and corner pairs"
    exit 1
  }
  puts "PASS clock arrival"
  exit 0
}

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
}
set ::env(PLATFORM_DIR) $platform
set corner $::env(CLOCK_CORNER)

# Load the corner's libraries and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavor {RVT LVT SLVT} {
  foreach library [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
      SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CLOCK_DEF)

# Read the constraints as after the tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $project/flow/analysis.tcl
read_sdc $project/constraints/paola_mca.sdc
# Read the routed parasitics where there are any, else estimate from the placement
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Tell a built tree from a clock net that still reaches every register
proc tree_state {clock} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  return [expr {[llength [$net getITerms]] <= 64 ? "built" : "none"}]
}

# Measure each register's arrival, midway between early and late
# Macros and clock gates are no sinks of the tree and are left out, as sign-off does. The timer does
# not mark the SRAM as a macro, so the database's master tells.
proc arrivals {clock} {
  set found {}
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [regexp {^ICG} [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    dict set found [get_full_name $cell] [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Find the registers on port paths
proc port_registers {} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode}} {
      lappend ports $port
    }
  }
  set registers {}
  foreach port $ports {
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      if {![get_property $pin is_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -flat -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set registers [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $registers]
}

report_worst_slack -max
set port_registers [port_registers]
foreach clock {clk cfg_clk} {
  set tree [tree_state $clock]
  set times [arrivals $clock]
  set values [dict values $times]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]

  # Compare the port registers with the mean
  set worst 0.0
  set worst_name none
  set port_count 0
  foreach register $port_registers {
    if {![dict exists $times $register]} {
      continue
    }
    incr port_count
    set offset [expr {abs([dict get $times $register] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_name $register
    }
  }
  puts [format "Clock %s at %s: %d registers, tree %s, arrival %.1f to %.1f ps, mean %.1f ps" $clock $corner $count \
    $tree $earliest $latest $mean]
  puts [format "Port registers of %s at %s: %d, worst %.1f ps from the mean at %s" $clock $corner $port_count $worst $worst_name]
  set period [get_property [get_clocks $clock] period]
  puts "FIGURE $clock tree $tree"
  puts "FIGURE $clock period_ps [format %.1f $period]"
  puts "FIGURE $clock mean_ps [format %.1f $mean]"
  puts "FIGURE $clock min_ps [format %.1f $earliest]"
  puts "FIGURE $clock max_ps [format %.1f $latest]"
  puts "FIGURE $clock skew_ps [format %.1f [expr {$latest - $earliest}]]"
  puts "FIGURE $clock port_offset_ps [format %.1f $worst]"
  puts "FIGURE $clock port_registers $port_count"
}
