# ECO EQUIVALENCE
# The patched copy's RTL against its synthesized netlist, and that netlist
# against the ECO layout's final netlist, as the release's proof does it.
ECO_EQUIV_DIR := $(ECO_BUILD)/eqcheck

.PHONY: eco-eqcheck
eco-eqcheck: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(SYNTHESIS) ref --top amravati_tex $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(ECO_EQUIV_DIR)/in/findings.txt \
	  -o $(ECO_EQUIV_DIR)/in/reference.v $(ECO_RTL_FILES) \
	  > $(ECO_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl $(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST) $(ECO_EQUIV_DIR) $(ECO_SYNTH_DIR)/stages $(EQUIV_LIBS)
	cd $$(realpath $(ECO_EQUIV_DIR)) && for job in synth placed; do \
	  $(EQUIVALENCE) --config job_$$job.yaml > $$job.log 2>&1; status=$$?; \
	  grep Verdict $$job.log; [ $$status -eq 0 ] || exit $$status; done

# PROOF OF THE REFERENCE
# The patched RTL against its synthesis, guided by the synthesis stages,
# then that synthesis against the sign-off's reference, netlist to netlist.
ECO_REFERENCE_EQUIV_DIR := $(ECO_BUILD)/eqcheck_reference

.PHONY: eco-reference-eqcheck
eco-reference-eqcheck: $(ECO_SYNTH_NETLIST) $(ECO_REFERENCE)
	rm -rf $(ECO_REFERENCE_EQUIV_DIR)
	mkdir -p $(ECO_REFERENCE_EQUIV_DIR)/in
	$(SYNTHESIS) ref --top amravati_tex $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(ECO_REFERENCE_EQUIV_DIR)/in/findings.txt \
	  -o $(ECO_REFERENCE_EQUIV_DIR)/in/reference.v $(ECO_RTL_FILES) \
	  > $(ECO_REFERENCE_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(ECO_REFERENCE_EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl $(ECO_SYNTH_NETLIST) $(ECO_REFERENCE) $(ECO_REFERENCE_EQUIV_DIR) \
	  $(ECO_SYNTH_DIR)/stages $(EQUIV_LIBS)
	cd $$(realpath $(ECO_REFERENCE_EQUIV_DIR)) && for job in synth placed; do \
	  $(EQUIVALENCE) --config job_$$job.yaml > $$job.log 2>&1; status=$$?; \
	  grep Verdict $$job.log; [ $$status -eq 0 ] || exit $$status; done
