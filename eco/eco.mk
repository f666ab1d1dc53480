# Kit update and its ECO

KIT_DIR := build/kit

-include $(KIT_DIR)/kit.mk

.PHONY: kit-update

# Ask the flow for its settings
FLOW_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base
flow_value = $$($(FLOW_PRINT) print-$(1) | sed 's/^$(1): *//')

# Update the installed kit's files into build/kit
kit-update: $(KIT_DIR)/banned.txt

$(STAMP_DIR)/kit.sha256: FORCE
	$(call stamp,$@,scripts/kit_update.tcl $(FLOW_CONFIG))

$(KIT_DIR)/banned.txt: $(STAMP_DIR)/kit.sha256
	tclsh scripts/kit_update.tcl $(KIT_DIR) $(FLOW_HOME)/platforms/asap7 \
	  "$(call flow_value,WC_NLDM_LIB_FILES)" "$(call flow_value,TC_NLDM_LIB_FILES)" \
	  "$(call flow_value,BC_NLDM_LIB_FILES)"

