# Tools of the project's own checks

# Four-state simulation of a netlist
XSTATE_SIMULATE = tclsh tools/xstate_sim.tcl

# DEF of a layout database, which OpenROAD cannot read
LAYOUT_TO_DEF = laypnr -no_init -exit tools/odb_to_def.tcl
