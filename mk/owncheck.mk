# Own checks on the last routed database

OWNCHECK_DB ?= $(if $(wildcard $(FLOW_DIR)/8_finish.odb),$(FLOW_DIR)/8_finish.odb,$(FLOW_DIR)/7_route.odb)
OWNCHECK_DIR := build/owncheck
INSERTION_LIMIT_PS ?= 380
SLVT_LIMIT_PCT ?= 28

SCAN_DIR := $(OWNCHECK_DIR)/scan
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_STAGE = $(basename $(notdir $(OWNCHECK_DB)))
SCAN_NETLIST := $(SCAN_DIR)/netlist.v
SCAN_MODELS := $(SCAN_DIR)/cells.sv
SCAN_MACRO_MODELS := sim/fakeram7_256x32.sv sim/fakeram7_64x256.sv
SCAN_TESTBENCH := $(SCAN_DIR)/obj/ztm_scan_shift_tb
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))

# Turn off Verilator's DFG pass and the C++ optimizer for the large netlist.
# That took the build from about ten minutes to three and a half, and the
# run still takes about two seconds.
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -fno-dfg -j 8 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

CAPTURE_DIR := $(SCAN_DIR)/capture
CAPTURE_MODELS := $(CAPTURE_DIR)/models.sv
CAPTURE_TESTBENCH := $(CAPTURE_DIR)/obj/ztm_scan_capture_tb
CAPTURE_SEED ?= 1
CAPTURE_SAMPLES ?= 262144
CAPTURE_JOBS ?= 6
CAPTURE_OPTIONS ?=
CAPTURE_SIMULATOR = $(simulation_build) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: check-insertion check-slvt check-scan-shift check-scan-capture scan-netlist test-owncheck

# Name the log of a check that stopped before its verdict.
define owncheck_stopped
{ grep -q "^$(1): FAIL" $(2) || echo "$(1): FAIL stopped without a verdict, see $(2)"; exit 1; }
endef

# Measure the clk insertion delay in func at the slow corner.
check-insertion:
	@mkdir -p $(OWNCHECK_DIR)/logs
	@DATABASE=$(OWNCHECK_DB) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) OWNCHECK_DIR=$(OWNCHECK_DIR) \
	  $(call layout_run,flow/check_insertion.tcl,$(OWNCHECK_DIR)/logs/check_insertion.log) \
	  || $(call owncheck_stopped,check_insertion,$(OWNCHECK_DIR)/logs/check_insertion.log)

# Count the SLVT share of the standard cells.
check-slvt:
	@mkdir -p $(OWNCHECK_DIR)/logs
	@DATABASE=$(OWNCHECK_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(call layout_run,flow/check_slvt.tcl,$(OWNCHECK_DIR)/logs/check_slvt.log) \
	  || $(call owncheck_stopped,check_slvt,$(OWNCHECK_DIR)/logs/check_slvt.log)

# Write the netlist of the database, and keep the old file when nothing
# changed, so that the testbench is not built again.
scan-netlist:
	@test -f $(OWNCHECK_DB) || { echo "check_scan_shift: FAIL no database $(OWNCHECK_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)/fresh $(OWNCHECK_DIR)/logs
	@echo "check_scan_shift: writing the netlist of $(OWNCHECK_DB)"
	@FLOW_DIR=$(dir $(OWNCHECK_DB)) STAGE=$(SCAN_STAGE) NETLIST_DIR=$(SCAN_DIR)/fresh \
	  $(call layout_run,flow/write_netlist.tcl,$(OWNCHECK_DIR)/logs/scan_netlist.log) > /dev/null \
	  || { tail -5 $(OWNCHECK_DIR)/logs/scan_netlist.log; echo "check_scan_shift: FAIL no netlist"; exit 1; }
	@if cmp -s $(SCAN_DIR)/fresh/$(SCAN_STAGE).v $(SCAN_NETLIST); then \
	  echo "check_scan_shift: netlist unchanged"; \
	else \
	  mv $(SCAN_DIR)/fresh/$(SCAN_STAGE).v $(SCAN_NETLIST); echo "check_scan_shift: netlist changed"; \
	fi
	@rm -rf $(SCAN_DIR)/fresh

# Write the cell models, and keep the old file when nothing changed.
$(SCAN_MODELS): $(SCAN_NETLIST) scripts/cell_models.py $(SCAN_MACRO_MODELS)
	@python3 scripts/cell_models.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --models $(SCAN_MACRO_MODELS) --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_TESTBENCH): tb/ztm_scan_shift_tb.sv $(SCAN_MODELS) $(SCAN_MACRO_MODELS) $(SCAN_NETLIST)
	@echo "check_scan_shift: building the testbench, a few minutes"
	@start=$$(date +%s); \
	$(SCAN_VERILATOR) --top-module ztm_scan_shift_tb -Mdir $(@D) -o $(@F) \
	  $^ > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/build.log; echo "check_scan_shift: FAIL the testbench did not build"; exit 1; }; \
	echo "check_scan_shift: built in $$(( $$(date +%s) - start )) s"

# Shift a pattern through every chain of the netlist.
check-scan-shift: scan-netlist
	@test -f $(SCAN_CHAINS) || { echo "check_scan_shift: FAIL no chain file $(SCAN_CHAINS)"; exit 1; }
	@$(MAKE) --no-print-directory $(SCAN_TESTBENCH)
	@python3 scripts/scan_shift.py --database $(OWNCHECK_DB) --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --simulation $(SCAN_TESTBENCH) --work $(SCAN_DIR) --seed $(SCAN_SEED) \
	  > $(OWNCHECK_DIR)/logs/check_scan_shift.log 2>&1; \
	  status=$$?; cat $(OWNCHECK_DIR)/logs/check_scan_shift.log; \
	  test $$status -eq 0 || $(call owncheck_stopped,check_scan_shift,$(OWNCHECK_DIR)/logs/check_scan_shift.log)

# Put fault hooks into the clock-gate and macro models.
$(CAPTURE_MODELS): $(SCAN_MODELS) $(SCAN_MACRO_MODELS) scripts/scan_capture.py
	@mkdir -p $(@D)
	@python3 scripts/scan_capture.py models --cells $(SCAN_MODELS) --macros $(SCAN_MACRO_MODELS) --output $@.new \
	  || { echo "check_scan_capture: FAIL no capture models"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CAPTURE_TESTBENCH): tb/ztm_scan_capture_tb.sv $(CAPTURE_MODELS) $(SCAN_NETLIST)
	@echo "check_scan_capture: building the testbench"
	@start=$$(date +%s); \
	$(CAPTURE_SIMULATOR) --top-module ztm_scan_capture_tb -Mdir $(@D) -o $(@F) \
	  $^ > $(CAPTURE_DIR)/build.log 2>&1 \
	  || { tail -20 $(CAPTURE_DIR)/build.log; echo "check_scan_capture: FAIL the testbench did not build"; exit 1; }; \
	echo "check_scan_capture: built in $$(( $$(date +%s) - start )) s"

# Inject stuck-at faults on every clock-gate enable and compare the
# unloaded response of each with the good one.
check-scan-capture:
	@test -f $(OWNCHECK_DB) || { echo "check_scan_capture: FAIL no database $(OWNCHECK_DB)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "check_scan_capture: FAIL no chain file $(SCAN_CHAINS)"; exit 1; }
	@$(MAKE) --no-print-directory scan-netlist > /dev/null || { echo "check_scan_capture: FAIL no netlist"; exit 1; }
	@$(MAKE) --no-print-directory $(CAPTURE_TESTBENCH)
	@{ python3 -u scripts/scan_capture.py run --database $(OWNCHECK_DB) --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_CHAINS) --simulation $(CAPTURE_TESTBENCH) --work $(CAPTURE_DIR) --seed $(CAPTURE_SEED) \
	  --samples $(CAPTURE_SAMPLES) --jobs $(CAPTURE_JOBS) --pending signoff/pending $(CAPTURE_OPTIONS) 2>&1; \
	  echo $$? > $(CAPTURE_DIR)/status; } | tee $(OWNCHECK_DIR)/logs/check_scan_capture.log; \
	  test "$$(cat $(CAPTURE_DIR)/status)" = 0 \
	  || $(call owncheck_stopped,check_scan_capture,$(OWNCHECK_DIR)/logs/check_scan_capture.log)

# Show that each check fails on a bad input.
test-owncheck:
	SCAN_CHAINS=$(SCAN_CHAINS) PLACED_DB=$(FLOW_DIR)/5_place.odb tests/owncheck/run.sh
