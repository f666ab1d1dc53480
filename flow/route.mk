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
