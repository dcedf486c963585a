# Hand-off views of the block

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_TOP := taranaki_ztm
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift mbist

# saved stage that the views come from, as a path without its extension
HANDOFF_FROM ?= $(FLOW_DIR)/8_finish
HANDOFF_CHAINS ?= $(dir $(HANDOFF_FROM))scan_chains.txt

handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)
handoff_layout := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_TOP),.def .v .lef .scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef))
handoff_files := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(handoff_layout) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)

.PHONY: handoff check-handoff test-handoff-check

handoff: $(handoff_files)
	@$(MAKE) --no-print-directory check-handoff

# Merge the GDS of a stage before finishing, for a hand-off made early.
%.gds: %.def scripts/merge_gds.py
	DEF=$< GDS=$@ klayout -zz -r scripts/merge_gds.py

# copy the merged GDS
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_FROM).gds
	@mkdir -p $(@D)
	cp $< $@

# layout, netlist, abstract, chain file and parasitics in one session
$(handoff_layout) $(HANDOFF_WORK)/handoff.odb &: $(HANDOFF_FROM).odb flow/9_handoff.tcl
	@echo "handoff: layout, netlist, abstract, scan chains and parasitics"
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_DB=$(HANDOFF_FROM).odb HANDOFF_CHAINS=$(HANDOFF_CHAINS) \
	  $(call layout_run,flow/9_handoff.tcl,$(HANDOFF_WORK)/9_handoff.log)

# flat constraints of each mode, each in a session of its own
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_WORK)/handoff.odb $(HANDOFF_DIR)/$(HANDOFF_TOP)_ss.spef \
    flow/9_handoff_sdc.tcl $(wildcard constraints/*.sdc)
	@echo "handoff: $* constraints"
	$(handoff_env) MODE=$* $(call layout_run,flow/9_handoff_sdc.tcl,$(HANDOFF_WORK)/9_handoff_sdc_$*.log)

# drop the port drivers from the functional constraints for the timing views
$(HANDOFF_WORK)/func_views.sdc: $(HANDOFF_DIR)/$(HANDOFF_TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "handoff: FAIL $@ still sets a driving cell"; exit 1; fi

# timing view of each corner, each in a session of its own
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/func_views.sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef \
    flow/9_timing_view.tcl
	@echo "handoff: $* timing view"
	$(handoff_env) CORNER=$* $(call layout_run,flow/9_timing_view.tcl,$(HANDOFF_WORK)/9_timing_view_$*.log)

# hold the views to the list in the integration notes
check-handoff:
	python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --top $(HANDOFF_TOP)

# show that the check fails on a damaged copy of the views
test-handoff-check:
	tests/handoff_check/run.sh $(HANDOFF_DIR) $(HANDOFF_TOP)
