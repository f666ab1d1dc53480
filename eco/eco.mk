# Kit update and its ECO

KIT_DIR := build/kit
ECO_DIR := build/eco
ECO_NAME := $(TOP)_eco
ECO_CONFIG := signoff/paola_mca_eco.toml
ECO_START ?= $(RESULTS)/6_final.odb
ECO_START_DEF ?= $(RESULTS)/6_final.def
ECO_START_NETLIST ?= $(SYNTH_NETLIST)
ECO_DB := $(ECO_DIR)/$(ECO_NAME).odb
ECO_GDS := $(ECO_DIR)/$(ECO_NAME).gds
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FAKERAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Repair aims, in ps, and the most rounds of repair and routing
# The aims are the update's margins at SS and FF (specification, section "Kit update").
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 5
ECO_ROUNDS ?= 2

# Extraction of the ECO's wires, with the extractor that sign-off uses
ECO_EXTRACT = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/extract.tcl

-include $(KIT_DIR)/kit.mk

.PHONY: kit-update eco eco-rtl eco-layout eco-signoff census

# Ask the flow for its settings
FLOW_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base
flow_value = $$($(FLOW_PRINT) print-$(1) | sed 's/^$(1): *//')

# Update the installed kit's files into build/kit
kit-update: $(KIT_DIR)/banned.txt

# The stamp reads the 1.41 GHz layout settings, which name the kit's files, even where a variant of the
# layout is given as FLOW_CONFIG: a variant would otherwise write the kit again under a running sign-off.
$(STAMP_DIR)/kit.sha256: FORCE
	$(call stamp,$@,scripts/kit_update.tcl flow/config.mk)

$(KIT_DIR)/banned.txt: $(STAMP_DIR)/kit.sha256
	tclsh scripts/kit_update.tcl $(KIT_DIR) $(FLOW_HOME)/platforms/asap7 \
	  "$(call flow_value,WC_NLDM_LIB_FILES)" "$(call flow_value,TC_NLDM_LIB_FILES)" \
	  "$(call flow_value,BC_NLDM_LIB_FILES)"

# Apply the RTL patches to a copy, and describe the design that reads it
eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(DESIGN_JSON) $(RTL_FILES) $(wildcard sim/*) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl sim $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -E --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); \
	  design["files"] = ["$(ECO_SRC)/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'

# Run the ECO on the signed-off database
eco: kit-update eco-rtl
	$(MAKE) --no-print-directory eco-layout

eco-layout: $(ECO_GDS) $(ECO_DIR)/$(ECO_NAME)_synth.v $(ECO_DIR)/$(ECO_NAME).sdc

$(ECO_DB): $(ECO_START) $(KIT_DIR)/banned.txt eco/eco.tcl eco/analysis.tcl eco/extract.tcl
	$(call require,$(ECO_TOOL))
	$(call require,openroad)
	@mkdir -p $(ECO_DIR)
	ECO_START=$(ECO_START) ECO_OUT=$(ECO_DIR) DESIGN_NAME=$(ECO_NAME) ECO_SDC=$(SDC_FILE) \
	ECO_LIBS_SLOW="$(KIT_LIBS_SLOW) $(FAKERAM_LIB)" ECO_LIBS_FAST="$(KIT_LIBS_FAST) $(FAKERAM_LIB)" \
	ECO_ANALYSIS=eco/analysis.tcl KIT_SET_RC=$(KIT_SET_RC) KIT_RCX_RULES=$(KIT_RCX_RULES) \
	KIT_BANNED=$(KIT_DIR)/banned.txt ECO_DONT_USE="$(FLOW_DONT_USE)" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_DESIGN_ARGS="$(ECO_DESIGN_ARGS)" ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" ECO_EXTRACT="$(ECO_EXTRACT)" \
	EXTRACT_LEFS="$(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)" \
	/usr/bin/time -f "eco: %e s, peak %M kB" $(RUN_ECO) 2>&1 | tee $(ECO_DIR)/eco.log; test $${PIPESTATUS[0]} -eq 0

# Merge the GDS as the flow does
$(ECO_GDS): $(ECO_DB)
	$(call flow_value,PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(call flow_value,KLAYOUT_TECH_FILE) \
	  --output $(ECO_DIR)/klayout.lyt --reference-dir $(abspath $(ECO_DIR)) \
	  --lef-files $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)
	GDS_ALLOW_EMPTY="$(call flow_value,GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(abspath $(ECO_DIR))/$(ECO_NAME).def -rd in_files="$(call flow_value,GDSOAS_FILES)" \
	  -rd seal_file="" -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ECO_DIR))/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/merge.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Swap the banned cells of the synthesized netlist as in the layout, for the equivalence reference
$(ECO_DIR)/$(ECO_NAME)_synth.v: $(ECO_START_NETLIST) $(ECO_DB) eco/swap_cells.tcl
	tclsh eco/swap_cells.tcl $(ECO_DIR)/swaps.txt $(ECO_START_NETLIST) $@

$(ECO_DIR)/$(ECO_NAME).sdc: $(SDC_FILE)
	@mkdir -p $(ECO_DIR)
	cp $< $@

# Sign-off of the ECO
eco-signoff: eco
	$(call signoff_and_checks,$(ECO_CONFIG),own-eco-checks)

# The ECO's own checks, for what the sign-off command does not measure
# Each defaults to the ECO's views. The signed-off layout must fail the first:
# make own-eco-banned ECO_CHECK_DEF=build/flow/results/asap7/paola_mca/base/6_final.def ECO_CHECK_RTL="$(RTL_FILES)"
ECO_CHECK_DEF ?= $(ECO_DIR)/$(ECO_NAME).def
ECO_CHECK_RTL ?= $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_MAX_CHANGED_PCT := 5
OWN_ECO_CHECKS := own-eco-banned own-eco-changes own-eco-scan own-eco-area

.PHONY: own-eco-checks $(OWN_ECO_CHECKS)

own-eco-checks:
	@failed=""; \
	for check in $(OWN_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own ECO checks:$$failed"; exit 1; fi; \
	echo "PASS own ECO checks"

# No banned cell in the layout or the RTL
own-eco-banned:
	tclsh eco/check_banned.tcl $(KIT_DIR)/banned.txt $(ECO_CHECK_DEF) $(ECO_CHECK_RTL)

# Scan shift, utilization, outline and SLVT share of the ECO's layout, as for the signed-off one
own-eco-scan:
	$(MAKE) --no-print-directory own-scan CHECK_NETLIST=$(ECO_DIR)/$(ECO_NAME).v

own-eco-area:
	$(MAKE) --no-print-directory own-area CHECK_NETLIST=$(ECO_DIR)/$(ECO_NAME).v CHECK_DEF=$(ECO_CHECK_DEF)

# Share of changed cells, macro placement and power grid against the signed-off layout
own-eco-changes:
	tclsh eco/check_changes.tcl $(ECO_START_DEF) $(ECO_CHECK_DEF) $(ECO_MAX_CHANGED_PCT) \
	  $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)

# Count what the update touches in the signed-off layout
census: kit-update
	CENSUS_DEF=$(ECO_START_DEF) CENSUS_SPEF=$(RESULTS)/6_final.spef CENSUS_BANNED=$(KIT_DIR)/banned.txt \
	  openroad -no_init -exit scripts/update_census.tcl 2>&1 | grep -v -E '^\[(WARNING|INFO)' ; test $${PIPESTATUS[0]} -eq 0
