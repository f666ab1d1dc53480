# Paola-MCA clock tree and routing settings

# Clock tree
# Timing repair runs in POST_CTS_TCL, after the constraints are read again against the tree.
export PRE_CTS_TCL       = $(LAYOUT_DIR)/cts_prepare.tcl
export POST_CTS_TCL      = $(LAYOUT_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC         = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/grt_report.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report.tcl

# Margins of the 1,500 MHz grade
# The flow's final setup read 7.7 ps under sign-off's in run G2 and its global-route estimate 9 ps under,
# so setup repair at global route keeps nothing more in hand. Hold is padded to 5 ps, the grade's aim, and
# only at ends that miss it (REPAIR_HOLD_ARGS, in the tools' make include). At global route the port
# budgets are counted again from the global routes' clock arrivals (run W10). The margin there is 12 ps,
# since register-to-register ends still read up to 10 ps less hold after extraction, where the capture
# clock grows against the launch.
ifeq ($(PAOLA_GRADE),1500)
export HOLD_SLACK_MARGIN = 5
export GRT_SETUP_MARGIN = 0
export GRT_HOLD_MARGIN = 12
export GRT_READ_SDC = 1

# Order each scan chain by clock leaf once the tree is built, so that few shift paths cross leaves and
# need hold buffers (flow/scan_restitch.tcl)
export SCAN_RESTITCH = 1
export SCAN_ENABLE_LEAVES_HELD = 1
export SCAN_ENABLE_LEAF_SPAN = 60

# Let gates of 20 registers or more drive them without a tree, each copy of a gate at 50 ps or less at
# typical by its estimate (flow/clock_trunk.tcl), and keep a tree where that needs more than four gates.
# Sign-off holds clock-pin slew at TT to 60 ps. The estimate read 112 ps where sign-off found 101.6 ps on
# run W8's layout, so it errs high, and the 10 ps left cover leaf wires routed on M2 and M3, which have
# twice the resistance of M5.
export CLOCK_GATE_DIRECT = 1
export CLOCK_GATE_DIRECT_LEAST = 20
export CLOCK_GATE_DIRECT_SLEW = 50
export CLOCK_GATE_DIRECT_COPIES = 4
endif
