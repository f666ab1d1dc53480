# Paola-MCA constraints

# Select mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "paola_mca.sdc: unknown mode '$mode', expected func or shift"
}

# Select speed grade
if {[info exists ::PAOLA_GRADE]} {
  set grade $::PAOLA_GRADE
} elseif {[info exists ::env(PAOLA_GRADE)]} {
  set grade $::env(PAOLA_GRADE)
} else {
  set grade 1410
}
if {$grade ni {1410 1500}} {
  error "paola_mca.sdc: unknown grade '$grade', expected 1410 or 1500"
}

# Core clock
if {$mode eq "func"} {
  set clk_period [dict get {1410 709 1500 667} $grade]
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# Register-port clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM view is typical only, so its delays get 10% on each side instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Test mode per mode
if {$mode eq "func"} {
  # Functional operation holds scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation keeps the reset synchronizers and clock gates in use
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift holds scan enable high
  set_case_analysis 1 [get_ports scan_en]
  # Shift bypasses the reset synchronizers and opens the clock gates
  set_case_analysis 1 [get_ports scan_mode]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Estimator link
set est_inputs [get_ports -filter "direction == input" est_*]
set_input_delay {*}$core_outside -max 285 $est_inputs
set_input_delay {*}$core_outside -min 0 $est_inputs
set_output_delay {*}$core_outside -max 285 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0 [get_ports est_ready]

# Report link
set rpt_outputs [get_ports -filter "direction == output" rpt_*]
set_input_delay {*}$core_outside -max 355 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 355 $rpt_outputs
set_output_delay {*}$core_outside -min 0 $rpt_outputs

# Register port
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_inputs [delete_from_list $cfg_inputs [get_ports {cfg_clk cfg_rst_n}]]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 4500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports
# Chain 15 shifts on cfg_clk and the others on clk. In shift the tester has 40% of the
# 10 ns period each way. In func the chain ends only need to meet the link budgets of
# their edges (scan_in west, scan_out east), since nothing is shifted.
if {$mode eq "func"} {
  set scan_in_budget 285
  set scan_out_budget 355
} else {
  set scan_in_budget 4000
  set scan_out_budget 4000
}
set cfg_scan_input [get_ports {scan_in[15]}]
set cfg_scan_output [get_ports {scan_out[15]}]
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_mode scan_in*}] $cfg_scan_input]
set core_scan_outputs [delete_from_list [get_ports scan_out*] $cfg_scan_output]
set_input_delay {*}$core_outside -max $scan_in_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_out_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $scan_in_budget $cfg_scan_input
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_input
set_output_delay {*}$cfg_outside -max $scan_out_budget $cfg_scan_output
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_output

# Crossings and asynchronous inputs
# Every crossing lands on a two-flop synchronizer or on data that one qualifies, so only
# the wire and gate delay to the first flop matters. It is bounded to one core period
# without clock latency, and hold is not checked because the edges have no fixed phase.
set crossing_bound $clk_period

# The resets are synchronized in their own domain. With scan_mode high they reach every
# register directly, and that whole fan-out is held to the same bound.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
# Bound the reset inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# No hold check on the reset inputs
set_false_path -hold -from $reset_inputs

# The first stage of each synchronizer takes a signal from the other clock domain.
set synchronizer_inputs [get_pins -hierarchical {*u_regs.u_core.u_sync.stage1*/D *u_regs.u_port.u_sync.stage1*/D}]
# Bound the synchronizer inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizer_inputs
# No hold check on the synchronizer inputs
set_false_path -hold -to $synchronizer_inputs

# The shadow settings, the read index and the read holding register are each held still
# while a synchronized request or acknowledge tells the other domain to take them. Only
# their paths into the other domain are excepted, since the read index also holds itself.
set cfg_qualified [get_pins -hierarchical {*u_regs.u_port.shadow*/CLK *u_regs.u_port.read_index*/CLK}]
set core_qualified [get_pins -hierarchical *u_regs.u_core.read_hold*/CLK]
# Bound the settings and read index into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_qualified -to [get_clocks clk]
# No hold check on the settings and read index into the core
set_false_path -hold -from $cfg_qualified -to [get_clocks clk]
# Bound the read data into the register port
set_max_delay $crossing_bound -ignore_clock_latency -from $core_qualified -to [get_clocks cfg_clk]
# No hold check on the read data into the register port
set_false_path -hold -from $core_qualified -to [get_clocks cfg_clk]
