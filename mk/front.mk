# Front-half unit tests

FRONT_BUILD := build/unit_front
FRONT_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style

FRONT_UNIT_SOURCES := rtl/ztm_pkg.sv sim/fakeram7_256x32.sv sim/kit_cells.sv \
  rtl/ztm_clock_gate.sv rtl/ztm_sram_meta.sv rtl/ztm_rop_in.sv rtl/ztm_tracker.sv \
  rtl/ztm_meta.sv rtl/ztm_control.sv tests/unit/front/front_tb.sv

.PHONY: unit-front
unit-front:
	@echo "unit-front: building the front-half testbench"
	@mkdir -p $(FRONT_BUILD)
	verilator $(FRONT_FLAGS) --top-module front_tb -Mdir $(FRONT_BUILD)/front -o front_tb $(FRONT_UNIT_SOURCES)
	@echo "unit-front: running"
	$(FRONT_BUILD)/front/front_tb

SMOKE_SOURCES := rtl/ztm_pkg.sv sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv sim/kit_cells.sv \
  $(filter-out rtl/ztm_pkg.sv,$(wildcard rtl/*.sv)) tests/unit/front/smoke_tb.sv

.PHONY: smoke-front
smoke-front:
	@echo "smoke-front: building the top-level smoke test"
	@mkdir -p $(FRONT_BUILD)
	verilator $(FRONT_FLAGS) --top-module smoke_tb -Mdir $(FRONT_BUILD)/smoke -o smoke_tb $(SMOKE_SOURCES)
	@echo "smoke-front: running"
	$(FRONT_BUILD)/smoke/smoke_tb
