# Scan chain stitching

source [file join [file dirname [info script]] scan_nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]

# Sort the scan flops by clock domain
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port $inst]
  lassign [$inst getLocation] x y
  switch -- $clock {
    clk {lappend core_flops [list $inst $x $y]}
    cfg_clk {lappend port_flops [list $inst $x $y]}
    default {error "Scan flop [$inst getName] has no clock from clk or cfg_clk."}
  }
}
puts "Scan flops on clk: [llength $core_flops], on cfg_clk: [llength $port_flops]"

# Split the core flops into bands of equal count from south to north
# Each band is then one chain, ordered from west to east.
set chains {}
set core_flops [lsort -real -index 2 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lsort -real -index 1 [lrange $core_flops $first $last]]
}
lappend chains [lsort -real -index 1 $port_flops]

# Keep synchronizer first stages off the chain ends
# The last flop drives a port, which the crossing check forbids for a first stage, so the nearest other flop takes its place.
set first_stages [scan_first_stages $block]
puts "Synchronizer first stages: [dict size $first_stages]"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [[lindex $flops $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "Chain $chain holds synchronizer first stages only."
  }
  if {$index < [llength $flops] - 1} {
    set moved [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $moved]]
    lset chains $chain $flops
    puts "Chain $chain: moved [[lindex $moved 0] getName] to the end"
  }
}

# Stitch each chain from its scan_in port to its scan_out port
# Every scan flop inverts, so a chain of odd length gets an inverter ahead of scan_out to pass data unchanged.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "Ports of scan chain $chain are missing."
  }

  set previous_net [$scan_in getNet]
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$inst findITerm QN] connect $previous_net
    }
    puts $record "$chain $position [expr {$position % 2}] [$inst getName]"
    incr position
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[llength $flops] % 2} {
    set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "scan_out_inverter$chain"]
    [$inverter findITerm A] connect $previous_net
    [$inverter findITerm Y] connect $out_net
    lassign [[lindex $flops end 0] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    $scan_out connect $out_net
  } else {
    $scan_out connect $previous_net
  }
  puts "Chain $chain: [llength $flops] flops, [[lindex $flops 0 0] getName] to [[lindex $flops end 0] getName]"

  # Remove the tie cell that held the port
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[regexp {^TIE} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
close $record

# Build the scan enable tree on the stitched flops
source [file join [file dirname [info script]] scan_enable_tree.tcl]
