# Synthesis of paola_mca

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
if {$top eq "" || $out_dir eq "" || $sdc_file eq "" || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILE.."
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform_dir $::env(PLATFORM_DIR)
}
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Read the SS libraries, macros last
set vt_list {RVT LVT SLVT}
if {[info exists ::env(SYNTH_VT)]} {
  set vt_list $::env(SYNTH_VT)
}
puts "synth: reading the SS libraries of $vt_list"
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_2*.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the layout views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
flow_source $platform_dir/setRC.tcl

# Bar cells that the back end can't take
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous reset.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  set dont_use $::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use
set clock_gate_cell ICGx1_ASAP7_75t_R
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
  set clock_gate_cell $::env(SYNTH_CLOCK_GATE)
}
unset_dont_use $clock_gate_cell

# Set ties
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers by name
# Registers that are constant or equal from reset must stay, because the sign-off RTL
# check pairs every register of the netlist with one of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates
set_clock_gating -cells $clock_gate_cell

# Read the design
puts "synth: reading [llength $rtl_files] RTL files, top $top"
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
puts "synth: synthesizing"
file delete -force $out_dir/stages $out_dir/hints
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set options $::env(SYNTH_OPTIONS)
}
synthesize {*}$options -stages $out_dir/stages

# Write the netlist and the equivalence hints
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt

# Count cells by kind and threshold voltage
set total 0
set registers 0
set buffers 0
set macros 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  incr total
  set area [expr {$area + [get_property $cell area]}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    incr registers
  } elseif {[regexp {^(BUF|HB|INV|TIE)} $master]} {
    incr buffers
  }
}
set standard [expr {$total - $macros}]
set logic [expr {$standard - $buffers}]
set summary [open $out_dir/summary.txt w]
puts $summary "cells $standard"
puts $summary "logic_cells $logic"
puts $summary "macros $macros"
puts $summary "registers $registers"
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $standard}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
puts "synth: [llength [get_cells *]] instances written to $out_dir/$top.v"
