# Paola-MCA build

SHELL := /bin/bash

# Speed grade
# GRADE=1410 is the 1.41 GHz block of release 1.0. GRADE=1500 builds the 1,500 MHz grade on the
# updated kit, in build/g1500, through a copy of the platform that holds the kit's new files.
GRADE ?= 1410
ifeq ($(GRADE),1410)
BUILD := build
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/paola_mca.toml
unexport PLATFORM_DIR
else ifeq ($(GRADE),1500)
GRADE_BUILD ?= build/g1500
BUILD := $(GRADE_BUILD)
DESIGN_JSON := designs/paola_mca_1500.json
SIGNOFF_CONFIG := signoff/paola_mca_1500.toml
KIT_PLATFORM := build/kit/platform
KIT_STAMP := build/kit/platform.sha256
export PLATFORM_DIR := $(abspath $(KIT_PLATFORM))
else
$(error unknown GRADE '$(GRADE)', expected 1410 or 1500)
endif
export PAOLA_GRADE := $(GRADE)

SDC_FILE := constraints/paola_mca.sdc
FLOW_CONFIG := flow/config.mk
ROUTE_CONFIG := flow/route.mk
ROUTE_SCRIPTS := $(addprefix flow/,cts_prepare.tcl cts_repair.tcl clock_trunk.tcl clock_balance.tcl \
  grt_prepare.tcl grt_report.tcl stage_report.tcl final_report.tcl scan_restitch.tcl clock_slew_check.tcl)
PLACE_SCRIPTS := $(filter-out $(ROUTE_SCRIPTS),$(wildcard flow/*.tcl))
ifeq ($(GRADE),1500)
PLACE_SCRIPTS += $(wildcard flow/grade/*)
endif

# Read the design description
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)' 2>/dev/null)
TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])

# Build folders
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIM_DIR := $(BUILD)/sim
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
PLACED_DEF := $(RESULTS)/3_place.odb.def
PLACED_NETLIST := $(RESULTS)/3_place.odb.v
EQUIV_DIR := $(BUILD)/equiv
FLOORPLAN_CHECK := scripts/check_floorplan.tcl
LAYOUT_REPORT := scripts/layout_report.tcl
LAYOUT_PICTURE := scripts/layout_picture.tcl

include tools/tools.mk

.PHONY: all check sim array-test synth floorplan place cts route finish placed-def placed-netlist \
  signoff-bench bench-negative signoff-early floorplan-check layout-report equiv equiv-placed signoff signoff-frozen \
  signoff-build frozen-def-check eco-def-check proof picture kit-platform clean FORCE

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a new checkout, whose files all
# have new dates, does not redo a stage whose inputs are the same.
STAMP_DIR := $(BUILD)/stamps
stamp = @mkdir -p $(STAMP_DIR); sha256sum $(2) > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi

all: finish

# Tests
# The rotation array's own test runs both grades, with idle slots, empty windows and resets in traffic.
check: sim array-test

array-test:
	bash tests/array/run.sh $(abspath build/array)

sim: $(DESIGN_JSON)
	$(call require,$(SIM_TOOL))
	$(SIMULATE)

signoff-bench: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench $(SIGNOFF_BENCH_ARGS)

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMP_DIR)/synth.sha256: $(KIT_STAMP) FORCE
	$(call stamp,$@,$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(KIT_STAMP))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	$(call require,$(SYNTH_TOOL))
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout
# A new netlist, SDC or placement setting starts the layout over, since the flow tracks none of them.
$(STAMP_DIR)/layout.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) $(SDC_FILE) $(FLOW_CONFIG) $(PLACE_SCRIPTS) tools/tools.mk $(KIT_STAMP))

$(RESULTS)/1_2_yosys.v: $(STAMP_DIR)/layout.sha256
	rm -rf $(FLOW_WORK)/results/asap7/$(TOP) $(FLOW_WORK)/logs/asap7/$(TOP) \
	  $(FLOW_WORK)/reports/asap7/$(TOP) $(FLOW_WORK)/objects/asap7/$(TOP)
	mkdir -p $(RESULTS)
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

# A new clock tree or routing setting starts again from the placed design
$(STAMP_DIR)/route.sha256: FORCE
	$(call stamp,$@,$(ROUTE_CONFIG) $(ROUTE_SCRIPTS))

$(RESULTS)/route.start: $(STAMP_DIR)/route.sha256 $(RESULTS)/1_2_yosys.v
	rm -f $(RESULTS)/[456]_* $(FLOW_WORK)/logs/asap7/$(TOP)/base/[456]_* \
	  $(FLOW_WORK)/reports/asap7/$(TOP)/base/[456]_* $(RESULTS)/route.guide
	touch $@

floorplan place: $(RESULTS)/1_2_yosys.v
	$(call require,$(PNR_TOOL))
	$(FLOW_MAKE) $@

cts route finish: $(RESULTS)/route.start
	$(call require,$(PNR_TOOL))
	$(FLOW_MAKE) $@

# Draw the routed layout for the documents
PICTURE := $(if $(filter 1500,$(GRADE)),doc/images/routed_1500.png,doc/images/routed.png)

picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_IMAGE=$(PICTURE) LAYOUT_WIRES=1 \
	  openroad -no_init -exit $(LAYOUT_PICTURE)

# Print the figures of each layout stage
layout-report:
	tclsh $(LAYOUT_REPORT) $(FLOW_WORK)/logs/asap7/$(TOP)/base $(FLOW_WORK)/reports/asap7/$(TOP)/base

# Write the placed views afresh, since the flow makes them only when they are missing
placed-def: place
	rm -f $(PLACED_DEF)
	$(FLOW_MAKE) 3_place.odb.def

placed-netlist: place
	rm -f $(PLACED_NETLIST)
	$(FLOW_MAKE) 3_place.odb.v

# Checks on the layout
signoff-early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

floorplan-check: placed-def
	tclsh $(FLOORPLAN_CHECK) $(PLACED_DEF) $(FLOW_CONFIG)

# Prove the placed netlist
equiv-placed: placed-netlist
	$(call require,$(EQUIV_TOOL))
	$(PROVE) $(PLACED_NETLIST) $(SYNTH_DIR)/hints $(EQUIV_DIR)-placed

# Liberty files of the proof, whose cell functions the merge of clock gate copies reads
EQUIV_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA, \
  $(wildcard $(EQUIV_LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(wildcard $(EQUIV_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib)) $(EQUIV_LIBERTY_DIR)/fakeram_256x64.lib
MERGED_DIR := $(BUILD)/merged

# Prove the last netlist of the layout, else the synthesized one
# In the 1,500 MHz grade the clock trunk step copies clock gates for further tap columns. The copies
# are merged back into their original gates before the proof, once the merge has shown each copy's
# clock, enable and test enable to be the original's signals; a failed merge fails the target.
equiv: $(SYNTH_NETLIST)
	$(call require,$(EQUIV_TOOL))
ifeq ($(GRADE),1500)
	netlist=$$(ls $(RESULTS)/6_final.v $(PLACED_NETLIST) $(SYNTH_NETLIST) 2>/dev/null | head -n 1); \
	rm -rf $(MERGED_DIR) && mkdir -p $(MERGED_DIR) && \
	python3 scripts/merge_gate_copies.py $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  $$netlist $(MERGED_DIR)/$$(basename $$netlist) | tail -n 2 && test $${PIPESTATUS[0]} -eq 0 && \
	$(PROVE) $(MERGED_DIR)/$$(basename $$netlist) $(SYNTH_DIR)/hints $(EQUIV_DIR)
else
	$(PROVE) $$(ls $(RESULTS)/6_final.v $(PLACED_NETLIST) $(SYNTH_NETLIST) 2>/dev/null | head -n 1) \
	  $(SYNTH_DIR)/hints $(EQUIV_DIR)
endif

# Run a sign-off configuration and its own checks, and print both verdicts
# The own checks run even when the command fails.
define signoff_and_checks
	@mkdir -p build/signoff; log=build/signoff/$(basename $(notdir $(1))).log; \
	signoff run $(1) $(SIGNOFF_ARGS) 2>&1 | tee $$log; command_status=$${PIPESTATUS[0]}; \
	$(MAKE) --no-print-directory $(2); own_status=$$?; \
	echo "sign-off command on $(1): $$(grep -E '^SIGNOFF ' $$log | tail -n 1 || echo no verdict) (exit $$command_status)"; \
	echo "$(2): $$([ $$own_status -eq 0 ] && echo PASS || echo FAIL)"; \
	[ $$command_status -eq 0 ] && [ $$own_status -eq 0 ]
endef

# Routed DEFs of the signed-off layouts
# Since the kit update the 1.41 GHz tape-out database is the ECO build, and the pre-update layout is only
# its input, which must come out as run S6 signed it off. The ECO's DEF is run E3's.
FROZEN_DEF_SHA256 := 1d318e1bfc1757cf980c0b3e67040c7229141b9951bbe463c2e57d8ae91ae987
ECO_DEF_SHA256 := 8c8955166839f928991e1ae9a55464d9edf5f45fbad4e8d4ef7fdb209ec2cc91

# Compare a routed DEF with the signed-off one
def_check = @sum=$$(sha256sum $(1) | cut -d ' ' -f 1); \
  if [ "$$sum" = "$(2)" ]; then echo "PASS $(1) equals run $(3)'s DEF ($$sum)"; \
  else echo "FAIL $(1) is $$sum, not run $(3)'s $(2)"; exit 1; fi

frozen-def-check: finish
	$(call def_check,$(RESULTS)/6_final.def,$(FROZEN_DEF_SHA256),S6)

eco-def-check: eco
	$(call def_check,$(ECO_DIR)/$(ECO_NAME).def,$(ECO_DEF_SHA256),E3)

# Sign-off of the ECO build and the 1,500 MHz grade
# The pre-update 1.41 GHz layout is rebuilt and compared with run S6's DEF, then the ECO is run on it and
# compared with run E3's, and the grade is built. The two whole sign-off runs then go side by side, each
# on SIGNOFF_JOBS jobs, the grade's started a few minutes later so that their largest steps do not meet.
# The pre-update layout's own whole run is make signoff-frozen. Each run writes build/signoff/NAME.out and
# its status to build/signoff/NAME.status. A lane passes when the command exits 0 (SIGNOFF PASS, or OPEN on
# rows that the pending list names) and its own checks pass; the last line gives the command's verdict too.
SIGNOFF_JOBS ?= 3
SIGNOFF_STAGGER ?= 300

signoff:
	$(MAKE) --no-print-directory GRADE=1410 synth frozen-def-check
	$(MAKE) --no-print-directory GRADE=1410 eco-def-check
	$(MAKE) --no-print-directory GRADE=1500 synth finish
	@mkdir -p build/signoff; rm -f build/signoff/*.status; start=$$SECONDS; \
	( $(MAKE) --no-print-directory GRADE=1410 eco-signoff SIGNOFF_ARGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	    > build/signoff/eco.out 2>&1; \
	  echo $$? > build/signoff/eco.status ) & \
	( sleep $(SIGNOFF_STAGGER); \
	  $(MAKE) --no-print-directory GRADE=1500 signoff-build SIGNOFF_ARGS="-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" \
	    > build/signoff/grade.out 2>&1; \
	  echo $$? > build/signoff/grade.status ) & \
	wait; \
	for name in eco grade; do echo "== $$name"; grep -E '^(SIGNOFF |sign-off command|own-)' build/signoff/$$name.out; done; \
	verdict() { [ "$$(cat build/signoff/$$1.status 2>/dev/null)" = 0 ] && echo PASS || echo FAIL; }; \
	said() { grep -oE '^SIGNOFF [A-Z]+' build/signoff/$$1.out | tail -n 1 | cut -d' ' -f2; }; \
	echo "ECO build: $$(verdict eco) (sign-off $$(said eco)), 1,500 MHz grade: $$(verdict grade) (sign-off $$(said grade)), in $$(( (SECONDS - start) / 60 )) minutes"; \
	[ "$$(verdict eco)$$(verdict grade)" = PASSPASS ]

# Sign-off of the build that GRADE selects, with its own checks
signoff-build signoff-frozen: synth finish
	$(call signoff_and_checks,$(SIGNOFF_CONFIG),own-checks)

# The project's own checks, for what the sign-off command does not measure
-include scripts/checks.mk

# Proofs of the issue lock and of the subband count
# Every proof must pass, and every task on a mutated copy must fail.
proof:
	$(call require,sby)
	rm -rf build/proof && mkdir -p build/proof
	cd tests/proof && sby -f issue_lock.sby --prefix $(abspath build/proof)/issue_lock
	cd tests/proof && sby -f recip_count.sby --prefix $(abspath build/proof)/recip_count
	cd tests/proof && sby -f recip_links.sby -j 3 --prefix $(abspath build/proof)/recip_links

# Bench with a zero subband count, which the count checks must stop
bench-negative:
	tclsh scripts/recip_count_negative.tcl $(DESIGN_JSON) build/own/recip_negative

# Views for the chip's integration
-include scripts/handoff.mk

# Kit update and its ECO
-include eco/eco.mk

# Platform on the updated kit
# Its Liberty, wire values and extraction rules are the kit update's, and the rest links to the
# installed platform. It is made again only when the kit's files change.
kit-platform: kit-update
	@sum=$$(cat $(KIT_DIR)/lib/*.lib $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules scripts/kit_platform.sh | sha256sum); \
	if [ "$$sum" != "$$(cat $(KIT_DIR)/platform.sha256 2>/dev/null)" ]; then \
	  scripts/kit_platform.sh $(KIT_DIR) $(FLOW_HOME)/platforms/asap7 $(KIT_DIR)/platform && echo "$$sum" > $(KIT_DIR)/platform.sha256; \
	fi

ifdef KIT_PLATFORM
$(KIT_STAMP): FORCE
	$(MAKE) --no-print-directory GRADE=1410 kit-platform
endif

# Any target for the 1,500 MHz grade, for example make grade-finish
grade-%: FORCE
	$(MAKE) --no-print-directory GRADE=1500 $*

clean:
	rm -rf $(SYNTH_DIR) $(SIM_DIR) $(FLOW_WORK) $(EQUIV_DIR) $(MERGED_DIR)
