# Outline from the synthesized area

# Read the kit and the netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(NETLIST)
link_design paola_mca

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum the cell area as it stands after scan replacement
# Every flop but the four reset synchronizer flops becomes its scan twin.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor]} {
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Cells %.0f um2 with %d scan flops, SRAMs %.0f um2" $cell_area $flops $macro_area]

# Choose the core height in rows for 62% with a 4:1 die
# Taps are counted as two end caps per row segment and one tap every 25 um, with rows beside the SRAMs cut into ten segments.
set margin 2.16
set row_height 0.27
set tap_area [expr {0.108 * 0.27}]
set best {}
for {set rows 300} {$rows < 700} {incr rows} {
  set height [expr {$rows * $row_height}]
  set width [expr {4 * ($height + 2 * $margin) - 2 * $margin}]
  set sram_rows [expr {int(2 * (42.0 + 2.16) / $row_height)}]
  set taps [expr {$rows * ($width / 25.0 + 2) + $sram_rows * 18}]
  set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]
  if {$best eq "" || abs($utilization - 0.62) < abs([lindex $best 3] - 0.62)} {
    set best [list $rows $width $height $utilization]
  }
}
lassign $best rows width height utilization
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Core %.2f x %.2f um (%d rows), utilization %.1f%%" $width $height $rows [expr {100 * $utilization}]]
puts [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
