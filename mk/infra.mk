# Unit tests of the test and infrastructure blocks

INFRA_BUILD := build/unit_infra
INFRA_SIMULATE := verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC
INFRA_TESTS := ztm_wrappers_tb ztm_sram_tb ztm_tap_tb ztm_mbist_tb ztm_clear_values_tb

INFRA_MACROS := sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv

ztm_wrappers_tb_FILES := rtl/ztm_sync.sv rtl/ztm_reset_sync.sv rtl/ztm_clock_gate.sv sim/kit_cells.sv
ztm_sram_tb_FILES := rtl/ztm_sram_meta.sv rtl/ztm_sram_stage.sv $(INFRA_MACROS)
ztm_tap_tb_FILES := rtl/ztm_tap.sv rtl/ztm_sync.sv sim/kit_cells.sv
ztm_mbist_tb_FILES := rtl/ztm_tap.sv rtl/ztm_mbist.sv rtl/ztm_sync.sv rtl/ztm_sram_meta.sv rtl/ztm_sram_stage.sv $(INFRA_MACROS) sim/kit_cells.sv
ztm_clear_values_tb_FILES := rtl/ztm_clear_values.sv rtl/ztm_sync.sv

INFRA_RTL := rtl/ztm_clock_gate.sv rtl/ztm_sync.sv rtl/ztm_reset_sync.sv rtl/ztm_sram_meta.sv rtl/ztm_sram_stage.sv rtl/ztm_tap.sv rtl/ztm_mbist.sv rtl/ztm_clear_values.sv
INFRA_LIBRARY := rtl/ztm_sync.sv sim/kit_cells.sv $(INFRA_MACROS)

.PHONY: unit-infra lint-infra

unit-infra: $(addprefix unit-infra-,$(INFRA_TESTS))
	@echo "unit-infra: $(words $(INFRA_TESTS)) passed, 0 failed"

unit-infra-%:
	@echo "unit-infra: building $*"
	@mkdir -p $(INFRA_BUILD)
	@$(INFRA_SIMULATE) --top-module $* -Mdir $(INFRA_BUILD)/$* -o $* tests/unit/$*.sv $($*_FILES) > $(INFRA_BUILD)/$*.build.log 2>&1 || { cat $(INFRA_BUILD)/$*.build.log; echo "FAIL $* did not build"; exit 1; }
	@echo "unit-infra: running $*"
	@$(INFRA_BUILD)/$*/$*

# Lint every block alone, reading the models and the synchronizer as libraries
lint-infra:
	@for file in $(INFRA_RTL) $(INFRA_MACROS); do \
	  echo "lint-infra: $$file"; \
	  libraries=""; \
	  for library in $(INFRA_LIBRARY); do \
	    [ "$$library" = "$$file" ] || libraries="$$libraries -v $$library"; \
	  done; \
	  verilator --lint-only -Wall --top-module $$(basename $$file .sv) $$file $$libraries || exit 1; \
	done
