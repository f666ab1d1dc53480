# Layout picture

set def_file $::env(LAYOUT_DEF)
set image_file $::env(LAYOUT_IMAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit and the layout
puts "Reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $def_file

# Draw cells, SRAMs and pins without the grid, with the density or the signal wires
set options {{Nets/Power false} {Nets/Ground false} {{Misc/Scale bar} true}}
if {![info exists ::env(LAYOUT_WIRES)] || !$::env(LAYOUT_WIRES)} {
  lappend options {{Heat Maps/Placement Density} true}
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -width 1200 {*}$display $image_file
puts "Wrote $image_file"
