# Equivalence of a stage netlist and the RTL

EQUIVALENCE_STAGE ?= 5_place
EQUIVALENCE_BUDGET_S ?= 1200

# eqcheck refuses paths through a link, and build/ is one.
EQUIVALENCE_DIR = $(shell realpath -m $(FLOW_DIR))/equivalence/$(EQUIVALENCE_STAGE)

# Read the slow corner, as synthesis does. The macros' Liberty has no
# function, so the check compares them at their pins.
EQUIVALENCE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(EQUIVALENCE_LIB_DIR)/fakeram7_256x32.lib $(EQUIVALENCE_LIB_DIR)/fakeram7_64x256.lib

.PHONY: equivalence

equivalence: $(FLOW_DIR)/$(EQUIVALENCE_STAGE).odb tools/equivalence_job.yaml flow/write_netlist.tcl
	@rm -rf $(EQUIVALENCE_DIR)
	@mkdir -p $(EQUIVALENCE_DIR)/inputs $(FLOW_DIR)/logs
	@echo "equivalence: netlist of $(EQUIVALENCE_STAGE)"
	STAGE=$(EQUIVALENCE_STAGE) NETLIST_DIR=$(EQUIVALENCE_DIR)/inputs \
	  $(call layout_run,flow/write_netlist.tcl,$(FLOW_DIR)/logs/netlist_$(EQUIVALENCE_STAGE).log)
	@echo "equivalence: reference from the RTL at LANES=$(LANES), without scan_out"
	gatesyn ref --top taranaki_ztm -G LANES=$(LANES) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	  --remove-port scan_out -o $(EQUIVALENCE_DIR)/inputs/reference.v \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || { cat $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	@libs=$$(printf "'%s', " $(EQUIVALENCE_LIBS)); \
	  sed -e 's|@NETLIST@|$(EQUIVALENCE_STAGE)_functional.v|' -e "s|@LIBERTY@|$${libs%, }|" \
	  -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|' tools/equivalence_job.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@if [ -d $(SYNTH_DIR)/stages ]; then \
	  cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages; \
	  echo "hints: ['inputs/stages']" >> $(EQUIVALENCE_DIR)/job.yaml; \
	  echo "equivalence: search guided by the synthesis stages"; \
	else \
	  echo "equivalence: synthesis wrote no $(SYNTH_DIR)/stages, so the search has no hints"; \
	fi
	@echo "equivalence: checking, at most $(EQUIVALENCE_BUDGET_S) s, in $(EQUIVALENCE_DIR)"
	@cd $(EQUIVALENCE_DIR) && start=$$(date +%s); \
	  eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; \
	  echo "equivalence: $(EQUIVALENCE_STAGE) exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status
