# Taranaki-ZTM block build

.DEFAULT_GOAL := help

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANES ?= 8
RTL_FILES ?= rtl/ztm_pkg.sv $(filter-out rtl/ztm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST := $(SYNTH_DIR)/taranaki_ztm.v
export PLATFORM_DIR LANES RTL_FILES FLOW_DIR SYNTH_DIR NETLIST

include $(sort $(wildcard mk/*.mk))
include tools/tools.mk

.PHONY: help synth floorplan grid scan place cts route eco fix trim finish flow \
        check-floorplan check-select test-floorplan-check ir run-row picture probe-route congestion-picture clean-flow FORCE

help:
	@echo "Layout flow, each stage after the ones before it:"
	@echo "  make synth floorplan grid scan place cts route eco fix trim finish   (LANES=$(LANES))"
	@echo "  make check-floorplan check-select test-floorplan-check ir run-row picture probe-route congestion-picture"

# Stages and the files whose content each one reads. A stage is redone when
# the content of its inputs or of the stage before it changes.
FLOW_STAGES := 1_synth 2_floorplan 3_grid 4_scan 5_place 6_cts 7_route 7_eco 7_fix 7_trim 8_finish
FLOW_BASE := flow/common.tcl flow/settings/platform.tcl $(sort $(wildcard constraints/*.sdc)) tools/tools.mk $(layout_options)
FLOW_SETTINGS := $(sort $(wildcard flow/settings/*.tcl))
1_synth_INPUTS := $(RTL_FILES) tools/synth.tcl flow/1_synth.tcl
2_floorplan_INPUTS := flow/2_floorplan.tcl
3_grid_INPUTS := flow/3_grid.tcl
4_scan_INPUTS := flow/4_scan.tcl
5_place_INPUTS := flow/5_place.tcl
6_cts_INPUTS := flow/6_cts.tcl
7_route_INPUTS := flow/7_route.tcl
7_eco_INPUTS := flow/7_eco.tcl
7_fix_INPUTS := flow/7_fix.tcl
7_trim_INPUTS := flow/7_trim.tcl
8_finish_INPUTS := flow/8_finish.tcl

# Write a stage's input hash, touching the file only when the hash changes.
define stage_stamp
$(FLOW_DIR)/$(1).hash: FORCE $(if $(2),$(FLOW_DIR)/$(2).hash)
	@mkdir -p $$(@D)/logs
	@{ echo "LANES=$(LANES)"; $(if $(2),cat $(FLOW_DIR)/$(2).hash;) \
	   sha256sum $$($(1)_INPUTS) $(FLOW_BASE) $(if $(2),$(FLOW_SETTINGS)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef
$(eval $(call stage_stamp,1_synth,))
$(eval $(call stage_stamp,2_floorplan,1_synth))
$(eval $(call stage_stamp,3_grid,2_floorplan))
$(eval $(call stage_stamp,4_scan,3_grid))
$(eval $(call stage_stamp,5_place,4_scan))
$(eval $(call stage_stamp,6_cts,5_place))
$(eval $(call stage_stamp,7_route,6_cts))
$(eval $(call stage_stamp,7_eco,7_route))
$(eval $(call stage_stamp,7_fix,7_eco))
$(eval $(call stage_stamp,7_trim,7_fix))
$(eval $(call stage_stamp,8_finish,7_trim))

# Run one layout stage and keep its log.
define layout_stage
	@echo "flow: stage $(1)"
	$(call layout_run,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log)
endef

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/1_synth.hash
	@echo "flow: synthesis at LANES=$(LANES)"
	@mkdir -p $(SYNTH_DIR)
	@{ $(synthesis_run); echo $$? > $(SYNTH_DIR)/status; } 2>&1 | tee $(FLOW_DIR)/logs/synthesis.log
	@exit $$(cat $(SYNTH_DIR)/status)
	$(call layout_stage,1_synth)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash $(FLOW_DIR)/1_synth.odb
	$(call layout_stage,2_floorplan)

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/3_grid.hash $(FLOW_DIR)/2_floorplan.odb
	$(call layout_stage,3_grid)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.hash $(FLOW_DIR)/3_grid.odb
	$(call layout_stage,4_scan)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.hash $(FLOW_DIR)/4_scan.odb
	$(call layout_stage,5_place)

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.hash $(FLOW_DIR)/5_place.odb
	$(call layout_stage,6_cts)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_route.hash $(FLOW_DIR)/6_cts.odb
	$(call layout_stage,7_route)

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.hash $(FLOW_DIR)/7_route.odb
	$(call layout_stage,7_eco)

$(FLOW_DIR)/7_fix.odb: $(FLOW_DIR)/7_fix.hash $(FLOW_DIR)/7_eco.odb
	$(call layout_stage,7_fix)

$(FLOW_DIR)/7_trim.odb: $(FLOW_DIR)/7_trim.hash $(FLOW_DIR)/7_fix.odb
	$(call layout_stage,7_trim)

$(FLOW_DIR)/8_finish.odb: $(FLOW_DIR)/8_finish.hash $(FLOW_DIR)/7_trim.odb
	$(call layout_stage,8_finish)

# Time a stage in a mode.
define stage_report
$(FLOW_DIR)/reports/$(1)_%.summary.txt: $(FLOW_DIR)/$(1).odb flow/report.tcl
	@echo "flow: timing of $(1) in $$*"
	STAGE=$(1) MODE=$$* $$(call layout_run,flow/report.tcl,$(FLOW_DIR)/logs/report_$(1)_$$*.log)
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_report,$(stage))))

# Merge the cell layouts into the final GDS.
$(FLOW_DIR)/8_finish.gds: $(FLOW_DIR)/8_finish.odb scripts/merge_gds.py
	DEF=$(FLOW_DIR)/8_finish.def GDS=$@ klayout -zz -r scripts/merge_gds.py

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
grid: $(FLOW_DIR)/3_grid.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/reports/5_place_func.summary.txt $(FLOW_DIR)/reports/5_place_mbist.summary.txt
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco.odb
fix: $(FLOW_DIR)/7_fix.odb
trim: $(FLOW_DIR)/7_trim.odb
finish: $(FLOW_DIR)/8_finish.odb $(FLOW_DIR)/8_finish.gds
flow: finish

# Hold the placed design to the floorplan and scan targets.
check-floorplan: $(FLOW_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_place.def \
	  --chains $(FLOW_DIR)/scan_chains.txt --settings flow/settings/flow.tcl

# Show that the floorplan check fails on a damaged copy of the layout.
test-floorplan-check: $(FLOW_DIR)/5_place.odb
	tests/floorplan_check/run.sh $(FLOW_DIR)/5_place.def $(FLOW_DIR)/scan_chains.txt

# Time the BIST select paths against their idle window.
check-select: $(FLOW_DIR)/5_place.odb
	STAGE=5_place $(call layout_run,flow/check_select.tcl,$(FLOW_DIR)/logs/check_select.log)

# Draw a stage's layout with its cell density (PICTURE_STAGE=8_finish for the
# final one).
PICTURE_STAGE ?= 5_place
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb scripts/picture.tcl
	DEF=$(FLOW_DIR)/$*.def PNG=$@ RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/picture.tcl
picture: $(FLOW_DIR)/$(PICTURE_STAGE).png

# Global-route a placed layout and list its crowded spots, keeping no route
# (PROBE_DB=path/5_place.odb for a copy of another build's placement).
PROBE_DB ?= $(FLOW_DIR)/5_place.odb
probe-route: $(PROBE_DB)
	PROBE_DB=$(PROBE_DB) $(call layout_run,flow/probe_route.tcl,$(basename $(PROBE_DB))_probe.log)

# Draw the gcells over capacity in the last probe of a placed layout.
congestion-picture: scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(basename $(PROBE_DB)).def \
	  --report $(basename $(PROBE_DB))_probe_congestion.rpt --png $(basename $(PROBE_DB))_congestion.png

# Hold the placed design to the static drop budget.
ir: $(FLOW_DIR)/5_place.odb
	STAGE=5_place $(call layout_run,flow/ir_check.tcl,$(FLOW_DIR)/logs/ir_check.log)

# Print a row of runs/runs.csv for the latest placed run.
run-row: $(FLOW_DIR)/reports/5_place_func.summary.txt $(FLOW_DIR)/reports/5_place_mbist.summary.txt
	@python3 scripts/run_row.py $(FLOW_DIR)

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
