# METAL-ONLY ECO: IDLE STATUS ON THE COMPACT DERIVATIVE
# The derivative's RTL and layout stay as they are. The ECO's RTL, model and
# test changes are eco/status_idle.patch, applied after the minimum-level
# patch to a copy under build/eco/status_idle. The change is made in metal on
# the derivative's final database (flow/scripts/eco_idle.tcl), under the
# flow variant compact_idle, with every result under build/compact_idle. The
# targets need DERIVATIVE=compact, since they read the derivative's build.
IDLE_PATCH := eco/status_idle.patch
IDLE_SOURCE := build/eco/status_idle/source
IDLE_SOURCE_STAMP := $(IDLE_SOURCE)/.patched
IDLE_RTL_SUM := build/eco/status_idle/rtl.sha256
IDLE_LEVEL := amravati_tex_compact_idle
IDLE_VARIANT := compact_idle
IDLE_BUILD := build/compact_idle
IDLE_USED_SPARES := eco/status_idle.spares
IDLE_SYNTH_DIR := $(IDLE_BUILD)/synth
IDLE_FLOW_WORK := $(IDLE_BUILD)/flow/orfs
IDLE_RESULTS := $(IDLE_FLOW_WORK)/results/asap7/amravati_tex/$(IDLE_VARIANT)
IDLE_LOGS := $(IDLE_FLOW_WORK)/logs/asap7/amravati_tex/$(IDLE_VARIANT)
IDLE_REPORTS := $(IDLE_FLOW_WORK)/reports/asap7/amravati_tex/$(IDLE_VARIANT)
IDLE_APPLIED_DB := $(IDLE_RESULTS)/6_1_fill.odb
IDLE_FINAL_DB := $(IDLE_RESULTS)/6_final.odb
IDLE_FINAL_DEF := $(IDLE_RESULTS)/6_final.def
IDLE_FINAL_NETLIST := $(IDLE_RESULTS)/6_final.v
IDLE_FINAL_GDS := $(IDLE_RESULTS)/6_final.gds
IDLE_RTL_FILES := $(addprefix $(IDLE_SOURCE)/,$(RTL_FILES))

# The stock steps on the ECO's own work folder and variant.
IDLE_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(IDLE_FLOW_WORK) FLOW_VARIANT=$(IDLE_VARIANT)

.PHONY: idle-source idle-test idle-apply idle-layout

# PATCHED COPY
# The minimum-level patch, then this one, on every committed file but the
# build folder. The level is signed off from the copy's root; the copy's
# build folder is this one.
idle-source: $(IDLE_SOURCE_STAMP)

$(IDLE_SOURCE_STAMP): $(ECO_PATCH) $(IDLE_PATCH) $(RTL_FILES) $(shell git ls-files model tests tb doc signoff design*.json 2>/dev/null)
	rm -rf $(IDLE_SOURCE)
	mkdir -p $(IDLE_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(IDLE_SOURCE)
	cd $(IDLE_SOURCE) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	cd $(IDLE_SOURCE) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$(IDLE_PATCH)
	ln -s $(CURDIR)/build $(IDLE_SOURCE)/build
	cd $(IDLE_SOURCE) && sha256sum rtl/*.v > $(CURDIR)/$(IDLE_RTL_SUM).new
	cmp -s $(IDLE_RTL_SUM).new $(IDLE_RTL_SUM) && rm $(IDLE_RTL_SUM).new || mv $(IDLE_RTL_SUM).new $(IDLE_RTL_SUM)
	touch $@

$(IDLE_RTL_SUM): $(IDLE_SOURCE_STAMP)
	@:

# The model test and the unit testbenches on the patched copy.
idle-test: $(IDLE_SOURCE_STAMP)
	$(MAKE) --no-print-directory -C $(IDLE_SOURCE) model-test unit UNIT_BUILD=build/eco/status_idle/unit

# METAL-ONLY CHANGE
# The derivative's final database and constraints start the variant. The
# stage writes 6_1_fill.odb only when it ends cleanly, and its list of used
# spares must equal the committed one, which the checks read.
idle-apply: $(IDLE_APPLIED_DB)

$(IDLE_APPLIED_DB): $(FINAL_DB) flow/scripts/eco_idle.tcl $(IDLE_USED_SPARES)
	rm -rf $(IDLE_RESULTS) $(IDLE_LOGS) $(IDLE_REPORTS)
	mkdir -p $(IDLE_RESULTS) $(IDLE_LOGS) $(IDLE_REPORTS)
	cp $(FINAL_DB) $(IDLE_RESULTS)/6_0_idle_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(IDLE_RESULTS)/6_0_idle_start.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(IDLE_RESULTS)/6_1_fill.sdc
	$(IDLE_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_idle.tcl RUN_LOG_NAME_STEM=6_0_idle > /dev/null \
	  || { tail -30 $(IDLE_LOGS)/6_0_idle.log; exit 1; }
	@test -s $@ || { tail -30 $(IDLE_LOGS)/6_0_idle.log; echo "idle-apply: FAIL, no database written"; exit 1; }
	cat $(IDLE_REPORTS)/6_0_idle.rpt
	grep -v -e '^#' -e '^ *$$' $(IDLE_USED_SPARES) > $(IDLE_REPORTS)/used_spares_committed.txt
	diff $(IDLE_REPORTS)/used_spares_committed.txt $(IDLE_REPORTS)/used_spares.txt \
	  || { mv $@ $(IDLE_RESULTS)/6_1_fill_unlisted.odb; echo "idle-apply: FAIL, the used spares differ from $(IDLE_USED_SPARES)"; exit 1; }

$(IDLE_FINAL_DB): $(IDLE_APPLIED_DB) flow/scripts/final_report_pre.tcl flow/scripts/final_report_post.tcl
	cp $(IDLE_RESULTS)/6_1_fill.sdc $(IDLE_RESULTS)/6_final.sdc
	$(IDLE_FLOW_MAKE) do-6_report

$(IDLE_FINAL_DEF) $(IDLE_FINAL_NETLIST): $(IDLE_FINAL_DB)

$(IDLE_FINAL_GDS): $(IDLE_FINAL_DB)
	$(IDLE_FLOW_MAKE) do-gds

idle-layout: $(IDLE_FINAL_GDS)

# SHAPES CHANGED PER LAYER
# The ECO's final DEF against the derivative's, wire segments and vias per
# layer. The aim is M1 to M5 and their vias only; the table is the record,
# and make fails only when the comparison cannot run.
.PHONY: idle-layers
idle-layers: $(IDLE_FINAL_DEF)
	mkdir -p $(IDLE_BUILD)/checks
	python3 scripts/compare_layers.py $(FINAL_DEF) $(IDLE_FINAL_DEF) --report $(IDLE_BUILD)/checks/layers.rpt; \
	  status=$$?; [ $$status -le 1 ] || exit $$status

# CHECKS OF THE ECO LAYOUT
# The derivative's own checks on the ECO layout, with the list of used
# spares, which the checks count as cells of the design. The flow settings
# are the derivative's (variant compact).
IDLE_CHECK_FILES = FINAL_DEF=$(IDLE_FINAL_DEF) FINAL_NETLIST=$(IDLE_FINAL_NETLIST) \
  FINAL_SPEF=$(IDLE_RESULTS)/6_final.spef CHECKS_DIR=$(IDLE_BUILD)/checks SCAN_SHIFT_OPTIONS=--added-flops=1

.PHONY: idle-checks
idle-checks: $(IDLE_FINAL_DEF) $(IDLE_SYNTH_DIR)/amravati_tex.v
	status=0; \
	USED_SPARES=$(CURDIR)/$(IDLE_USED_SPARES) $(MAKE) --no-print-directory layout-checks check-spare-cells \
	  $(IDLE_CHECK_FILES) || status=1; \
	USED_SPARES=$(CURDIR)/$(IDLE_USED_SPARES) PLACED_DEF=$(IDLE_FINAL_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  FLOW_CONFIG=flow/config.mk START_UTILIZATION="$(START_UTILIZATION)" \
	  openroad -exit -no_init flow/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist xcheck-routed XCHECK_DIR=$(IDLE_BUILD)/xcheck \
	  XCHECK_NETLIST=$(IDLE_SYNTH_DIR)/amravati_tex.v XCHECK_ROUTED_NETLIST=$(IDLE_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory idle-eqcheck || status=1; \
	$(MAKE) --no-print-directory idle-layers || status=1; \
	exit $$status

# The spare cell check on the ECO layout must fail when one used spare is
# left off the list.
.PHONY: idle-spare-cells-self-check
idle-spare-cells-self-check: $(IDLE_FINAL_DEF)
	USED_SPARES=$(CURDIR)/$(IDLE_USED_SPARES) $(MAKE) --no-print-directory check-spare-cells-self-check \
	  $(IDLE_CHECK_FILES)

# SIGN-OFF OF THE ECO LEVEL
# From the patched copy's root, as the derivative.
.PHONY: idle-signoff
idle-signoff: idle-layout idle-source $(IDLE_SYNTH_DIR)/amravati_tex.v
	status=0; \
	( cd $(IDLE_SOURCE) && signoff run signoff/$(IDLE_LEVEL).toml $(SIGNOFF_ARGS) --out build/signoff/$(IDLE_LEVEL) ) || status=1; \
	python3 scripts/check_hold_margin.py build/signoff/$(IDLE_LEVEL)/report.json || status=1; \
	$(MAKE) --no-print-directory idle-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS OF THE ECO LAYOUT
# The release's views and read-in check from the ECO layout, the footprint
# against the derivative's views, and the AXI4-Lite ports' Liberty arcs
# against the derivative's.
IDLE_HANDOFF_DIR := $(IDLE_BUILD)/handoff
IDLE_HANDOFF_FILES := FINAL_DB=$(IDLE_FINAL_DB) FINAL_NETLIST=$(IDLE_FINAL_NETLIST) FINAL_GDS=$(IDLE_FINAL_GDS) \
  HANDOFF_DIR=$(IDLE_HANDOFF_DIR) HANDOFF_SIGNOFF=build/signoff/$(IDLE_LEVEL) \
  "HANDOFF_LIST_TITLE_compact=Ports outside the models' tolerance, idle-status ECO"

.PHONY: idle-handoff idle-handoff-check idle-footprint-check idle-arcs idle-picture
idle-handoff: $(IDLE_FINAL_GDS)
	$(MAKE) --no-print-directory handoff $(IDLE_HANDOFF_FILES)

idle-handoff-check: idle-handoff
	$(MAKE) --no-print-directory handoff-check $(IDLE_HANDOFF_FILES)

idle-footprint-check:
	$(MAKE) --no-print-directory footprint-check FOOTPRINT_DIR=$(IDLE_BUILD)/footprint \
	  FOOTPRINT_REFERENCE_DEF=$(FINAL_DEF) FOOTPRINT_REFERENCE_LEF=$(HANDOFF_DIR)/amravati_tex.lef \
	  FOOTPRINT_DEF=$(IDLE_FINAL_DEF) FOOTPRINT_LEF=$(IDLE_HANDOFF_DIR)/amravati_tex.lef

idle-arcs:
	status=0; for corner in ss ff; do \
	  python3 scripts/compare_port_arcs.py --ports 'axi_*' $(HANDOFF_DIR)/amravati_tex_$$corner.lib \
	    $(IDLE_HANDOFF_DIR)/amravati_tex_$$corner.lib > $(IDLE_BUILD)/arcs_$$corner.rpt || status=1; \
	  cat $(IDLE_BUILD)/arcs_$$corner.rpt; done; exit $$status

# PICTURE
# The ECO layout with its used spares and their nets marked, for runs/.
idle-picture: $(IDLE_FINAL_DEF)
	PICTURE=runs/idle_layout_compact.png PICTURE_RESOLUTION=0.27 USED_SPARES=$(IDLE_USED_SPARES) \
	  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(IDLE_FINAL_DEF) openroad -exit -no_init -gui flow/scripts/picture_idle.tcl
