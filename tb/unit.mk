# ============================================================================
# unit.mk: unit testbenches of the pasid block
# ============================================================================

include tools/unit.mk

BUILD ?= build/pasid

UNIT_DIR   := $(BUILD)/unit
UNIT_TOP   := pasid_secded_tb
UNIT_BENCH := tb/unit/pasid_secded_tb.sv
UNIT_RTL   := rtl/pasid_secded_tag_encode.sv \
              rtl/pasid_secded_tag_decode.sv \
              rtl/pasid_secded_data_encode.sv \
              rtl/pasid_secded_data_decode.sv

# UNIT_EDIT names a sed script that alters copies of the codec sources
# (tests/cases). The altered run has a folder of its own.
UNIT_EDIT ?=
ifneq ($(UNIT_EDIT),)
UNIT_DIR := $(UNIT_DIR)-$(basename $(notdir $(UNIT_EDIT)))
endif

.PHONY: unit
unit: $(UNIT_RTL) $(UNIT_BENCH) $(UNIT_EDIT)
	@rm -rf $(UNIT_DIR)
	@mkdir -p $(UNIT_DIR)/rtl
	@for file in $(UNIT_RTL); do \
	  sed $(if $(UNIT_EDIT),-f $(UNIT_EDIT),-n p) $$file > $(UNIT_DIR)/$$file || exit 1; \
	done
	@cat $(UNIT_RTL) > $(UNIT_DIR)/source.sv
	@if [ -n "$(UNIT_EDIT)" ] && (cd $(UNIT_DIR) && cat $(UNIT_RTL)) | cmp -s $(UNIT_DIR)/source.sv -; then \
	  echo "unit: $(UNIT_EDIT) changed nothing" >&2; exit 1; \
	fi
	@printf '%s\n' $(addprefix $(UNIT_DIR)/,$(UNIT_RTL)) $(UNIT_BENCH) > $(UNIT_DIR)/files.f
	@echo "unit: $(UNIT_TOP)$(if $(UNIT_EDIT), with $(UNIT_EDIT))"
	@$(call unit_sim,$(UNIT_DIR)/files.f,$(UNIT_TOP)) > $(UNIT_DIR)/unit.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|ERROR|UNIT)' $(UNIT_DIR)/unit.log; \
	  test $$status -eq 0 && grep -q '^UNIT PASS' $(UNIT_DIR)/unit.log \
	  || { tail -5 $(UNIT_DIR)/unit.log; echo "unit: failed, see $(UNIT_DIR)/unit.log" >&2; exit 1; }
