# Timing analysis settings after the kit update

# Load the updated wire values
source $::env(KIT_SET_RC)

# Give the power layers a resistance
# The platform leaves M8 and M9 without one, which stops the power grid reports.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5
# The platform prices them at 51 ohm/um, more than twice what the tree's routes on M4 to M7 have.
set_wire_rc -clock -layer M5
