# Unit tests of the back-half core units

BACK_UNIT_DIR := build/unit_back
BACK_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style
BACK_COMMON := rtl/ztm_pkg.sv sim/kit_cells.sv rtl/ztm_clock_gate.sv

.PHONY: unit-back unit-back-lane unit-back-decomp unit-back-l2-port unit-back-core

unit-back: unit-back-lane unit-back-decomp unit-back-l2-port unit-back-core

unit-back-lane:
	@echo "unit-back: pixel lane"
	@mkdir -p $(BACK_UNIT_DIR)
	$(BACK_VERILATOR) --top-module lane_tb -Mdir $(BACK_UNIT_DIR)/lane -o lane_tb \
	  rtl/ztm_decomp_lane.sv tests/unit/back/lane_tb.sv > $(BACK_UNIT_DIR)/lane.log
	$(BACK_UNIT_DIR)/lane/lane_tb

unit-back-decomp:
	@mkdir -p $(BACK_UNIT_DIR)
	@for lanes in 8 16 32; do \
	  echo "unit-back: decoder at LANES=$$lanes"; \
	  $(BACK_VERILATOR) -GLANES=$$lanes --top-module decomp_tb -Mdir $(BACK_UNIT_DIR)/decomp_$$lanes -o decomp_tb \
	    $(BACK_COMMON) rtl/ztm_decomp_lane.sv rtl/ztm_decomp.sv tests/unit/back/decomp_tb.sv \
	    > $(BACK_UNIT_DIR)/decomp_$$lanes.log || exit 1; \
	  $(BACK_UNIT_DIR)/decomp_$$lanes/decomp_tb || exit 1; \
	done

unit-back-l2-port:
	@echo "unit-back: L2 port ordering"
	@mkdir -p $(BACK_UNIT_DIR)
	$(BACK_VERILATOR) --top-module l2_port_tb -Mdir $(BACK_UNIT_DIR)/l2_port -o l2_port_tb \
	  $(BACK_COMMON) rtl/ztm_l2_port.sv tests/unit/back/l2_port_tb.sv > $(BACK_UNIT_DIR)/l2_port.log
	$(BACK_UNIT_DIR)/l2_port/l2_port_tb

BACK_CORE_SOURCES := rtl/ztm_pkg.sv sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv sim/kit_cells.sv \
  $(filter-out rtl/ztm_pkg.sv,$(wildcard rtl/*.sv)) tests/unit/back/core_tb.sv

unit-back-core:
	@echo "unit-back: random core traffic against a reference model"
	@mkdir -p $(BACK_UNIT_DIR)
	$(BACK_VERILATOR) --top-module core_tb -Mdir $(BACK_UNIT_DIR)/core -o core_tb $(BACK_CORE_SOURCES) \
	  > $(BACK_UNIT_DIR)/core.log
	@for seed in 1 2 3 4; do \
	  echo "unit-back: core seed $$seed"; \
	  $(BACK_UNIT_DIR)/core/core_tb +verilator+seed+$$seed || exit 1; \
	done
