# Libraries of a corner

# Read the standard cells first, since the first library sets the time unit (ps) and the SRAM view is in ns.
proc read_corner_libraries {files {corner ""}} {
  set cells [lsearch -all -inline -not $files *fakeram*]
  if {![llength $cells]} {
    error "No standard-cell library is among the corner's files: $files"
  }
  set ordered [concat $cells [lsearch -all -inline $files *fakeram*]]
  foreach file $ordered {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}
