# Clock arrival along the trunk, H-tree and taps at SS

set platform $::env(PLATFORM_DIR)
set results $::env(LAYOUT_RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*] {
  if {[regexp {_(RVT|LVT|SLVT)_} $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $results/6_final.def
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(LAYOUT_SDC)
read_spef $results/6_final.spef

# Report arrival and wire of each buffer of the clock's upper tree
foreach name {clkbuf_trunk clkbuf_root clkbuf_node_0 clkbuf_node_1 clkbuf_tap_0 clkbuf_tap_3 clkbuf_tap_4 clkbuf_tap_7} {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    puts "no $name"
    continue
  }
  set in_pin [get_pins $name/A]
  set out_pin [get_pins $name/Y]
  puts [format "%-16s %-22s in %6.1f ps  out %6.1f ps" $name [get_property $inst ref_name] \
    [get_property $in_pin arrival_max_rise] [get_property $out_pin arrival_max_rise]]
}

# Report the spread of register clock arrival, and the latest register's clock path
set arrivals {}
set latest ""
set latest_arrival -1e9
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $pin
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach value $arrivals { set total [expr {$total + $value}] }
puts [format "registers %d: min %.1f mean %.1f max %.1f ps" [llength $arrivals] [lindex $arrivals 0] \
  [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
set register [get_full_name [get_cells -of_objects $latest]]
puts "latest register $register"
report_checks -to [get_pins $register/D] -format full_clock_expanded -path_delay max -fields {cap slew fanout}

# Report each tap's registers: the tap's arrival and the mean depth of the tree below it
set block [ord::get_db_block]
set depths {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    continue
  }
  # Walk back from the register to the tap that feeds it
  set net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
  set tap ""
  while {$net ne "NULL" && $net ne ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK" || [[$iterm getMTerm] getName] eq "Y"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^clkbuf_tap_[0-7]$} [$driver getName]]} {
      set tap [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  if {$tap ne ""} {
    dict lappend depths $tap [get_property $pin arrival_max_rise]
  }
}
foreach tap [lsort [dict keys $depths]] {
  set values [dict get $depths $tap]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  set tap_out [get_property [get_pins $tap/Y] arrival_max_rise]
  set tap_in [get_property [get_pins $tap/A] arrival_max_rise]
  puts [format "%-14s registers %5d  tap in %6.1f out %6.1f  mean %6.1f  max %6.1f  depth below tap %6.1f ps" \
    $tap [llength $values] $tap_in $tap_out [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values] \
    [expr {$total / [llength $values] - $tap_out}]]
}
