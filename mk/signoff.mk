# Sign-off of the block from a clean build

SIGNOFF_CONFIG := signoff/taranaki_ztm.toml
POWER_SOURCES := signoff/taranaki_ztm.sources.toml

.PHONY: signoff signoff-own power-sources

# the whole flow to GDS, the sign-off command, then the project's own checks
signoff: $(FLOW_DIR)/8_finish.odb power-sources
	signoff run $(SIGNOFF_CONFIG) -j 4
	$(MAKE) --no-print-directory signoff-own

# Write the supply feed points under the bump pads of the grid stage. The
# configuration includes the file, so commit it when the grid or die changes.
power-sources: $(FLOW_DIR)/3_grid.odb
	python3 scripts/power_sources.py --def $(FLOW_DIR)/3_grid.def --pads $(FLOW_DIR)/reports \
	  --output $(POWER_SOURCES)

# own checks that the sign-off command does not make; each fails when it cannot run
signoff-own:
	@pass=0; fail=0; \
	for target in bench-four-state check-floorplan test-floorplan-check check-select check-scan-shift check-insertion check-slvt; do \
	  if $(MAKE) --no-print-directory $$target; then pass=$$((pass + 1)); \
	  else echo "signoff-own: $$target FAILED"; fail=$$((fail + 1)); fi; \
	done; \
	echo "signoff-own: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
