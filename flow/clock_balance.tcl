# Clock tap balance

set block [ord::get_db_block]

# Collect the register clock pins below a net, through buffers and clock gates
proc branch_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![$master isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Read a pin's clk arrival at the slow corner, midway between early and late
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Put a buffer ahead of a tap
proc delay_tap {tap master_name} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  set upstream [$input getNet]
  set name [regsub {^clkbuf_} [$tap getName] {}]_delay_[incr ::tap_delay_count]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $input connect $net
  $delay setLocation {*}[$tap getLocation]
  $delay setPlacementStatus PLACED
  estimate_parasitics $::clock_estimate
  return $delay
}

# Find the cell that drives a tap
proc tap_driver {tap} {
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$tap getName] has no driver"
}

# Take a buffer from ahead of a tap again
proc undo_delay {tap delay} {
  set upstream [[$delay findITerm A] getNet]
  set net [[$delay findITerm Y] getNet]
  [$tap findITerm A] connect $upstream
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  estimate_parasitics $::clock_estimate
}

# Take out the delays of an earlier balance
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_tap_* [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set taps [lsort -dictionary $taps]
set db [ord::get_db]
foreach name $taps {
  set tap [$block findInst $name]
  while {[string match *_delay_* [[set driver [tap_driver $tap]] getName]]} {
    undo_delay $tap $driver
  }
  $tap swapMaster [$db findMaster [regsub {_L$|_R$} [[$tap getMaster] getName] _SL]]
}

# Find the middle of each tap's register arrivals
estimate_parasitics $::clock_estimate
set middles {}
foreach name $taps {
  set arrivals [lmap pin [branch_register_pins [[[$block findInst $name] findITerm Y] getNet]] {slow_arrival $pin}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  dict set middles $name [expr {($earliest + $latest) / 2}]
  puts [format "Clock tap %s: %d registers, %.1f to %.1f ps at the slow corner" $name [llength $arrivals] \
    $earliest $latest]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]

# Delay each early tap to the latest one
# Buffers are tried from the slowest down, and one that overshoots by more than the tolerance is taken
# back. What is left, less than one buffer, is made up by a slower threshold voltage in the tap itself.
set tolerance 4.0
set delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL}
foreach name $taps {
  set tap [$block findInst $name]
  set wanted [expr {$target - [dict get $middles $name]}]
  set start [slow_arrival [get_pins $name/A]]
  set finish [slow_arrival [get_pins $name/Y]]
  set added 0.0
  set cells 0
  while {$wanted - $added > $tolerance} {
    set placed 0
    foreach cell $delay_cells {
      set delay [delay_tap $tap $cell]
      set shift [expr {[slow_arrival [get_pins $name/A]] - $start}]
      if {$shift <= $wanted + $tolerance} {
        set added $shift
        set placed 1
        incr cells
        break
      }
      undo_delay $tap $delay
    }
    if {!$placed} {
      break
    }
  }
  set master [[$tap getMaster] getName]
  foreach flavor {L R} {
    if {$wanted - $added <= $tolerance} {
      break
    }
    set before $added
    set previous [[$tap getMaster] getName]
    $tap swapMaster [$db findMaster [regsub {_SL$|_L$} $master _$flavor]]
    estimate_parasitics $::clock_estimate
    set added [expr {[slow_arrival [get_pins $name/Y]] - $finish}]
    if {$added > $wanted + $tolerance} {
      $tap swapMaster [$db findMaster $previous]
      estimate_parasitics $::clock_estimate
      set added $before
      break
    }
  }
  puts [format "Clock tap %s: %.1f ps wanted, %.1f ps added with %d buffers, tap %s" $name $wanted $added \
    $cells [[$tap getMaster] getName]]
}
