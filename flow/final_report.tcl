# Final figures

# Extract the wires again with sign-off's extractor, where the build asks for it
# The router's own extractor read 9% more wire capacitance than sign-off's on the same rules (135.3 against
# 123.1 pF), which put the final setup at SS 7.7 ps under sign-off's in run G2 (run T1).
set spef $::env(RESULTS_DIR)/6_final.spef
if {[info exists ::env(FINAL_EXTRACT)]} {
  set spef $::env(RESULTS_DIR)/6_final_open.spef
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$spef \
    KIT_SET_RC=$::env(SET_RC_TCL) KIT_RCX_RULES=$::env(RCX_RULES) {*}$::env(FINAL_EXTRACT) \
    >& $::env(LOG_DIR)/6_extract.log
}

# Read the extracted parasitics for each corner
# Read once for all corners, the fast corner's hold comes out a few ps away from sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Time the func mode as sign-off does
# scan_en is held low, or left free in the grade, where sign-off's timer reads the same (run T1).
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(BLOCK_SDC)
if {[env_var_equals SCAN_ENABLE_FREE 1]} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Report the stage
set stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]

# Check the clock-pin slew on the extracted wires
set clock_slew_spef $spef
source [file join [file dirname [info script]] clock_slew_check.tcl]
