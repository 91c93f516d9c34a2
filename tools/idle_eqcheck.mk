# IDLE-STATUS ECO: REFERENCE AND PROOF
# The patched copy is synthesized with the derivative's settings, and that
# synthesis also rebuilds logic that the change leaves alone. The reference
# therefore keeps every gate of the derivative's synthesis and takes only the
# changed registers' cones from the resynthesis (scripts/eco_reference.py).
IDLE_SOURCE ?= build/eco/status_idle/source
IDLE_RTL_SUM ?= build/eco/status_idle/rtl.sha256
IDLE_RTL_FILES ?= $(addprefix $(IDLE_SOURCE)/,$(RTL_FILES))
IDLE_SYNTH_DIR ?= build/compact_idle/synth
IDLE_RESYNTH_DIR ?= build/compact_idle/synth/resynthesis
IDLE_EQUIV_DIR ?= build/compact_idle/eqcheck
IDLE_FINAL_NETLIST ?= build/compact_idle/flow/orfs/results/asap7/amravati_tex/compact_idle/6_final.v

IDLE_START_NETLIST := build/compact/flow/synth/amravati_tex.v
IDLE_RESYNTH_NETLIST := $(IDLE_RESYNTH_DIR)/amravati_tex.v
IDLE_REFERENCE := $(IDLE_SYNTH_DIR)/amravati_tex.v

.PHONY: idle-resynth idle-reference idle-reference-eqcheck idle-eqcheck

# RESYNTHESIS
idle-resynth: $(IDLE_RESYNTH_NETLIST)

# Synthesis follows the patched RTL's content, not the copy's date.
$(IDLE_RESYNTH_NETLIST): $(IDLE_RTL_SUM) constraints/func.sdc tools/synth.tcl
	$(call synthesize,$(IDLE_RESYNTH_DIR),$(IDLE_RTL_FILES))

# REFERENCE
idle-reference: $(IDLE_REFERENCE)

$(IDLE_REFERENCE): $(IDLE_START_NETLIST) $(IDLE_RESYNTH_NETLIST) scripts/eco_reference.py scripts/eco_netlist_change.py
	mkdir -p $(IDLE_SYNTH_DIR)
	python3 scripts/eco_reference.py $(IDLE_START_NETLIST) $(IDLE_RESYNTH_NETLIST) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) -o $@.new > $(IDLE_SYNTH_DIR)/reference.txt
	mv $@.new $@
	cat $(IDLE_SYNTH_DIR)/reference.txt

# $(call idle_rtl_reference,FOLDER): the patched RTL as the proof's reference
idle_rtl_reference = mkdir -p $(1)/in && \
  $(SYNTHESIS) ref --top amravati_tex $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --threads $(THREADS) \
  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(IDLE_RTL_FILES) \
  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }

# PROOF OF THE REFERENCE
# The patched RTL against the resynthesis, guided by its stages, then the
# resynthesis against the reference, netlist to netlist. The job script
# calls the second netlist of a pair placed.v.
IDLE_REFERENCE_EQUIV_DIR := $(IDLE_EQUIV_DIR)/reference

idle-reference-eqcheck: $(IDLE_REFERENCE)
	rm -rf $(IDLE_REFERENCE_EQUIV_DIR)
	$(call idle_rtl_reference,$(IDLE_REFERENCE_EQUIV_DIR))
	EQUIV_THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl $(IDLE_RESYNTH_NETLIST) $(IDLE_REFERENCE) \
	  $(IDLE_REFERENCE_EQUIV_DIR) $(IDLE_RESYNTH_DIR)/stages $(EQUIV_LIBS)
	cd $$(realpath $(IDLE_REFERENCE_EQUIV_DIR)) && for job in synth placed; do \
	  $(EQUIVALENCE) --config job_$$job.yaml > $$job.log 2>&1; status=$$?; \
	  grep Verdict $$job.log; [ $$status -eq 0 ] || exit $$status; done

# PROOF OF THE ECO LAYOUT
# The ECO layout's final netlist against the reference, netlist to netlist.
# The RTL's reference is written only for its list of macro pins. A failed
# proof only says that no register relation was found, so the open goals
# are then listed (eqcheck open): the reference's registers without a
# partner and the registers whose next state differs. Pointing
# IDLE_FINAL_NETLIST at another netlist also retargets the layout's rule for
# it in flow/idle.mk, so give make -o with that path as well.
IDLE_LAYOUT_EQUIV_DIR := $(IDLE_EQUIV_DIR)/layout

idle-eqcheck: $(IDLE_REFERENCE) $(IDLE_FINAL_NETLIST)
	rm -rf $(IDLE_LAYOUT_EQUIV_DIR)
	$(call idle_rtl_reference,$(IDLE_LAYOUT_EQUIV_DIR))
	EQUIV_THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl $(IDLE_REFERENCE) $(IDLE_FINAL_NETLIST) \
	  $(IDLE_LAYOUT_EQUIV_DIR) $(IDLE_RESYNTH_DIR)/stages $(EQUIV_LIBS)
	cd $$(realpath $(IDLE_LAYOUT_EQUIV_DIR)) && $(EQUIVALENCE) --config job_placed.yaml > placed.log 2>&1; \
	  status=$$?; grep Verdict placed.log; [ $$status -eq 0 ] && exit 0; \
	  $(EQUIVALENCE) open --config job_placed.yaml open.txt > open.log 2>&1; \
	  grep -v "search is at work" open.log | cut -c1-240; exit $$status
