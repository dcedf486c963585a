# Continuous integration

CI_LAST_STAGE ?= 7_route
CI_MODES := func shift mbist

.PHONY: ci flow-ci

# every step of CI, with a closing count of passed and failed steps
ci:
	scripts/ci.sh

# the flow through the last stage that CI runs, with its timing in every mode
flow-ci: $(FLOW_DIR)/$(CI_LAST_STAGE).odb $(foreach mode,$(CI_MODES),$(FLOW_DIR)/reports/$(CI_LAST_STAGE)_$(mode).summary.txt)
