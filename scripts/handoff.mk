# Hand-off views

# Build of the views
# GRADE=1500 with BUILD=build/g1500 takes the 1,500 MHz grade's routed database from that build. The
# constraints read the grade from PAOLA_GRADE, which every session gets.
GRADE ?= 1410
BUILD ?= build
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_STAMP = $(HANDOFF_DIR)/inputs.sha256
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CLOCKS := clk cfg_clk
HANDOFF_THREADS := 4
HANDOFF_SCRIPTS := scripts/handoff_load.tcl scripts/handoff_libraries.tcl

# Databases
# The 1.41 GHz views come from the ECO's database once it exists, and every grade's signed-off copies
# from its own routed database.
FROZEN_DB := $(BUILD)/flow/results/asap7/$(TOP)/base/6_final.odb
FROZEN_DEF := $(BUILD)/flow/results/asap7/$(TOP)/base/6_final.def
ifeq ($(GRADE),1410)
  HANDOFF_ECO_DB := $(firstword $(wildcard build/eco/$(TOP)_eco.odb build/eco/$(TOP)_eco.def))
endif
HANDOFF_DB ?= $(firstword $(HANDOFF_ECO_DB) $(FROZEN_DB))
HANDOFF_GDS ?= $(basename $(HANDOFF_DB)).gds

# Kit
# The kit update writes its Liberty and extraction rules under build/kit. Without it, the installed
# platform's files are used.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
-include $(KIT_DIR)/kit.mk

stock_lib_dir := $(PLATFORM_DIR)/lib/NLDM
stock_libraries = $(foreach vt,RVT LVT SLVT,$(addprefix $(stock_lib_dir)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(stock_lib_dir)/fakeram_256x64.lib

# Take a corner's files of the update by the corner in their names, and the SRAM view, which has one corner only
KIT_LIBRARIES := $(wildcard $(KIT_DIR)/lib/*.lib $(KIT_DIR)/lib/*.lib.gz)
kit_libraries = $(foreach file,$(KIT_LIBRARIES),$(if $(findstring _$(1)_,$(notdir $(file))),$(file))) \
  $(firstword $(filter %fakeram_256x64.lib,$(KIT_LIBRARIES)) $(stock_lib_dir)/fakeram_256x64.lib)

ifneq ($(wildcard $(KIT_DIR)),)
  HANDOFF_LIBS_SS ?= $(call kit_libraries,SS)
  HANDOFF_LIBS_TT ?= $(call kit_libraries,TT)
  HANDOFF_LIBS_FF ?= $(call kit_libraries,FF)
  EXTRACTION_RULES ?= $(KIT_DIR)/rcx_patterns.rules
else
  HANDOFF_LIBS_SS ?= $(call stock_libraries,SS)
  HANDOFF_LIBS_TT ?= $(call stock_libraries,TT)
  HANDOFF_LIBS_FF ?= $(call stock_libraries,FF)
  EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
endif

# Model of the extraction rules for each corner
# The installed rules hold one model, so every corner's SPEF comes from model 0.
EXTRACTION_MODEL_SS ?= 0
EXTRACTION_MODEL_TT ?= 0
EXTRACTION_MODEL_FF ?= 0

# Timing model of a mode and corner
# The func models keep the names that they had before the shift models came.
model_file = $(HANDOFF_DIR)/$(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _pins.csv _signoff.odb _signoff.def \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call model_file,$(mode),$(corner))))

# Variables of every session
HANDOFF_ENV = PAOLA_GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_TOP=$(TOP)

.PHONY: handoff handoff-check handoff-compare handoff-compare-negative

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"

# Start over when the database or the kit changes
$(HANDOFF_STAMP): FORCE
	@mkdir -p $(HANDOFF_DIR)
	@test -f $(HANDOFF_DB) || { echo "handoff: $(HANDOFF_DB) is missing"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff: $(HANDOFF_GDS) is missing"; exit 1; }
	$(call stamp,$@,$(HANDOFF_DB) $(HANDOFF_GDS) $(SDC_FILE) $(EXTRACTION_RULES) \
	  $(sort $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_TT) $(HANDOFF_LIBS_FF)))

# Run a view script in a session of its own
# $(1) script, $(2) further variables
view_session = @echo "handoff: writing $@"; mkdir -p $(HANDOFF_LOGS); start=$$SECONDS; \
  env $(HANDOFF_ENV) HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_OUT=$@ $(2) \
  $(VIEW_SHELL) $(1) > $(HANDOFF_LOGS)/$(notdir $@).log 2>&1 \
  || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/$(notdir $@).log; echo "handoff: $@ FAILED"; exit 1; }; \
  test -s $@ || { echo "handoff: $@ was not written"; exit 1; }; \
  echo "handoff: wrote $@ in $$((SECONDS - start)) s"

# Read a view back in a session of its own, and remove it unless it passes
# $(1) script, $(2) further variables
read_back = @log=$(HANDOFF_LOGS)/$(notdir $@).read.log; \
  env $(HANDOFF_ENV) $(2) $(VIEW_SHELL) $(1) > $$log 2>&1; status=$$?; \
  grep -E '^(Abstract|Clocks|PASS|FAIL)' $$log; \
  grep -q '^PASS' $$log && [ $$status -eq 0 ] || { rm -f $@; echo "handoff: $@ does not read back (log $$log)"; exit 1; }

# Copies
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/$(TOP)_signoff.odb: $(FROZEN_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_signoff.def: $(FROZEN_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Parasitics, one corner a session
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_STAMP) scripts/handoff_spef.tcl $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_spef.tcl,HANDOFF_CORNER=$* \
	  EXTRACTION_RULES=$(abspath $(EXTRACTION_RULES)) EXTRACTION_MODEL=$(EXTRACTION_MODEL_$*))

# Constraints, one mode a session, with every corner loaded, then read back on the netlist alone
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
    $(HANDOFF_DIR)/$(TOP).v $(SDC_FILE) scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_sdc.tcl,HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $(SDC_FILE)) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).spef))
	$(call read_back,scripts/handoff_sdc_read.tcl,HANDOFF_SDC=$@ HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_SS)")

# Timing models, one mode and corner a session
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_func.sdc scripts/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_liberty.tcl,HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_func.sdc \
	  HANDOFF_LIBRARY=$(TOP)_$* HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(TOP)_$*_model.sdc)

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_DIR)/$(TOP)_shift.sdc scripts/handoff_liberty.tcl \
    $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_liberty.tcl,HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_shift.sdc \
	  HANDOFF_LIBRARY=$(TOP)_shift_$* HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(TOP)_shift_$*_model.sdc)

# Pin order
$(HANDOFF_DIR)/$(TOP)_pins.csv: $(HANDOFF_STAMP) scripts/handoff_pins.tcl $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_pins.tcl)

# Abstract, then read it back
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAMP) $(HANDOFF_DIR)/$(TOP)_pins.csv scripts/handoff_lef.tcl \
    scripts/handoff_lef_read.tcl $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_lef.tcl)
	$(call read_back,scripts/handoff_lef_read.tcl,HANDOFF_LEF=$@ HANDOFF_PINS=$(HANDOFF_DIR)/$(TOP)_pins.csv)

# Netlist
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_STAMP) scripts/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(call require,$(VIEW_TOOL))
	$(call view_session,scripts/handoff_netlist.tcl)

# Agreement of the views
handoff-check:
	tclsh scripts/handoff_check.tcl $(HANDOFF_DIR) $(TOP) "$(HANDOFF_CORNERS)" "$(HANDOFF_MODES)" "$(HANDOFF_CLOCKS)"

# Models against flat timing
# A model's slack at each port group may lie this far, in ps, from the flat netlist's. The integration
# guide derives it in its section Timing models against flat timing.
HANDOFF_TOLERANCE := 3

# Time a view's ports in a session of its own
# $(1) view, $(2) mode, $(3) corner, $(4) model
timing_session = @echo "handoff-compare: timing the $(1) view, $(2) mode, $(3)"; mkdir -p $(dir $@) $(HANDOFF_LOGS); \
  log=$(HANDOFF_LOGS)/compare_$(subst /,_,$(patsubst $(HANDOFF_COMPARE)/%,%,$@)).log; \
  env $(HANDOFF_ENV) HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" \
    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$(3).spef \
    HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$(2).sdc HANDOFF_MODEL=$(4) HANDOFF_FLAT=$(HANDOFF_COMPARE)/$(2)_$(3)_flat.txt \
    HANDOFF_OUT=$@ $(VIEW_SHELL) scripts/handoff_timing.tcl > $$log 2>&1 \
  || { rm -f $@; tail -n 20 $$log; echo "handoff-compare: $@ FAILED"; exit 1; }; \
  test -s $@ || { echo "handoff-compare: $@ was not written"; exit 1; }

# $(1) mode, $(2) corner
define compare_rules
$(HANDOFF_COMPARE)/$(1)_$(2)_flat.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_DIR)/$(TOP)_$(1).sdc \
    scripts/handoff_timing.tcl scripts/handoff_libraries.tcl
	$$(call require,$$(VIEW_TOOL))
	$$(call timing_session,flat,$(1),$(2),)

$(HANDOFF_COMPARE)/$(1)_$(2)_model.txt: $(HANDOFF_COMPARE)/$(1)_$(2)_flat.txt $(call model_file,$(1),$(2))
	$$(call require,$$(VIEW_TOOL))
	$$(call timing_session,model,$(1),$(2),$(call model_file,$(1),$(2)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call compare_rules,$(mode),$(corner)))))

handoff-compare: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_COMPARE)/$(mode)_$(corner)_model.txt)) scripts/handoff_compare.tcl
	tclsh scripts/handoff_compare.tcl $(HANDOFF_COMPARE) "$(HANDOFF_MODES)" "$(HANDOFF_CORNERS)" $(HANDOFF_TOLERANCE)

# Comparison of a model with 10 ps added to the clock-to-output arcs of the rpt_* outputs
# It passes only when exactly the rpt_* output rows fail.
NEGATIVE_DIR = $(HANDOFF_COMPARE)/negative

$(NEGATIVE_DIR)/$(TOP)_SS.lib: $(HANDOFF_DIR)/$(TOP)_SS.lib scripts/handoff_model_edit.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/handoff_model_edit.tcl $< $@ 'rpt_*' 10

$(NEGATIVE_DIR)/func_SS_model.txt: $(HANDOFF_COMPARE)/func_SS_flat.txt $(NEGATIVE_DIR)/$(TOP)_SS.lib
	$(call require,$(VIEW_TOOL))
	$(call timing_session,model,func,SS,$(NEGATIVE_DIR)/$(TOP)_SS.lib)

handoff-compare-negative: $(NEGATIVE_DIR)/func_SS_model.txt scripts/handoff_compare.tcl
	@cp $(HANDOFF_COMPARE)/func_SS_flat.txt $(NEGATIVE_DIR)/func_SS_flat.txt
	@log=$(NEGATIVE_DIR)/compare.log; \
	tclsh scripts/handoff_compare.tcl $(NEGATIVE_DIR) func SS $(HANDOFF_TOLERANCE) > $$log; status=$$?; cat $$log; \
	failed=$$(awk '/ FAIL$$/ {sub(/ +[-0-9.]+ .*$$/, ""); gsub(/ +/, " "); print}' $$log | sort | paste -sd ';'); \
	if [ $$status -ne 0 ] && [ "$$failed" = "rpt_* out hold;rpt_* out setup" ]; then \
	  echo "PASS handoff-compare-negative: the edited model fails at exactly $$failed"; \
	else \
	  echo "FAIL handoff-compare-negative: exit $$status, failed rows '$$failed'"; exit 1; \
	fi
