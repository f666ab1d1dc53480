#!/usr/bin/env tclsh
# Late kit update

if {[llength $argv] != 5} {
  puts stderr "usage: kit_update.tcl OUT_DIR PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS"
  exit 2
}
lassign $argv out_dir platform_dir slow_libs typical_libs fast_libs
set out_dir [file normalize $out_dir]
set cap_scale 1.10
set raised_layers {2 3 4 5}
# Write the update afresh, but keep the platform copy that the 1,500 MHz grade builds from it
# (scripts/kit_platform.sh), which a grade's run may be reading: it is made again only if its content changes.
file mkdir $out_dir
foreach entry [glob -nocomplain -directory $out_dir *] {
  if {[file tail $entry] ni {platform platform.sha256}} {
    file delete -force $entry
  }
}
file mkdir $out_dir/lib

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path wb]
  puts -nonewline $channel $text
  close $channel
}

# Return the index of the brace that closes the group opened at start
proc group_end {text start} {
  set depth 0
  set at $start
  while {[regexp -start $at -indices {[{}]} $text found]} {
    set at [lindex $found 0]
    if {[string index $text $at] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $at
    }
    incr at
  }
  error "unbalanced braces after index $start"
}

# List the groups of a kind directly inside text as {name first last}
proc groups {text kind} {
  set found {}
  set at 0
  while {[regexp -start $at -indices "\\m$kind\\s*\\(\\s*\"?(\[^\\s\")\]+)\"?\\s*\\)\\s*\\u007b" $text whole name]} {
    set open [lindex $whole 1]
    set close [group_end $text $open]
    lappend found [list [string range $text {*}$name] [lindex $whole 0] $close]
    set at [expr {$close + 1}]
  }
  return $found
}

proc attribute {text name} {
  if {[regexp "\\m$name\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $text -> value]} {
    return [string trim $value]
  }
  return ""
}

# Evaluate a Liberty function on every input combination
proc truth_table {function inputs} {
  regsub -all {[A-Za-z_]\w*} $function {$value(&)} formula
  set formula [string map {* && + ||} $formula]
  set table {}
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set bit 0
    foreach input $inputs {
      set value($input) [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [expr $formula ? 1 : 0]
  }
  return $table
}

# List every way to split the inputs into groups, each as a list of input lists
proc partitions {inputs} {
  if {[llength $inputs] == 0} {
    return [list {}]
  }
  set first [lindex $inputs 0]
  set found {}
  foreach rest [partitions [lrange $inputs 1 end]] {
    lappend found [linsert $rest 0 [list $first]]
    for {set index 0} {$index < [llength $rest]} {incr index} {
      lappend found [lreplace $rest $index $index [linsert [lindex $rest $index] 0 $first]]
    }
  }
  return $found
}

# Name the AND-OR-invert or OR-AND-invert form of a four-input function, if it has one
proc inverting_form {table inputs} {
  if {[llength $inputs] != 4} {
    return ""
  }
  foreach split [partitions $inputs] {
    set sizes [lsort -integer -decreasing [lmap group $split {llength $group}]]
    if {[llength $split] < 2 || [lindex $sizes 0] < 2} {
      continue
    }
    set and_or {}
    set or_and {}
    foreach group $split {
      lappend and_or "([join $group { * }])"
      lappend or_and "([join $group { + }])"
    }
    set label [join $sizes ""]
    if {[truth_table "!([join $and_or { + }])" $inputs] eq $table} {
      return "AOI$label"
    }
    if {[truth_table "!([join $or_and { * }])" $inputs] eq $table} {
      return "OAI$label"
    }
  }
  return ""
}

# Find the banned cells of one library
proc banned_cells {text} {
  if {![regexp {\mlibrary\s*\(\s*"?([^\s")]+)} $text -> library]} {
    error "no library group"
  }
  set slvt [regexp {_SLVT_} $library]
  set found {}
  foreach cell [groups $text cell] {
    lassign $cell name first last
    set body [string range $text $first $last]
    if {[attribute $body clock_gating_integrated_cell] ne ""} {
      if {[regexp {^[A-Z]+x1_} $name]} {
        lappend found [list $name "x1 clock gate"]
      }
      continue
    }
    if {!$slvt} {
      continue
    }
    set inputs {}
    set functions {}
    foreach pin [groups $body pin] {
      lassign $pin pin_name pin_first pin_last
      set pin_body [string range $body $pin_first $pin_last]
      set direction [attribute $pin_body direction]
      if {$direction eq "input"} {
        lappend inputs $pin_name
      } elseif {$direction eq "output" && [set function [attribute $pin_body function]] ne ""} {
        lappend functions $function
      }
    }
    if {[llength $functions] != 1 || [llength [lsort -unique [concat $inputs \
        [regexp -all -inline {[A-Za-z_]\w*} [lindex $functions 0]]]]] != [llength $inputs]} {
      continue
    }
    set form [inverting_form [truth_table [lindex $functions 0] $inputs] $inputs]
    if {$form ne ""} {
      lappend found [list $name "$form in SLVT"]
    }
  }
  return [list $library $found]
}

# Cut the named cells out of a library
proc without_cells {text names} {
  set kept ""
  set at 0
  foreach cell [groups $text cell] {
    lassign $cell name first last
    if {$name ni $names} {
      continue
    }
    set line_start [expr {[string last "\n" $text $first] + 1}]
    append kept [string range $text $at [expr {$line_start - 1}]]
    set at [expr {$last + 1}]
    if {[string index $text $at] eq "\n"} {
      incr at
    }
  }
  append kept [string range $text $at end]
  return $kept
}

# Query the libraries
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set banned [dict create]
set texts [dict create]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    if {![file exists $lib]} {
      puts stderr "kit_update: $lib is missing"
      exit 1
    }
    set text [read_text $lib]
    lassign [banned_cells $text] library found
    foreach entry $found {
      lassign $entry name reason
      dict set banned $name $reason
      dict lappend corner_count $corner $name
    }
    dict set texts $lib $text
    puts [format "kit_update: %-44s %2d banned" $library [llength $found]]
  }
}
set names [lsort [dict keys $banned]]
if {[llength $names] == 0} {
  puts stderr "kit_update: the query found no banned cell"
  exit 1
}

# Check that each corner bans the same cells
foreach corner {slow typical fast} {
  set listed [lsort -unique [dict get $corner_count $corner]]
  if {$listed ne $names} {
    puts stderr "kit_update: the $corner corner bans [llength $listed] cells, the others [llength $names]"
    exit 1
  }
}

# Write the libraries without the banned cells
set copies [dict create]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    set copy $out_dir/lib/[file rootname [file tail $lib]]
    if {![string match *.gz $lib]} {
      set copy $out_dir/lib/[file tail $lib]
    }
    set text [without_cells [dict get $texts $lib] $names]
    foreach name $names {
      if {[regexp "\\mcell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text]} {
        puts stderr "kit_update: $name is still in $copy"
        exit 1
      }
    }
    write_text $copy $text
    dict lappend copies $corner $copy
  }
}

# Write the banned list
set channel [open $out_dir/banned.txt w]
foreach name $names {
  puts $channel $name
}
close $channel
foreach name $names {
  puts [format "kit_update: banned %-26s %s" $name [dict get $banned $name]]
}

# Raise the layer capacitance of the wire values
set rc_lines {}
set table {}
foreach line [split [string trimright [read_text $platform_dir/setRC.tcl]] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+(\S+)} $line -> metal capacitance]} {
    regexp {\-resistance\s+(\S+)} $line -> resistance
    set raised $capacitance
    if {$metal in $raised_layers} {
      set raised [format %.5E [expr {$capacitance * $cap_scale}]]
      regsub -- {-capacitance\s+\S+} $line "-capacitance $raised" line
    }
    lappend table [list M$metal $resistance $capacitance $raised]
  } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+(\S+)} $line -> kind capacitance]} {
    # The layer-free estimates average the routing layers, most of whose wire in this block lies on
    # M2 to M5, so they rise by the same share.
    set raised [format %.5E [expr {$capacitance * $cap_scale}]]
    regsub -- {-capacitance\s+\S+} $line "-capacitance $raised" line
    lappend table [list $kind "" $capacitance $raised]
  }
  lappend rc_lines $line
}
write_text $out_dir/setRC.tcl "[join $rc_lines \n]\n"
set raised_count 0
foreach row $table {
  if {[lindex $row 2] != [lindex $row 3]} {
    incr raised_count
  }
}
if {$raised_count != [llength $raised_layers] + 2} {
  puts stderr "kit_update: raised $raised_count wire values in setRC.tcl, expected [expr {[llength $raised_layers] + 2}]"
  exit 1
}
set channel [open $out_dir/rc_figures.txt w]
puts $channel [format "%-7s %-14s %-14s %-14s" layer "ohm/um" "fF/um before" "fF/um after"]
foreach row $table {
  lassign $row layer resistance before after
  if {$resistance ne ""} {
    set resistance [format %.4f [expr {$resistance * 1000}]]
  }
  puts $channel [format "%-7s %-14s %-14.5f %-14.5f" $layer $resistance $before $after]
}
close $channel

# Raise the capacitance columns of the extraction rules for the same layers
# A DIST row holds spacing, coupling capacitance, fringe capacitance and resistance. The RESOVER
# tables hold resistance alone, so they stay as they are.
set rules {}
set metal 0
set table_kind ""
set changed 0
foreach line [split [read_text $platform_dir/rcx_patterns.rules] "\n"] {
  if {[regexp {^Metal\s+(\d+)\s+(\w+)} $line -> metal table_kind]} {
  } elseif {$metal in $raised_layers && $table_kind ne "RESOVER"
            && [regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> distance coupling fringe resistance]
            && [string is double -strict $distance]} {
    set line [format "%s %g %g %s" $distance [expr {$coupling * $cap_scale}] [expr {$fringe * $cap_scale}] $resistance]
    incr changed
  }
  lappend rules $line
}
write_text $out_dir/rcx_patterns.rules [join $rules \n]
puts "kit_update: raised $changed rows of the extraction rules on M[join $raised_layers {, M}]"
if {$changed == 0} {
  puts stderr "kit_update: no row of the extraction rules was raised"
  exit 1
}

# Write the make variables
set channel [open $out_dir/kit.mk w]
puts $channel "# Kit after the late update\n"
puts $channel "KIT_DIR := $out_dir"
foreach corner {slow typical fast} {
  puts $channel "KIT_LIBS_[string toupper $corner] := [join [dict get $copies $corner] " \\\n  "]"
}
puts $channel "KIT_RCX_RULES := $out_dir/rcx_patterns.rules"
puts $channel "KIT_SET_RC := $out_dir/setRC.tcl"
puts $channel "KIT_DONT_USE := $names"
close $channel
puts "kit_update: wrote $out_dir with [llength $names] banned cells"
