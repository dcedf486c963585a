# Sign-off of the block from a clean build

SIGNOFF_CONFIG := signoff/taranaki_ztm.toml

.PHONY: signoff signoff-own

# the whole flow to GDS, the sign-off command, then the project's own checks
signoff: $(FLOW_DIR)/8_finish.odb
	signoff run $(SIGNOFF_CONFIG) -j 4
	$(MAKE) --no-print-directory signoff-own

# own checks that the sign-off command does not make; each fails when it cannot run
signoff-own:
	@pass=0; fail=0; \
	for target in bench-four-state check-floorplan test-floorplan-check check-select check-scan-shift check-scan-capture check-insertion check-slvt; do \
	  if $(MAKE) --no-print-directory $$target; then pass=$$((pass + 1)); \
	  else echo "signoff-own: $$target FAILED"; fail=$$((fail + 1)); fi; \
	done; \
	echo "signoff-own: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
