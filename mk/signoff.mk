# Sign-off of the block from a clean build

SIGNOFF_CONFIG := signoff/taranaki_ztm.toml
POWER_SOURCES := signoff/taranaki_ztm.sources.toml

# Give SIGNOFF_FLAGS=--record to the first whole run, and after a change that
# moves the main figures, then commit runs/signoff.csv. The check 'record'
# fails while the file has no row for the block.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-own power-sources

# Run the sign-off command and the own checks, and fail at the end if either
# failed, so that the own checks still report on a layout that sign-off fails.
signoff: $(FLOW_DIR)/8_finish.odb $(FLOW_DIR)/8_finish.gds power-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# Write the supply feed points under the bump pads of the grid stage. The
# configuration includes the file, so commit it when the grid or die changes.
power-sources: $(FLOW_DIR)/3_grid.odb
	python3 scripts/power_sources.py --def $(FLOW_DIR)/3_grid.def --pads $(FLOW_DIR)/reports \
	  --output $(POWER_SOURCES)

# own checks that the sign-off command does not make; each fails when it cannot run
signoff-own:
	@pass=0; fail=0; \
	for target in bench-four-state check-floorplan test-floorplan-check check-select check-scan-shift check-scan-capture check-insertion check-slvt; do \
	  if $(MAKE) --no-print-directory $$target; then pass=$$((pass + 1)); \
	  else echo "signoff-own: $$target FAILED"; fail=$$((fail + 1)); fi; \
	done; \
	echo "signoff-own: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
