# Murphi protocol models, run outside CI

MODEL_BUILD := build/model
MODEL_NAMES := ztm_messages ztm_pipeline
MODEL_TIME_LIMIT := 300

.PHONY: model

model: $(addprefix model-,$(MODEL_NAMES))
	@echo "model: $(words $(MODEL_NAMES)) passed, 0 failed"

# The message model has no idle cycles, so a state with no rule left is a deadlock.
# The pipeline model checks progress with its own invariant instead.
model-ztm_messages: MODEL_DEADLOCK := stuck
model-ztm_pipeline: MODEL_DEADLOCK := off

model-%: formal/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the checker of $*"
	@rumur --quiet --pack-state off --deadlock-detection $(MODEL_DEADLOCK) --output $(MODEL_BUILD)/$*.c $<
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (at most $(MODEL_TIME_LIMIT) s)"
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v 'states explored in' $(MODEL_BUILD)/$*.log > $(MODEL_BUILD)/$*.report; \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$*.report); \
	if [ $$status -eq 124 ]; then \
		echo "FAIL $*: timed out after $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.report; then \
		grep -A2 'error trace for' $(MODEL_BUILD)/$*.report | tail -1; \
		grep 'not hit' $(MODEL_BUILD)/$*.report || true; \
		echo "FAIL $*: $$states, trace in $(MODEL_BUILD)/$*.report"; exit 1; \
	fi; \
	echo "PASS $*: $$states"
