# Paola-MCA layout settings

export DESIGN_NAME       = paola_mca
export PLATFORM          = asap7
export LAYOUT_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SDC_FILE         ?= $(abspath $(LAYOUT_DIR)/../constraints/paola_mca.sdc)

# Libraries and corners
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/analysis.tcl

# Floorplan
# The outline gives 62% with a 4:1 die by the rule of size_outline.tcl, from a netlist of 102,473 cells
# (17,342 um2 with scan flops). It is derived again from the netlist at RTL freeze and then kept.
export DIE_AREA          = 0 0 453.60 113.40
export CORE_AREA         = 2.16 2.16 451.44 111.24
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_replace.tcl
export IO_CONSTRAINTS    = $(LAYOUT_DIR)/pins.tcl
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5

# Macros
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.944
export MACRO_ROWS_HALO_Y = 2.16

# Power grid
export PDN_TCL           = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL      = $(LAYOUT_DIR)/floorplan_def.tcl

# Placement
export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/place_repair.tcl
export SCAN_CHAINS       = 16

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Speed grade
# The 1,500 MHz grade reads the updated kit through PLATFORM_DIR, which the build sets, and bars its
# don't-use cells in every step that sizes cells. Since FOOTPRINT_TCL also leaves out the flow's pin
# placement, its pins are put where the 1.41 GHz layout has them, before global placement.
ifeq ($(PAOLA_GRADE),1500)
export FOOTPRINT_TCL     = $(LAYOUT_DIR)/dont_use.tcl
export DONT_USE_EVERY_STEP = 1
export REPAIR_SCAN_MODE_NETS = 1
export CLOCK_GATE_SPLIT = 1
export KEEP_PORT_BUFFERS = 1
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/grade/slot_pins.tcl
export SLOT_PINS = $(LAYOUT_DIR)/grade/slot_pins.txt
# The read holding register and its clock gate stay in one tap column, x 48 to 56 um (run C5)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/grade/read_hold_region.tcl
export READ_HOLD_REGION = 48 46 56 64
# Time func with scan_en free in every step, as the tree and global route stages already did (run T1)
export SCAN_ENABLE_FREE = 1
endif

# Clock tree, routing and finishing
include $(LAYOUT_DIR)/route.mk
