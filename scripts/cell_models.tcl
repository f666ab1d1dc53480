# Cell models for netlist simulation

set stdcell_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set kit_logic_models [list $stdcell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $stdcell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $stdcell_dir/asap7sc7p5t_AO_RVT_TT_201020.v \
  $stdcell_dir/asap7sc7p5t_OA_RVT_TT_201020.v $stdcell_dir/empty.v]
set kit_flop_models [list $stdcell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v]

# Copy RVT models under every threshold voltage
# The kit models RVT cells only, and the other flavors have the same function. With keep_tables 0 the
# primitive tables are dropped, for a simulator that cannot read them.
proc write_cell_models {folder sources keep_tables} {
  file mkdir $folder
  set models {}
  foreach source $sources {
    if {![file exists $source]} {
      error "cell model $source is missing"
    }
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {!$keep_tables} {
      regsub -all {(?n)^primitive .*?^endprimitive} $text {} text
    }
    foreach flavor {R L SL} {
      set model $folder/${flavor}_[file tail $source]
      set channel [open $model w]
      puts $channel [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$flavor"]
      close $channel
      lappend models $model
    }
  }
  return $models
}
