# Worst setup slack of each path class at SS

set platform $::env(PLATFORM_DIR)
set results $::env(LAYOUT_RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*] {
  if {[regexp {_(RVT|LVT|SLVT)_} $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $results/6_final.def
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(LAYOUT_SDC)
read_spef $results/6_final.spef

# Report the worst path of each class
proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts [format "%-28s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-28s %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Sort the register pins into classes by name
set classes {}
foreach pin [all_registers -data_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  foreach {label pattern} {
    "gain stage" {u_rotator\.(stage_[xy]\[0\]|g_gain_level\.level_[xy])}
    "micro-rotation" {u_rotator\.(stage_[xy]\[[1-9]\]|g_stage\[[0-8]\]\.g_own\.level_[xy])}
    "column ordering" {u_column_order\.}
    "subband average" {u_average\.}
    "metrics" {u_metrics\.}
    "crossings" {u_sync\.stage1}
  } {
    if {[regexp $pattern $name]} {
      dict lappend classes $label $pin
      break
    }
  }
}
dict for {label pins} $classes {
  worst $label -to $pins
}
set macro_outputs {}
foreach inst [get_cells *] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    lappend macro_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
}
worst "SRAM read" -through $macro_outputs
worst "input ports" -from [all_inputs]
worst "output ports" -to [all_outputs]
worst "all"
