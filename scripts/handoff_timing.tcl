# Port timing of a hand-off view

source [file join [file dirname [info script]] handoff_libraries.tcl]
set design $::env(HANDOFF_TOP)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set result_file $::env(HANDOFF_OUT)
puts "Timing the $view view of $design, $mode mode, $corner"

# Port groups: name, direction, port patterns, ports left out
set groups {
  {est_* in}      input  {est_*}        {}
  rpt_ready       input  {rpt_ready}    {}
  {cfg_* in}      input  {cfg_*}        {cfg_clk cfg_rst_n}
  scan_en         input  {scan_en}      {}
  scan_mode       input  {scan_mode}    {}
  scan_in[14:0]   input  {scan_in*}     {scan_in[15]}
  scan_in[15]     input  {scan_in[15]}  {}
  rst_n           input  {rst_n}        {}
  cfg_rst_n       input  {cfg_rst_n}    {}
  est_ready       output {est_ready}    {}
  {rpt_* out}     output {rpt_*}        {}
  {cfg_* out}     output {cfg_*}        {}
  scan_out[14:0]  output {scan_out*}    {scan_out[15]}
  scan_out[15]    output {scan_out[15]} {}
}
set clock_ports {clk cfg_clk}

# Split the written constraints into whole commands
set channel [open $::env(HANDOFF_SDC)]
set commands {}
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command] || [string match {*\\} $line]} {
    continue
  }
  set command [string trim $command]
  if {$command ne "" && ![string match #* $command]} {
    lappend commands $command
  }
  set command ""
}
close $channel

# Ports held by case analysis, bounded without clock latency, or without hold check
set constant_ports {}
set bound_ports {}
set unheld_ports {}
foreach command $commands {
  set named [lmap {- port} [regexp -all -inline {\[get_ports\s+\{?([^\]\}]+)\}?\]} $command] {set port}]
  if {[string match set_case_analysis* $command]} {
    lappend constant_ports {*}$named
  } elseif {[string match set_max_delay* $command] && [string match *-ignore_clock_latency* $command]} {
    lappend bound_ports {*}$named
  } elseif {[regexp {^set_false_path\s+-hold} $command]} {
    lappend unheld_ports {*}$named
  }
}
proc all_in {names list} {
  expr {[llength $names] > 0 && [llength [lmap name $names {expr {$name in $list ? [continue] : $name}}]] == 0}
}

# Load the view, one corner alone
read_corner_libraries $::env(HANDOFF_LIBS)
if {$view eq "flat"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $design
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_liberty $::env(HANDOFF_MODEL)
}

# Wrap the model in a top with the netlist's ports
if {$view eq "model"} {
  set channel [open $::env(HANDOFF_NETLIST)]
  set text [read $channel]
  close $channel
  if {![regexp -indices "module\\s+$design\\s*\\(" $text found]} {
    error "No module $design in $::env(HANDOFF_NETLIST)"
  }
  set body [string range $text [lindex $found 1] [string first endmodule $text [lindex $found 1]]]
  set names {}
  set declarations {}
  set connections {}
  foreach {- direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+?)\s*;} $body] {
    lappend names $name
    lappend declarations "  $direction [expr {$range eq "" ? "" : "\[$range\] "}]$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $result_file].v
  set channel [open $wrapper w]
  puts $channel "module ${design}_chip ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel endmodule
  close $channel
  read_verilog $wrapper
  link_design ${design}_chip
}

# Read the reference registers' clock arrivals that the flat view found
# An input delay adds the late arrival for setup and the early one for hold. An output delay moves the
# capture edge, so it takes off the early arrival for setup and the late one for hold.
if {$view eq "model"} {
  set channel [open $::env(HANDOFF_FLAT)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - pin early late
      set reference($pin) [list $early $late]
    }
  }
  close $channel
}

# Apply the constraints
# The model session has no inner pins. Port delays against a reference register take its arrival
# from the flat view, and commands on inner pins or on the SRAM's cells are left out.
set references {}
set left_out 0
foreach command $commands {
  if {[string match current_design* $command]} {
    continue
  }
  if {$view eq "flat"} {
    if {[regexp -- {-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $command -> pin] && $pin ni $references} {
      lappend references $pin
    }
    eval $command
    continue
  }
  if {[regexp -- {^(set_(input|output)_delay)\s+(\S+)\s+(.*)-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]\s*(.*)$} \
      $command -> name direction delay before pin after]} {
    if {![info exists reference($pin)]} {
      error "The flat view gave no arrival at reference $pin"
    }
    lassign $reference($pin) early late
    if {$direction eq "input"} {
      set delay [expr {$delay + ([string match {*-max*} $before] ? $late : $early)}]
    } else {
      set delay [expr {$delay - ([string match {*-max*} $before] ? $early : $late)}]
    }
    eval [list $name $delay] $before $after
    continue
  }
  if {[regexp {get_pins|get_cells|get_lib_cells} $command]} {
    incr left_out
    continue
  }
  eval $command
}
if {$view eq "model"} {
  puts "Left out $left_out commands on inner pins and cells"
}

set channel [open $result_file w]

# Record the reference registers' clock arrivals
foreach pin $references {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "No rising clock arrival at reference $pin: $text"
  }
  puts $channel [list reference $pin $early $late]
  puts "Reference $pin: early $early, late $late"
}

# Check that each signal port is in exactly one group
set group_names {}
foreach {group direction patterns left} $groups {
  set names [lmap port [get_ports -quiet -filter "direction == $direction" $patterns] {get_full_name $port}]
  dict set group_names $group [lmap name $names {expr {$name in $left ? [continue] : $name}}]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set count [llength [lsearch -all -exact [concat {*}[dict values $group_names]] $name]]
  if {$name ni $clock_ports && $count != 1} {
    error "Port $name lies in $count groups"
  }
}

# Find the worst path of a group and check
proc worst_path {direction ports path_delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side $ports -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Time each group and check, with and without the credit for a clock path that launch and capture share
foreach {group direction patterns left} $groups {
  set names [dict get $group_names $group]
  set ports [get_ports $names]
  foreach {check path_delay} {setup max hold min} {
    set record [list group $group direction $direction check $check ports [llength $names]]
    if {[all_in $names $constant_ports]} {
      set kind constant
    } elseif {$check eq "setup" && [all_in $names $bound_ports]} {
      set kind bound
    } elseif {$check eq "hold" && [all_in $names $unheld_ports]} {
      set kind unchecked
    } else {
      set kind timed
    }
    lappend record kind $kind
    set sta_crpr_enabled 1
    set worst [worst_path $direction $ports $path_delay]
    if {$worst eq ""} {
      lappend record status none
      puts $channel $record
      puts [format "%-15s %-5s no path (%s)" $group $check $kind]
      continue
    }
    set slack [get_property $worst slack]
    set startpoint [get_full_name [get_property $worst startpoint]]
    set endpoint [get_full_name [get_property $worst endpoint]]

    set sta_crpr_enabled 0
    set bare [worst_path $direction $ports $path_delay]
    set bare_slack [get_property $bare slack]

    lappend record status found slack $slack bare_slack $bare_slack arrival [get_property $bare arrival] \
      required [get_property $bare required] startpoint $startpoint endpoint $endpoint
    puts $channel $record
    puts [format "%-15s %-5s slack %8.2f, without common path credit %8.2f, %s to %s (%s)" \
      $group $check $slack $bare_slack $startpoint $endpoint $kind]
  }
}
close $channel
puts "Wrote $result_file"
