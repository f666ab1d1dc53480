# Scan chain order by clock leaf

# Each chain keeps its flops and its length, so its parity and scan_out inverter stay as stitched after
# placement. Only the order changes: flops that share a clock leaf net are stitched next to each other,
# since a shift path between two leaves needs hold buffers wherever the capturing leaf is late, and one
# inside a leaf needs none (run W0).
source [file join [file dirname [info script]] scan_nets.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# List the loads of a net, looking past repeaters
# The result holds the SI pins found and the repeaters passed on the way.
proc restitch_si_loads {net} {
  set pins {}
  set repeaters {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[scan_is_repeater $master_name]} {
        set output [[scan_output_term $inst] getNet]
        if {$output ne "NULL"} {
          lappend repeaters $inst
          lappend nets $output
        }
      }
    }
  }
  return [list $pins $repeaters]
}

# Find the pin that takes a chain's last flop towards scan_out
# Going back from the port through repeaters, it is the first pin whose net a scan flop drives.
proc restitch_tail_pin {port} {
  set net [$port getNet]
  set pin $port
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_out net [$net getName] has no driver"
    }
    if {[regexp {^SDF} [[$driver getMaster] getName]]} {
      return $pin
    }
    set pin [lindex [scan_input_terms $driver] 0]
    set net [$pin getNet]
  }
  error "scan_out of [$port getName] is not traced to a scan flop"
}

# Move a pin to another net
# Nets that the flow holds untouched, such as those of the ports, are opened for the move only.
proc restitch_connect {pin net} {
  set old [$pin getNet]
  set held {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  $pin disconnect
  $pin connect $net
  foreach touched $held {
    $touched setDoNotTouch 1
  }
}

# Trace every chain as stitched
# A chain's first flop takes the net at the end of the scan_in port's buffers, which the new first flop takes over.
set chains {}
set passed_repeaters {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [restitch_si_loads $net] pins repeaters
    if {[llength $pins] == 0} {
      break
    }
    if {[llength $pins] > 1} {
      error "Chain $chain: [llength $pins] SI pins on net [$net getName]"
    }
    set inst [[lindex $pins 0] getInst]
    lappend flops $inst
    lappend passed_repeaters {*}$repeaters
    set net [[$inst findITerm QN] getNet]
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [restitch_tail_pin [$block findBTerm "scan_out\[$chain\]"]]
  lappend chains [list $flops $head $tail]
  puts "Chain $chain: [llength $flops] flops traced"
}

# Order each chain by clock leaf
# The first and the last flop stay at the ports, whose paths placement and repair have timed, and whose
# nets are held untouched from the tree on, so no hold buffer could go there. Between them, leaves go from
# west to east by their flops' mean x, and the flops of a leaf from west to east.
set ordered {}
set crossings_before 0
set crossings_after 0
foreach entry $chains {
  lassign $entry flops head tail
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  if {[llength $flops] < 3} {
    lappend ordered [list $flops $head $tail]
    continue
  }
  set leaves {}
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $inst $x]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend groups [list [lsort -integer -index 1 $members] [expr {$sum / [llength $members]}]]
  }
  set order [list [lindex $flops 0]]
  foreach group [lsort -real -index 1 $groups] {
    foreach member [lindex $group 0] {
      lappend order [lindex $member 0]
    }
  }
  lappend order [lindex $flops end]

  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
  }
  lappend ordered [list $order $head $tail]
}
puts "Shift paths between clock leaves: $crossings_before before, $crossings_after after"

# Stitch again
# Repeaters that served only the old order are removed once nothing reads them.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $ordered $chain] order net tail
  set position 0
  foreach inst $order {
    restitch_connect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    puts $record "$chain $position [expr {$position % 2}] [$inst getName]"
    incr position
  }
  if {[$tail getNet] ne $net} {
    restitch_connect $tail $net
  }
}
close $record

set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $passed_repeaters {
    set output [[scan_output_term $inst] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set passed_repeaters $kept
}
puts "Scan repeaters left without loads and removed: $removed"
