# FUNCTIONAL ECO: MINIMUM LEVEL
# The released RTL and layout stay as they are. The ECO's RTL, model and test
# changes are the patch eco/minlod.patch, applied to a copy of the project
# under build/eco. The copy is synthesized with the grade's released
# settings, and that netlist is what the ECO layout must equal. The change
# goes into the grade's released final database in a stage of its own
# (flow/scripts/eco_apply.tcl), under the flow variant <grade>_minlod; the
# released hold stage, fill, final report and GDS follow as in the release.
ECO_PATCH := eco/minlod.patch
ECO_SOURCE := build/eco/minlod/source
ECO_SOURCE_STAMP := $(ECO_SOURCE)/.patched
ECO_RTL_SUM := build/eco/minlod/rtl.sha256
ECO_LEVEL := $(LEVEL)_minlod
ECO_VARIANT_1g0 := minlod
ECO_VARIANT_1g1 := 1g1_minlod
ECO_VARIANT := $(ECO_VARIANT_$(SPEED_GRADE))
ECO_BUILD := $(GRADE_BUILD)/eco
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/amravati_tex.v
ECO_CHANGE := $(ECO_BUILD)/change.tcl
ECO_RESULTS := $(FLOW_WORK)/results/asap7/amravati_tex/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/amravati_tex/$(ECO_VARIANT)
ECO_APPLIED_DB := $(ECO_RESULTS)/5_2_route.odb
ECO_ROUTED_DB := $(ECO_RESULTS)/5_route.odb
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds

ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)

# The released layout by its own paths, since the checks and the hand-off
# views of the ECO layout are made with FINAL_DEF and the rest pointing at it.
RELEASED_FINAL_DB := $(FLOW_RESULTS)/6_final.odb
RELEASED_FINAL_DEF := $(FLOW_RESULTS)/6_final.def
RELEASED_FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v

.PHONY: eco-source eco-synth eco-change eco-apply eco-route eco-layout eco-test

# PATCHED COPY
# Every committed file but the build folder, then the patch. The ECO levels
# are signed off from the copy's root, because the bench reads its cases
# from tests/cases there; the copy's build folder is this one.
eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP): $(ECO_PATCH) $(RTL_FILES) $(shell git ls-files model tests tb doc signoff design*.json 2>/dev/null)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SOURCE)
	cd $(ECO_SOURCE) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	ln -s $(CURDIR)/build $(ECO_SOURCE)/build
	cd $(ECO_SOURCE) && sha256sum rtl/*.v > $(CURDIR)/$(ECO_RTL_SUM).new
	cmp -s $(ECO_RTL_SUM).new $(ECO_RTL_SUM) && rm $(ECO_RTL_SUM).new || mv $(ECO_RTL_SUM).new $(ECO_RTL_SUM)
	touch $@

# Synthesis follows the patched RTL's content, not the copy's date.
$(ECO_RTL_SUM): $(ECO_SOURCE_STAMP)
	@:

# $(call eco_signoff,OPTIONS): the command on the grade's ECO level, from the copy
eco_signoff = cd $(ECO_SOURCE) && signoff run signoff/$(ECO_LEVEL).toml $(1)

# The model test and the unit testbenches on the patched copy, in its own
# build folder.
eco-test: $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) model-test unit UNIT_BUILD=build/eco/unit

# SYNTHESIS OF THE PATCHED COPY
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_RTL_SUM) constraints/func.sdc tools/synth.tcl
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# EQUIVALENCE REFERENCE
# The patched copy's synthesis builds most units again with other gates, so
# the sign-off's equivalence check left the face multipliers undecided
# against it. The reference keeps the released synthesis's gates and takes
# from the patched synthesis only the cones of the registers whose next
# state changed (scripts/eco_reference.py); eco-reference-eqcheck proves it
# equal to the patched RTL.
ECO_REFERENCE_DIR := $(ECO_BUILD)/reference
ECO_REFERENCE := $(ECO_REFERENCE_DIR)/amravati_tex.v

.PHONY: eco-reference
eco-reference: $(ECO_REFERENCE)

$(ECO_REFERENCE): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_reference.py scripts/eco_netlist_change.py
	mkdir -p $(ECO_REFERENCE_DIR)
	python3 scripts/eco_reference.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) -o $@.new > $(ECO_REFERENCE_DIR)/reference.txt
	mv $@.new $@
	cat $(ECO_REFERENCE_DIR)/reference.txt

# NETLIST CHANGE
# From the released layout's netlist to the patched copy's.
eco-change: $(ECO_CHANGE)

$(ECO_CHANGE): $(RELEASED_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_netlist_change.py
	mkdir -p $(ECO_BUILD)
	python3 scripts/eco_netlist_change.py $(RELEASED_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --tcl $@ --report $(ECO_BUILD)/change.rpt

# ECO STAGE
# The released final database and its constraints start the variant; the
# stage writes 5_2_route.odb only when it ends cleanly.
eco-apply: $(ECO_APPLIED_DB)

$(ECO_APPLIED_DB): $(RELEASED_FINAL_DB) $(ECO_CHANGE) flow/scripts/eco_apply.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RELEASED_FINAL_DB) $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_0_eco \
	  ECO_CHANGE=$(CURDIR)/$(ECO_CHANGE) > /dev/null
	@test -s $@ || { tail -30 $(ECO_LOGS)/5_0_eco.log; echo "eco-apply: FAIL, no database written"; exit 1; }

# The released hold stage on the routed result, with every cell that is
# already placed locked, then fill.
eco-route: $(ECO_ROUTED_DB)

$(ECO_ROUTED_DB): $(ECO_APPLIED_DB) flow/scripts/hold_eco.tcl
	HOLD_ECO_KEEP_PLACEMENT=1 $(ECO_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_FINAL_DB): $(ECO_ROUTED_DB) flow/scripts/final_report_pre.tcl flow/scripts/final_report_post.tcl
	$(ECO_FLOW_MAKE) do-finish

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DB)

$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	$(ECO_FLOW_MAKE) do-gds

eco-layout: $(ECO_FINAL_GDS)

# EXCEPTED CELLS
# The cells of the ECO layout that differ from the released one, as the
# level's [frozen] except list wants them.
.PHONY: eco-except
eco-except: $(ECO_FINAL_DEF)
	python3 scripts/eco_frozen_except.py $(RELEASED_FINAL_DEF) $(ECO_FINAL_DEF) --added=$(ECO_BUILD)/added.txt \
	  > $(ECO_BUILD)/except.toml
	head -n 1 $(ECO_BUILD)/except.toml

# CHECKS OF THE ECO LAYOUT
# The layout checks of the release, the four-state reset check on the
# patched copy's synthesized netlist and on the ECO layout's netlist, the
# equivalence proof on the ECO layout, and the proof of the sign-off's
# reference.
ECO_CHECK_FILES = FINAL_DEF=$(ECO_FINAL_DEF) FINAL_NETLIST=$(ECO_FINAL_NETLIST) \
  FINAL_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_DIR=$(ECO_BUILD)/checks \
  SCAN_SHIFT_OPTIONS=--added-flops=$$(grep -c '^eco_register' $(ECO_CHANGE))

.PHONY: eco-checks
eco-checks: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST) $(ECO_REFERENCE)
	status=0; \
	$(MAKE) --no-print-directory layout-checks $(ECO_CHECK_FILES) || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist xcheck-routed XCHECK_DIR=$(ECO_BUILD)/xcheck \
	  XCHECK_NETLIST=$(ECO_SYNTH_NETLIST) XCHECK_ROUTED_NETLIST=$(ECO_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory eco-eqcheck || status=1; \
	$(MAKE) --no-print-directory eco-reference-eqcheck || status=1; \
	exit $$status

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The same views and read-in check as the release's, from the ECO layout,
# then the footprint against the released grade's views and the AXI4-Lite
# ports' Liberty arcs against the release's.
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_HANDOFF_FILES := FINAL_DB=$(ECO_FINAL_DB) FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_GDS=$(ECO_FINAL_GDS) \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/$(ECO_LEVEL)
RELEASED_HANDOFF_DIR := $(GRADE_BUILD)/handoff

.PHONY: eco-handoff eco-handoff-check eco-footprint-check eco-arcs
eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_FILES)

# Each ECO level has its own list of ports outside the models' tolerance.
ECO_LIST_TITLE_1g0 := Ports outside the models' tolerance, minimum-level ECO
ECO_LIST_TITLE_1g1 := Ports outside the models' tolerance, 1.1 GHz grade with the minimum-level ECO

eco-handoff-check: eco-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_FILES) \
	  "HANDOFF_LIST_TITLE_$(SPEED_GRADE)=$(ECO_LIST_TITLE_$(SPEED_GRADE))"

eco-footprint-check:
	$(MAKE) --no-print-directory footprint-check FOOTPRINT_DIR=$(ECO_BUILD)/footprint \
	  FOOTPRINT_REFERENCE_DEF=$(RELEASED_FINAL_DEF) FOOTPRINT_REFERENCE_LEF=$(RELEASED_HANDOFF_DIR)/amravati_tex.lef \
	  FOOTPRINT_DEF=$(ECO_FINAL_DEF) FOOTPRINT_LEF=$(ECO_HANDOFF_DIR)/amravati_tex.lef

eco-arcs:
	status=0; for corner in ss ff; do \
	  python3 scripts/compare_port_arcs.py --ports 'axi_*' $(RELEASED_HANDOFF_DIR)/amravati_tex_$$corner.lib \
	    $(ECO_HANDOFF_DIR)/amravati_tex_$$corner.lib > $(ECO_BUILD)/arcs_$$corner.rpt || status=1; \
	  cat $(ECO_BUILD)/arcs_$$corner.rpt; done; exit $$status

# PICTURE
# The ECO layout with its added cells (but fill) marked, for runs/.
ECO_PICTURE_1g0 := runs/eco_layout.png
ECO_PICTURE_1g1 := runs/eco_layout_1g1.png

.PHONY: eco-picture
eco-picture: eco-except
	PICTURE=$(ECO_PICTURE_$(SPEED_GRADE)) PICTURE_RESOLUTION=0.27 ECO_ADDED=$(ECO_BUILD)/added.txt \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) openroad -exit -no_init -gui flow/scripts/picture_eco.tcl
