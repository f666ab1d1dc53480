# Written constraints read back

source [file join [file dirname [info script]] handoff_libraries.tcl]
set design $::env(HANDOFF_TOP)

# Read the constraints on the hand-off netlist, with no project file
read_corner_libraries $::env(HANDOFF_LIBS)
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  puts "FAIL constraints: [file tail $::env(HANDOFF_SDC)] does not read alone: $message"
  exit 1
}

# Show what they leave open
check_setup -verbose
puts "Clocks: [lsort [lmap clock [all_clocks] {get_property $clock full_name}]]"
puts "PASS constraints read back"
