# Proofs of RTL invariants, run outside CI. The tool reads the files of a script from the folder
# that it runs in.

PROOF_BUILD := build/proof

.PHONY: prove prove-l2-port prove-l2-port-fails

prove: prove-l2-port prove-l2-port-fails

prove-l2-port:
	@mkdir -p $(PROOF_BUILD)
	@echo "prove: status flops of the L2 port's write issue entry"
	@status=0; \
	(cd formal && sby -f -d $(CURDIR)/$(PROOF_BUILD)/l2_port_issue l2_port_issue.sby) > $(PROOF_BUILD)/l2_port_issue.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(PROOF_BUILD)/l2_port_issue.log; then \
	  grep -E "Assert failed|ERROR|DONE" $(PROOF_BUILD)/l2_port_issue.log | head -5; \
	  echo "FAIL l2_port_issue: log in $(PROOF_BUILD)/l2_port_issue.log"; exit 1; \
	fi; \
	echo "PASS l2_port_issue"

# Run the same proof on a copy whose read waits are not cleared when the read is taken. It must fail.
prove-l2-port-fails:
	@mkdir -p $(PROOF_BUILD)/bad
	@echo "prove: the same proof without the clear by a taken read"
	@sed 's/issue_read_wait <= (write_advance ? following_read_wait : current_read_wait) & ~read_taken;/issue_read_wait <= write_advance ? following_read_wait : current_read_wait;/' \
	  rtl/ztm_l2_port.sv > $(PROOF_BUILD)/bad/ztm_l2_port.sv
	@! cmp -s rtl/ztm_l2_port.sv $(PROOF_BUILD)/bad/ztm_l2_port.sv || { echo "FAIL l2_port_issue_bad: the edit found no line"; exit 1; }
	@sed 's|^\.\./rtl/ztm_l2_port\.sv$$|ztm_l2_port.sv $(CURDIR)/$(PROOF_BUILD)/bad/ztm_l2_port.sv|; s|^\.\./|$(CURDIR)/|; s|^l2_port_issue_|$(CURDIR)/formal/l2_port_issue_|' \
	  formal/l2_port_issue.sby > $(PROOF_BUILD)/bad/l2_port_issue.sby
	@status=0; \
	sby -f -d $(PROOF_BUILD)/bad/work $(PROOF_BUILD)/bad/l2_port_issue.sby > $(PROOF_BUILD)/bad/l2_port_issue.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "DONE (FAIL" $(PROOF_BUILD)/bad/l2_port_issue.log; then \
	  grep -E "ERROR|DONE" $(PROOF_BUILD)/bad/l2_port_issue.log | head -5; \
	  echo "FAIL l2_port_issue_bad: the proof did not fail, log in $(PROOF_BUILD)/bad/l2_port_issue.log"; exit 1; \
	fi; \
	echo "PASS l2_port_issue_bad: the proof fails as it must"
