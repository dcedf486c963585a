# Top-level testbench

BENCH_BUILD := build/bench
BENCH_TOP := ztm_tb
BENCH_PERIOD_NS := 0.68
BENCH_FILES := model/ztm_reference.sv tb/ztm_tb.sv
BENCH_INCLUDED := tb/ztm_traffic.sv tb/ztm_tap_driver.sv tb/ztm_reg_driver.sv tb/ztm_runs.svh
BENCH_DESIGN ?= rtl/ztm_pkg.sv $(filter-out rtl/ztm_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv sim/kit_cells.sv
BENCH_RUNS := workload stream bank_streams latency mbist resets hazards random_1 random_2 register_reset_write
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb -j 8

BENCH_ARGS_workload := +test=workload +lanes=8
BENCH_ARGS_stream := +test=stream
BENCH_ARGS_bank_streams := +test=bank_streams
BENCH_ARGS_latency := +test=latency
BENCH_ARGS_mbist := +test=mbist
BENCH_ARGS_resets := +test=resets
BENCH_ARGS_hazards := +test=hazards
BENCH_ARGS_random_1 := +test=random +seed=1
BENCH_ARGS_random_2 := +test=random +seed=2

# Clear values after register transfers cut by rst_reg_n with other fields on the idle port, over
# clk periods of 0.68 to 20 ns (design review B2)
BENCH_ARGS_register_reset_write := +test=register_reset_write

# Register port after rst_reg_n over clk periods of 0.68 to 100 ns, outside
# make bench and sign-off (design review B1)
BENCH_ARGS_register_sweep := +test=register_sweep

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BUILD)/obj/$(BENCH_TOP)

$(BENCH_BUILD)/obj/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INCLUDED) $(BENCH_DESIGN) $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)
	@echo "bench: building $(BENCH_TOP)"
	@verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) \
	  $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_DESIGN) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BUILD)/build.log; echo "bench: build failed"; exit 1; }

# A run passes when its last BENCH line is BENCH PASS and no BENCH FAIL was printed
bench-%: bench-build
	@mkdir -p $(BENCH_BUILD)/logs
	@echo "bench: run $* ($(BENCH_ARGS_$*))"
	@start=$$(date +%s.%N); \
	$(BENCH_BUILD)/obj/$(BENCH_TOP) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep -E "^FIGURE " $(BENCH_BUILD)/logs/$*.log || true; \
	grep -E "^BENCH FAIL" $(BENCH_BUILD)/logs/$*.log | head -20; \
	last=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_BUILD)/logs/$*.log | tail -1); \
	echo "bench: $* $${last:-BENCH FAIL no verdict} in $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s"; \
	test "$$last" = "BENCH PASS" && ! grep -q "^BENCH FAIL" $(BENCH_BUILD)/logs/$*.log

bench: bench-build
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); fi; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Reset run in the four-state simulator; its command comes from the tool settings
bench-four-state:
	@test -n "$(SIM_FOUR_STATE)" || { echo "bench-four-state: SIM_FOUR_STATE is not set by the tool settings"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/four_state
	@echo "bench-four-state: reset run"
	@$(SIM_FOUR_STATE) --top $(BENCH_TOP) -I tb $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_DESIGN) \
	  $(BENCH_ARGS_resets) +lanes=8 +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/four_state/resets.log 2>&1; \
	status=$$?; \
	grep -E "^BENCH FAIL" $(BENCH_BUILD)/four_state/resets.log | head -20; \
	last=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_BUILD)/four_state/resets.log | tail -1); \
	echo "bench-four-state: resets $${last:-BENCH FAIL no verdict}"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q "^BENCH FAIL" $(BENCH_BUILD)/four_state/resets.log
