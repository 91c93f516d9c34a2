# TOOLS
# Synthesis: gatesyn. Place and route: laypnr (OpenROAD's commands). Equivalence: eqcheck.
SYNTHESIS := gatesyn
ROUTER_EXE := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
THREADS := 8

# LAYOUT
# The tree builder spends skew on timing unless it is bounded, and copies of
# clock gates would not match the netlist that the equivalence proof reads.
export ROUTER_CTS_ARGS := -max_skew 40 -no_gate_clones
# Hold repair pads only the ends that miss the margin; by default it also
# pads ends that meet it, which cost about 1,500 cells after global routing.
export ROUTER_HOLD_ARGS := -hold_missed_only

# SIMULATION
# The scan shift simulation (scripts/scan_shift.py) and the cache bench's
# four-state runs (unit-cache-four-state) append their file lists.
SIMULATE := poppy sim --threads 1 --build-threads 1 --seed 1 -nospecify -f

# SYNTHESIS
SYNTH_DIR := $(GRADE_BUILD)/flow/synth
SYNTH_NETLIST := $(SYNTH_DIR)/amravati_tex.v
RTL_FILES := $(sort $(wildcard rtl/*.v))

# The compact derivative is synthesized from the minimum-level ECO's patched
# copy, and follows that RTL's content (build/eco/minlod/rtl.sha256). The
# 32 KB derivative's copy has a file list of its own, which the shell
# expands in the recipes, since the copy may not exist when make starts.
ifeq ($(DERIVATIVE),compact)
SYNTH_RTL_FILES := $(addprefix build/eco/minlod/source/,$(RTL_FILES))
SYNTH_RTL_INPUTS := build/eco/minlod/rtl.sha256
else ifeq ($(DERIVATIVE),32kb)
SYNTH_RTL_FILES := build/derivative/32kb/source/rtl/*.v
SYNTH_RTL_INPUTS := build/derivative/32kb/rtl.sha256
else
SYNTH_RTL_FILES := $(RTL_FILES)
SYNTH_RTL_INPUTS := $(RTL_FILES)
endif

.PHONY: synth
synth: $(SYNTH_NETLIST)

# $(call synthesize,FOLDER,RTL FILES), also for the ECO's patched copy
synthesize = mkdir -p $(1) && rm -rf $(1)/stages && \
  SCAN_PINS_FREE=1 $(SYNTHESIS) tools/synth.tcl $(1) constraints/func.sdc $(2) \
  > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }; \
  grep -E "FLOW-04[0-6]|PROOF-001" $(1)/synth.log

$(SYNTH_NETLIST): $(SYNTH_RTL_INPUTS) constraints/func.sdc tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL_FILES))

# EQUIVALENCE
# The last netlist of the flow (global placement) against the RTL, in two
# proofs: the RTL against the synthesized netlist, and that netlist against
# the placed one. The scan outputs are taken off all three and scan_en is
# held at 0. eqcheck refuses paths through links, so it runs in the build
# folder's real path.
EQUIV_DIR := $(GRADE_BUILD)/flow/eqcheck
EQUIV_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(BANK_MASTER).lib

.PHONY: eqcheck
eqcheck: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top amravati_tex $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	  -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	tclsh tools/eqcheck_job.tcl $(SYNTH_NETLIST) $(PLACED_NETLIST) $(EQUIV_DIR) $(SYNTH_DIR)/stages $(EQUIV_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && for job in synth placed; do \
	  $(EQUIVALENCE) --config job_$$job.yaml > $$job.log 2>&1; status=$$?; \
	  grep Verdict $$job.log; [ $$status -eq 0 ] || exit $$status; done
