# Final figures

# Read the extracted parasitics for each corner
# Read once for all corners, the fast corner's hold comes out a few ps away from sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Time the func mode as sign-off does, with scan_en held low
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BLOCK_SDC)

# Report the stage
set stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]
