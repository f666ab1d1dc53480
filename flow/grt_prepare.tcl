# Global routing preparation

# Reserve less of the upper layers than of the pin layers
# The long buses of the corner-turn buffer run east and west through the channel between the SRAM rows
# and over the SRAMs, where M6 is the only free horizontal layer, and the stock reserve of 25% on every
# layer left about 240 tracks of overflow there. M2 and M3 keep the reserve for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Aim the repairs at what extraction will read
# Setup at the estimator inputs reads about 20 ps better here than after extraction, so setup repair
# keeps that much in hand. Hold is padded wherever the estimate reads a miss: with the clock trunk the
# estimate and sign-off read the worst hold within a few ps of each other, and a margin of -15 ps left
# two scan chain inputs 4.7 ps short at FF (run C3).
set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 0}]
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 20}]

# Pad only the ends that miss the hold margin
# By default hold repair also pads ends that meet it narrowly: in run G2 it added 2,700 of its 2,966
# buffers after the worst hold slack had passed 4 ps.
# Where GRT_READ_SDC is set, the constraints are read again on the global routes before repair, so that
# the port budgets count from the register nearest the mean arrival there. The register chosen at the
# tree read 11 ps late at FF on global routes (run W9), so repair saw every input path 11 ps better than
# extraction did.
if {[info procs flow_repair_timing_helper] eq ""
    && ([info exists ::env(REPAIR_HOLD_ARGS)] || [env_var_equals GRT_READ_SDC 1])} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    if {[env_var_equals GRT_READ_SDC 1]} {
      set ::clock_tree_built 1
      set ::SIGNOFF_MODE func
      uplevel #0 [list read_sdc $::env(BLOCK_SDC)]
      unset_case_analysis [get_ports scan_en]
      set_false_path -from [get_ports scan_en]
      set_propagated_clock [all_clocks]
      puts "Port budgets counted again on the global routes"
    }
    set extra {}
    if {[info exists ::env(REPAIR_HOLD_ARGS)]} {
      set extra $::env(REPAIR_HOLD_ARGS)
    }
    flow_repair_timing_helper {*}$args {*}$extra
  }
}

# Even out the taps again on a first global route
# Routing moves the taps apart by up to 27 ps against the placement estimate (run C3), most of it between
# the two halves, since the west half of the H-tree detours around the buses over the buffer columns.
# The flow's own global route follows.
global_route
set ::clock_estimate -global_routing
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
