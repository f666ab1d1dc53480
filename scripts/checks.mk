# Project checks beyond sign-off
#
# Flat timing across a hierarchy is not checked, because the block is one flat level.

-include tools/own_checks.mk

OWN_DIR := $(BUILD)/own

# Netlists and layouts under check
# Each defaults to the routed view once it exists. Give another on the command line, for example
# make own-scan CHECK_NETLIST=build/own/3_place.odb.v
CHECK_NETLIST ?= $(firstword $(wildcard $(RESULTS)/6_final.v) $(PLACED_NETLIST))
CHECK_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(PLACED_DEF))
FLOORPLAN_DEF ?= $(RESULTS)/2_floorplan.def
SCAN_CHAINS_FILE ?= $(RESULTS)/scan_chains.txt
XSTATE_NETLIST ?= $(SYNTH_NETLIST)
CLOCK_LAYOUT ?= $(firstword $(wildcard $(RESULTS)/6_final.def) $(RESULTS)/4_cts.odb)
CLOCK_SPEF ?= $(if $(filter %6_final.def,$(CLOCK_LAYOUT)),$(RESULTS)/6_final.spef)

OWN_CHECKS := own-scan own-xstate own-area own-clocks own-latency

# The grade must also fit the 1.41 GHz block's slot and use no banned cell
ifeq ($(GRADE),1500)
OWN_CHECKS += own-slot own-banned
SLOT_REFERENCE_DEF ?= build/flow/results/asap7/paola_mca/base/6_final.def
AREA_FLOORPLAN_RULE := at_most
else
AREA_FLOORPLAN_RULE := equal
endif

.PHONY: own-checks $(OWN_CHECKS) own-netlist

# Run every check, and fail if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# Scan shift through every chain
own-scan:
	tclsh scripts/scan_shift.tcl $(CHECK_NETLIST) $(SCAN_CHAINS_FILE) $(OWN_DIR)/scan_shift

# No unknown control output after reset
own-xstate:
	$(call require,$(SIM_TOOL))
	$(XSTATE_SIMULATE) $(XSTATE_NETLIST) $(OWN_DIR)/xstate

# Utilization, outline and SLVT share
own-area:
	AREA_FLOORPLAN_RULE=$(AREA_FLOORPLAN_RULE) tclsh scripts/check_area.tcl $(CHECK_DEF) $(CHECK_NETLIST) $(FLOORPLAN_DEF)

# Clock skew, insertion delay and port registers at every corner
own-clocks:
	LAYOUT_TO_DEF="$(LAYOUT_TO_DEF)" CLOCK_SPEF="$(CLOCK_SPEF)" tclsh scripts/clock_timing.tcl $(CLOCK_LAYOUT) $(OWN_DIR)/clocks

# Latency from buffer read to result write
own-latency:
	tclsh scripts/latency.tcl $(DESIGN_JSON) $(OWN_DIR)/latency

# Outline, pins, pin order, macros and power grid against the 1.41 GHz layout
own-slot:
	@test -f $(SLOT_REFERENCE_DEF) || $(MAKE) --no-print-directory GRADE=1410 synth finish
	tclsh scripts/check_slot.tcl $(SLOT_REFERENCE_DEF) $(CHECK_DEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

# Show that the slot check fails on a moved pin and on a moved macro
own-slot-fails:
	@mkdir -p $(OWN_DIR)/slot
	awk '/^PINS /{pins=1} pins && /USE SIGNAL/ {signal=1} signal && /PLACED|FIXED/ && !done {sub(/\( [0-9]+ /, "( 1080 "); done=1} {print}' \
	  $(CHECK_DEF) > $(OWN_DIR)/slot/moved_pin.def
	awk '/fakeram_256x64/ && /FIXED/ && !done {sub(/\( [0-9]+ /, "( 9990 "); done=1} {print}' \
	  $(CHECK_DEF) > $(OWN_DIR)/slot/moved_macro.def
	for layout in moved_pin moved_macro; do \
	  if tclsh scripts/check_slot.tcl $(SLOT_REFERENCE_DEF) $(OWN_DIR)/slot/$$layout.def \
	      $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef > $(OWN_DIR)/slot/$$layout.log; then \
	    echo "FAIL the slot check passed $$layout.def"; exit 1; \
	  fi; \
	  grep '^FAIL' $(OWN_DIR)/slot/$$layout.log; \
	done
	@echo "PASS the slot check fails on a moved pin and on a moved macro"

# No banned cell in the layout or the RTL
own-banned:
	tclsh eco/check_banned.tcl build/kit/banned.txt $(CHECK_DEF) $(RTL_FILES)

# Write the netlist of a layout DEF, for a layout whose flow wrote none
own-netlist:
	tclsh scripts/def_to_verilog.tcl $(CHECK_DEF) $(OWN_DIR)/$(notdir $(basename $(CHECK_DEF))).v
