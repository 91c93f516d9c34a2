# HAND-OFF VIEWS
# The views that the GPU top team reads in, written from the final layout.
# Each corner's timing model comes from a router session of its own with
# only that corner's Liberty loaded: with both corners loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
HANDOFF_DIR := $(GRADE_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_RUN = $(ROUTER_EXE) -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/amravati_tex_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/amravati_tex,.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(HANDOFF_SDCS)

# Cell libraries of one corner: $(call handoff_libs,SS) or $(call handoff_libs,FF)
HANDOFF_VTS := LVT SLVT
handoff_libs = $(foreach vt,$(HANDOFF_VTS),$(addprefix $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
HANDOFF_LIBS_ss := $(call handoff_libs,SS)
HANDOFF_LIBS_ff := $(call handoff_libs,FF)
HANDOFF_MACRO_LIB := $(HANDOFF_KIT)/lib/NLDM/$(BANK_MASTER).lib
HANDOFF_LEFS := $(addprefix $(HANDOFF_KIT)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef $(BANK_MASTER).lef)

# CLOCK GATE VIEW
# The kit's clock gate (ICGx4) gives its clock a falling arc under the
# condition "ENA + !ENA * SE" beside an unconditional arc. With the test
# enable held high, as in mode shift, OpenSTA takes the conditional arc alone,
# so no rising edge passes the gate and every register behind the 190 gates
# is left untimed. Flat timing and the constraints' clock arrivals read a copy
# of the kit's sequential Liberty with that condition taken off the arc.
HANDOFF_GATE_DIR := $(HANDOFF_WORK)/kit
handoff_gate_libs = $(foreach lib,$(HANDOFF_LIBS_$(1)), \
  $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_GATE_DIR)/$(notdir $(lib)),$(lib))) $(HANDOFF_MACRO_LIB)

$(HANDOFF_GATE_DIR)/%.lib: $(HANDOFF_KIT)/lib/NLDM/%.lib
	mkdir -p $(@D)
	awk '/^[ \t]*timing \(\) \{/ {arc = 1; fall = 0} /^[ \t]*internal_power \(\) \{/ {arc = 0} \
	  arc && /timing_type : combinational_fall;/ {fall = 1} \
	  arc && fall && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ {dropped++; next} {print} \
	  END {if (!dropped) exit 1}' $< > $@ || { rm -f $@; echo "no clock gate arc found in $<"; exit 1; }

# LAYOUT
# A layout named on make's command line (FINAL_DB, FINAL_NETLIST, FINAL_GDS)
# is taken as it stands, so that make does not rebuild it from this checkout.
# The sizes and times of its files then stand in for it as a prerequisite.
HANDOFF_LAYOUT_FILES := $(FINAL_DB) $(FINAL_NETLIST) $(FINAL_GDS)
ifneq ($(filter command line,$(origin FINAL_DB) $(origin FINAL_NETLIST) $(origin FINAL_GDS)),)
HANDOFF_LAYOUT := $(HANDOFF_WORK)/layout.id
HANDOFF_DB_DEP := $(HANDOFF_LAYOUT)
HANDOFF_NETLIST_DEP := $(HANDOFF_LAYOUT)
HANDOFF_GDS_DEP := $(HANDOFF_LAYOUT)
else
HANDOFF_DB_DEP := $(FINAL_DB)
HANDOFF_NETLIST_DEP := $(FINAL_NETLIST)
HANDOFF_GDS_DEP := $(FINAL_GDS)
endif

.PHONY: handoff handoff-layout-id handoff-check handoff-check-self
.PRECIOUS: $(HANDOFF_WORK)/func_%_views.sdc

handoff-layout-id:

$(HANDOFF_WORK)/layout.id: handoff-layout-id
	mkdir -p $(@D)
	ls -l --time-style=full-iso $(HANDOFF_LAYOUT_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/amravati_tex.gds: $(HANDOFF_GDS_DEP)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/amravati_tex.v: $(HANDOFF_NETLIST_DEP)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_NETLIST) $@

$(HANDOFF_DIR)/amravati_tex.lef: $(HANDOFF_DB_DEP) flow/scripts/handoff_abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	FINAL_DB=$(FINAL_DB) VIEW_LEF=$@ $(HANDOFF_RUN) flow/scripts/handoff_abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# PARASITICS
# Written by OpenROAD's extraction from the final DEF, as sign-off's are. The
# router's own extraction reads about 11% more wire capacitance from the same
# rules (51.8 against 46.5 pF on run 08), which cost 17 ps of setup at SS in
# flat timing against sign-off's figure. The kit's RC settings give the vias
# their resistance, which its LEF lacks.
$(HANDOFF_WORK)/final.def: $(HANDOFF_DB_DEP) flow/scripts/handoff_def.tcl
	mkdir -p $(HANDOFF_WORK)
	FINAL_DB=$(FINAL_DB) LAYOUT_DEF=$@ $(HANDOFF_RUN) flow/scripts/handoff_def.tcl \
	  > $(HANDOFF_WORK)/def.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/def.log; exit 1; }

$(HANDOFF_DIR)/amravati_tex_%.spef: $(HANDOFF_WORK)/final.def flow/scripts/handoff_parasitics.tcl
	CORNER=$* LAYOUT_DEF=$< KIT_LEFS="$(HANDOFF_LEFS)" VIEW_LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF_MACRO_LIB)" \
	  RC_SETTINGS=$(HANDOFF_KIT)/setRC.tcl RCX_RULES=$(HANDOFF_KIT)/rcx_patterns.rules VIEW_SPEF=$@ \
	  openroad -threads $(HANDOFF_THREADS) -no_init -exit flow/scripts/handoff_parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_WORK)/parasitics_$*.log; exit 1; }

# CONSTRAINTS
# One file for each mode and corner, with every port delay written out
# against the clock arrival that the final layout gives at that corner.
# $(call handoff_sdc_rule,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_DIR)/amravati_tex_$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF_DIR)/amravati_tex_$(2).spef $(HANDOFF_DB_DEP) \
  $(call handoff_gate_libs,$(2)) flow/scripts/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	MODE=$(1) CORNER=$(2) MODE_SDC=constraints/$(1).sdc FINAL_DB=$(FINAL_DB) \
	  VIEW_LIBS="$(call handoff_gate_libs,$(2))" VIEW_SPEF=$(HANDOFF_DIR)/amravati_tex_$(2).spef VIEW_SDC=$$@ \
	  $(HANDOFF_RUN) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# TIMING MODELS
# Written from the functional constraints of the corner without the
# set_driving_cell lines, because the model writer counts the clock port's
# driving cell into every arc.
$(HANDOFF_WORK)/func_%_views.sdc: $(HANDOFF_DIR)/amravati_tex_func_%.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/amravati_tex_%.lib: $(HANDOFF_DB_DEP) $(HANDOFF_DIR)/amravati_tex_%.spef $(HANDOFF_WORK)/func_%_views.sdc \
  flow/scripts/handoff_timing.tcl
	CORNER=$* FINAL_DB=$(FINAL_DB) VIEW_SDC=$(HANDOFF_WORK)/func_$*_views.sdc \
	  VIEW_LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF_MACRO_LIB)" VIEW_SPEF=$(HANDOFF_DIR)/amravati_tex_$*.spef VIEW_LIB=$@ \
	  $(HANDOFF_RUN) flow/scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }

# READ-IN CHECK
# First a fresh OpenROAD session for each corner reads the kit's LEFs, the
# abstract and that corner's model alone, links a one-instance top and times
# it; the fast corner runs first, so that the slow one can be compared with
# it. Then a fresh OpenSTA session for each mode and corner times the routed
# netlist flat with its SPEF and hand-off constraints. A script compares the
# flat figures with sign-off's (HANDOFF_SIGNOFF names the sign-off run's
# --out folder) and the models with flat timing at every port, against the
# list of known exceptions in the integration notes.
HANDOFF_SIGNOFF := build/signoff/$(LEVEL)
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_NOTES := doc/integration.rst
HANDOFF_CHECK = KIT_LEFS="$(HANDOFF_LEFS)" VIEW_NETLIST=$(HANDOFF_DIR)/amravati_tex.v \
  openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/check_handoff.tcl
HANDOFF_FLAT = sta -threads $(HANDOFF_THREADS) -no_splash -exit scripts/check_handoff_flat.tcl
# Each grade has its own list of ports outside the models' tolerance.
HANDOFF_LIST_TITLE_1g0 := Ports outside the models' tolerance
HANDOFF_LIST_TITLE_1g1 := Ports outside the models' tolerance, 1.1 GHz grade
HANDOFF_LIST_TITLE_compact := Ports outside the models' tolerance, compact derivative
HANDOFF_LIST_TITLE_32kb := Ports outside the models' tolerance, 32 KB derivative
HANDOFF_COMPARE = python3 scripts/check_handoff_compare.py --list-title "$(HANDOFF_LIST_TITLE_$(LEVEL_KEY))"

# $(call handoff_check,CORNER,LEF,LIB,FAST FIGURES,FOLDER)
handoff_check = mkdir -p $(5) && CORNER=$(1) VIEW_LEF=$(2) VIEW_LIB=$(3) FAST_FIGURES=$(4) \
  KIT_LIBS="$(HANDOFF_LIBS_$(1)) $(HANDOFF_MACRO_LIB)" VIEW_SDC=$(HANDOFF_DIR)/amravati_tex_func_$(1).sdc \
  WORK=$(5) $(HANDOFF_CHECK) > $(5)/check_$(1).log 2>&1

# $(call handoff_flat,MODE,CORNER,SDC,FOLDER)
handoff_flat = mkdir -p $(4) && MODE=$(1) CORNER=$(2) VIEW_SDC=$(3) VIEW_NETLIST=$(HANDOFF_DIR)/amravati_tex.v \
  VIEW_SPEF=$(HANDOFF_DIR)/amravati_tex_$(2).spef KIT_LIBS="$(call handoff_gate_libs,$(2))" WORK=$(4) \
  $(HANDOFF_FLAT) > $(4)/flat_$(1)_$(2).log 2>&1

HANDOFF_CHECK_INPUTS := $(HANDOFF_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_gate_libs,$(corner))) \
  scripts/check_handoff.tcl scripts/check_handoff_ports.tcl scripts/check_handoff_flat.tcl \
  scripts/check_handoff_compare.py

handoff-check: $(HANDOFF_CHECK_INPUTS)
	rm -rf $(HANDOFF_CHECK_DIR)
	status=0; \
	$(call handoff_check,ff,$(HANDOFF_DIR)/amravati_tex.lef,$(HANDOFF_DIR)/amravati_tex_ff.lib,,$(HANDOFF_CHECK_DIR)) || status=1; \
	cat $(HANDOFF_CHECK_DIR)/ff.rpt || status=1; \
	$(call handoff_check,ss,$(HANDOFF_DIR)/amravati_tex.lef,$(HANDOFF_DIR)/amravati_tex_ss.lib,$(HANDOFF_CHECK_DIR)/ff.csv,$(HANDOFF_CHECK_DIR)) || status=1; \
	cat $(HANDOFF_CHECK_DIR)/ss.rpt || status=1; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_flat,$(mode),$(corner),$(HANDOFF_DIR)/amravati_tex_$(mode)_$(corner).sdc,$(HANDOFF_CHECK_DIR)) \
	    || { status=1; tail -5 $(HANDOFF_CHECK_DIR)/flat_$(mode)_$(corner).log; };)) \
	$(HANDOFF_COMPARE) --signoff $(HANDOFF_SIGNOFF)/report.json --flat $(HANDOFF_CHECK_DIR) \
	  --models $(HANDOFF_CHECK_DIR) --notes $(HANDOFF_NOTES) --report $(HANDOFF_CHECK_DIR)/compare.rpt || status=1; \
	exit $$status

# The check must fail on each damaged input: the abstract without its first
# signal pin, the fast model passed as the slow one (also against flat
# timing), a model with every timing group taken out, the functional SS
# constraints without their setup uncertainty, and a sign-off report without
# its SS hold figure.
HANDOFF_SELF_DIR := $(HANDOFF_DIR)/check_self

handoff-check-self: $(HANDOFF_CHECK_INPUTS)
	rm -rf $(HANDOFF_SELF_DIR)
	mkdir -p $(HANDOFF_SELF_DIR)/flat $(HANDOFF_SELF_DIR)/damaged_sdc
	awk '/^  PIN / && !done {skip = 1} !skip {print} skip && /^  END / {skip = 0; done = 1}' \
	  $(HANDOFF_DIR)/amravati_tex.lef > $(HANDOFF_SELF_DIR)/missing_pin.lef
	awk '/^      timing\(\) \{/ {skip = 1; depth = 0} skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	  if (depth == 0) skip = 0; next} {print}' $(HANDOFF_DIR)/amravati_tex_ss.lib > $(HANDOFF_SELF_DIR)/no_arcs.lib
	grep -v 'set_clock_uncertainty -setup' $(HANDOFF_DIR)/amravati_tex_func_ss.sdc > $(HANDOFF_SELF_DIR)/no_uncertainty.sdc
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["hold_slack_func_SS_ns"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SELF_DIR)/missing_figure.json
	$(call handoff_check,ff,$(HANDOFF_DIR)/amravati_tex.lef,$(HANDOFF_DIR)/amravati_tex_ff.lib,,$(HANDOFF_SELF_DIR)/good) \
	  || { echo "handoff-check-self: the good fast views fail"; exit 1; }
	$(call handoff_flat,func,ss,$(HANDOFF_DIR)/amravati_tex_func_ss.sdc,$(HANDOFF_SELF_DIR)/flat) \
	  || { echo "handoff-check-self: flat timing of the good views fails"; exit 1; }
	status=0; \
	for case in missing_pin swapped no_arcs; do \
	  lef=$(HANDOFF_DIR)/amravati_tex.lef; lib=$(HANDOFF_DIR)/amravati_tex_ss.lib; \
	  case $$case in \
	    missing_pin) lef=$(HANDOFF_SELF_DIR)/missing_pin.lef ;; \
	    swapped) lib=$(HANDOFF_DIR)/amravati_tex_ff.lib ;; \
	    no_arcs) lib=$(HANDOFF_SELF_DIR)/no_arcs.lib ;; \
	  esac; \
	  if $(call handoff_check,ss,$$lef,$$lib,$(HANDOFF_SELF_DIR)/good/ff.csv,$(HANDOFF_SELF_DIR)/$$case); then \
	    echo "handoff-check-self: $$case passed the read-in check"; status=1; \
	  else \
	    echo "handoff-check-self: $$case fails the read-in check as it must:"; \
	    grep '^FAIL' $(HANDOFF_SELF_DIR)/$$case/ss.rpt | head -3 || tail -5 $(HANDOFF_SELF_DIR)/$$case/check_ss.log; \
	  fi; \
	done; \
	if $(HANDOFF_COMPARE) --signoff $(HANDOFF_SIGNOFF)/report.json --flat $(HANDOFF_SELF_DIR)/flat \
	  --models $(HANDOFF_SELF_DIR)/swapped --notes $(HANDOFF_NOTES) --only func_ss > $(HANDOFF_SELF_DIR)/swapped/compare.log; then \
	  echo "handoff-check-self: swapped passed the comparison with flat timing"; status=1; \
	else \
	  echo "handoff-check-self: swapped fails the comparison with flat timing as it must:"; \
	  grep '^FAIL' $(HANDOFF_SELF_DIR)/swapped/compare.log | head -3; \
	fi; \
	$(call handoff_flat,func,ss,$(HANDOFF_SELF_DIR)/no_uncertainty.sdc,$(HANDOFF_SELF_DIR)/damaged_sdc) \
	  || { status=1; echo "handoff-check-self: flat timing of the damaged constraints did not run"; }; \
	for case in damaged_sdc missing_figure; do \
	  flat=$(HANDOFF_SELF_DIR)/flat; report=$(HANDOFF_SIGNOFF)/report.json; \
	  case $$case in \
	    damaged_sdc) flat=$(HANDOFF_SELF_DIR)/damaged_sdc ;; \
	    missing_figure) report=$(HANDOFF_SELF_DIR)/missing_figure.json ;; \
	  esac; \
	  if $(HANDOFF_COMPARE) --signoff $$report --flat $$flat --notes $(HANDOFF_NOTES) --only func_ss \
	    > $(HANDOFF_SELF_DIR)/$$case.log; then \
	    echo "handoff-check-self: $$case passed the comparison with sign-off"; status=1; \
	  else \
	    echo "handoff-check-self: $$case fails the comparison with sign-off as it must:"; \
	    grep '^FAIL' $(HANDOFF_SELF_DIR)/$$case.log | head -3; \
	  fi; \
	done; exit $$status

# PORT TRACE
# The paths of TRACE_PORTS at both corners, as the read-in check times them:
# through the one-instance top on the abstract and model (model_CORNER.rpt),
# flat (flat_CORNER.rpt), and flat with each port and the clock driven by an
# ideal ramp of the slew that the model's pin takes at the top
# (ramp_CORNER.rpt, TRACE_RAMP_ss and TRACE_RAMP_ff as "data clock" in ps),
# which the model's tables reproduce. It reads the read-in check's top.
HANDOFF_TRACE_DIR := $(HANDOFF_DIR)/trace
TRACE_PORTS ?= fill_req_ready
TRACE_RAMP_ss ?= 35.73 17.83
TRACE_RAMP_ff ?= 19.08 9.77
HANDOFF_TRACE = TRACE_PORTS="$(TRACE_PORTS)" sta -no_splash -exit scripts/trace_port_model.tcl

.PHONY: handoff-trace
handoff-trace: $(HANDOFF_CHECK_INPUTS)
	mkdir -p $(HANDOFF_TRACE_DIR)
	@test -s $(HANDOFF_CHECK_DIR)/handoff_top_ss.v || { echo "handoff-trace: run make handoff-check first"; exit 1; }
	status=0; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  CORNER=$(corner) VIEW=model KIT_LEFS="$(HANDOFF_LEFS)" VIEW_LEF=$(HANDOFF_DIR)/amravati_tex.lef \
	    KIT_LIBS="$(HANDOFF_LIBS_$(corner)) $(HANDOFF_MACRO_LIB)" VIEW_LIB=$(HANDOFF_DIR)/amravati_tex_$(corner).lib \
	    TOP_NETLIST=$(HANDOFF_CHECK_DIR)/handoff_top_$(corner).v VIEW_SDC=$(HANDOFF_DIR)/amravati_tex_func_$(corner).sdc \
	    TRACE_PORTS="$(TRACE_PORTS)" openroad -no_init -exit scripts/trace_port_model.tcl \
	    > $(HANDOFF_TRACE_DIR)/model_$(corner).rpt 2>&1 || status=1;) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  CORNER=$(corner) VIEW=flat KIT_LIBS="$(call handoff_gate_libs,$(corner))" VIEW_NETLIST=$(HANDOFF_DIR)/amravati_tex.v \
	    VIEW_SPEF=$(HANDOFF_DIR)/amravati_tex_$(corner).spef VIEW_SDC=$(HANDOFF_DIR)/amravati_tex_func_$(corner).sdc \
	    $(HANDOFF_TRACE) > $(HANDOFF_TRACE_DIR)/flat_$(corner).rpt 2>&1 || status=1; \
	  CORNER=$(corner) VIEW=flat KIT_LIBS="$(call handoff_gate_libs,$(corner))" VIEW_NETLIST=$(HANDOFF_DIR)/amravati_tex.v \
	    VIEW_SPEF=$(HANDOFF_DIR)/amravati_tex_$(corner).spef VIEW_SDC=$(HANDOFF_WORK)/func_$(corner)_views.sdc \
	    RAMP_PS=$(word 1,$(TRACE_RAMP_$(corner))) RAMP_CLOCK_PS=$(word 2,$(TRACE_RAMP_$(corner))) \
	    $(HANDOFF_TRACE) > $(HANDOFF_TRACE_DIR)/ramp_$(corner).rpt 2>&1 || status=1;) \
	for report in $(HANDOFF_TRACE_DIR)/*.rpt; do \
	  grep -q slack $$report || { echo "handoff-trace: no path in $$report"; status=1; }; done; \
	echo "handoff-trace: reports in $(HANDOFF_TRACE_DIR)"; exit $$status
