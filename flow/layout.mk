# LAYOUT AFTER PLACEMENT
# Each stage runs the stock flow's steps, with the hooks that flow/config.mk
# names, on the database that the stage before it saved. The chains are
# stitched at global placement (flow/flow.mk).
RESIZED_DB := $(FLOW_RESULTS)/3_place.odb
CTS_DB := $(FLOW_RESULTS)/4_cts.odb
DETAILED_DB := $(FLOW_RESULTS)/5_2_route.odb
ROUTED_DB := $(FLOW_RESULTS)/5_route.odb
FINAL_DB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

.PHONY: resize cts route finish gds layout

# Design repair and legal placement
resize: $(RESIZED_DB)

$(RESIZED_DB): $(PLACED_DEF)
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then timing repair against the built tree
cts: $(CTS_DB)

$(CTS_DB): $(RESIZED_DB) flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/scan_order.tcl \
  flow/scripts/port_buffers.tcl
	$(FLOW_MAKE) do-4_1_cts do-4_cts

# Global and detailed routing, then hold repair on the extracted wires with
# the fill cells
route: $(ROUTED_DB)

GLOBAL_ROUTED_DB := $(FLOW_RESULTS)/5_1_grt.odb

.PHONY: global-route
global-route: $(GLOBAL_ROUTED_DB)

$(GLOBAL_ROUTED_DB): $(CTS_DB) flow/scripts/global_route_pre.tcl flow/scripts/global_route_post.tcl
	$(FLOW_MAKE) do-5_1_grt

$(DETAILED_DB): $(GLOBAL_ROUTED_DB)
	$(FLOW_MAKE) do-5_2_route

$(ROUTED_DB): $(DETAILED_DB) flow/scripts/hold_eco.tcl
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

finish: $(FINAL_DB)

$(FINAL_DB): $(ROUTED_DB) flow/scripts/final_report_pre.tcl flow/scripts/final_report_post.tcl
	$(FLOW_MAKE) do-finish

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DB)
	$(FLOW_MAKE) do-gds

layout: $(FINAL_GDS)

# LAYOUT CHECKS
# Each check reads the final DEF and the flow's own SPEF in OpenROAD, writes
# its report under the grade's flow/checks and fails make on a miss. The shift
# simulation takes the simulator's command from SIMULATE.
CHECKS_DIR := $(GRADE_BUILD)/flow/checks
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
CHECK_RUN = openroad -threads $(THREADS) -exit -no_init

.PHONY: layout-checks check-clock-tree check-slvt check-utilization check-walker-loop
.PHONY: scan-shift scan-shift-self-check final-picture runs-picture

layout-checks: check-clock-tree check-slvt check-utilization check-walker-loop scan-shift

check-clock-tree: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	status=0; for mode in func shift; do \
	  LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	    REPORT=$(CHECKS_DIR)/clock_tree_$$mode.rpt \
	    $(CHECK_RUN) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock_tree_$$mode.log 2>&1 || status=1; \
	  cat $(CHECKS_DIR)/clock_tree_$$mode.rpt || status=1; \
	done; exit $$status

check-slvt: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(FINAL_DEF) REPORT=$(CHECKS_DIR)/slvt.rpt \
	  $(CHECK_RUN) scripts/check_slvt_share.tcl > $(CHECKS_DIR)/slvt.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/slvt.rpt; exit $$status

check-utilization: $(FINAL_DEF) $(PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	FLOW_CONFIG=flow/config.mk PLACED_UTILIZATION="$(PLACED_UTILIZATION)" \
	  PLACED_DEF=$(PLACED_DEF) LAYOUT_DEF=$(FINAL_DEF) REPORT=$(CHECKS_DIR)/utilization.rpt \
	  $(CHECK_RUN) scripts/check_utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/utilization.rpt; exit $$status

check-walker-loop: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) MODE_SDC=constraints/func.sdc REPORT=$(CHECKS_DIR)/walker_loop.rpt \
	  $(CHECK_RUN) scripts/check_walker_loop.tcl > $(CHECKS_DIR)/walker_loop.log 2>&1; status=$$?; \
	  head -40 $(CHECKS_DIR)/walker_loop.rpt; exit $$status

# Spare cells of the compact derivative: counts by kind and group, tied
# inputs, open outputs, none in a chain or on a clock, and the reach of the
# grid. The spares that USED_SPARES lists are checked as used instead. The
# self-check runs it on three damaged copies of the layout, and with
# USED_SPARES on a copy of the list without one used spare, which must all
# fail.
.PHONY: check-spare-cells check-spare-cells-self-check

check-spare-cells: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)
	LAYOUT_DEF=$(FINAL_DEF) REPORT=$(CHECKS_DIR)/spare_cells.rpt \
	  $(CHECK_RUN) scripts/check_spare_cells.tcl > $(CHECKS_DIR)/spare_cells.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/spare_cells.rpt; exit $$status

check-spare-cells-self-check: $(FINAL_DEF)
	mkdir -p $(CHECKS_DIR)/spare_self_check
	SELF_CHECK=1 LAYOUT_DEF=$(FINAL_DEF) REPORT=$(CHECKS_DIR)/spare_self_check/spare_cells.rpt \
	  $(CHECK_RUN) scripts/check_spare_cells.tcl > $(CHECKS_DIR)/spare_self_check/spare_cells.log 2>&1; status=$$?; \
	  cat $(CHECKS_DIR)/spare_self_check/spare_cells.rpt; exit $$status

# SCAN_SHIFT_OPTIONS can give --added-flops=N for an ECO's new flops.
SCAN_SHIFT_OPTIONS :=

scan-shift: $(FINAL_NETLIST)
	SIMULATE='$(SIMULATE)' python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift $(SCAN_SHIFT_OPTIONS)

scan-shift-self-check: $(FINAL_NETLIST)
	SIMULATE='$(SIMULATE)' python3 scripts/scan_shift.py $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift --self-check $(SCAN_SHIFT_OPTIONS)

# PICTURES
final-picture: $(FINAL_DEF)
	mkdir -p $(GRADE_BUILD)/flow/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(GRADE_BUILD)/flow/pictures/layout.png \
	  openroad -exit -no_init flow/scripts/picture.tcl

# The pictures that runs/ keeps. They read a DEF, because the installed
# OpenROAD cannot read the router's newer database schema. Another run is
# drawn with PICTURE_DEF=<its results>/6_final.def. The unit and clock tree
# pictures need the GUI's highlights, so they run with -gui on the offscreen
# platform. Each resolution keeps its file near 300 KB.
PICTURE_DEF := $(FINAL_DEF)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) openroad -exit -no_init

# The 1.1 GHz grade's pictures carry the grade in their names.
PICTURE_SUFFIX_1g0 :=
PICTURE_SUFFIX_1g1 := _1g1
PICTURE_SUFFIX_compact := _compact
PICTURE_SUFFIX_32kb := _32kb
PICTURE_SUFFIX := $(PICTURE_SUFFIX_$(LEVEL_KEY))

runs-picture: $(PICTURE_DEF)
	PICTURE=runs/layout$(PICTURE_SUFFIX).png PICTURE_RESOLUTION=0.27 $(PICTURE_RUN) flow/scripts/picture.tcl
	PICTURE=runs/placement_units$(PICTURE_SUFFIX).png PICTURE_RESOLUTION=0.3 $(PICTURE_RUN) -gui flow/scripts/picture_units.tcl
	PICTURE=runs/clock_tree$(PICTURE_SUFFIX).png PICTURE_RESOLUTION=0.25 $(PICTURE_RUN) -gui flow/scripts/picture_clock_tree.tcl

# Routing demand over the global-routed placement (the viewer's RUDY
# estimate), from a DEF of that stage's database.
.PHONY: congestion-picture
congestion-picture: $(GLOBAL_ROUTED_DB)
	STAGE_DB=$(GLOBAL_ROUTED_DB) STAGE_DEF=$(FLOW_RESULTS)/5_1_grt.def \
	  $(ROUTER_EXE) -threads $(THREADS) -exit -no_init flow/scripts/write_def.tcl
	PICTURE=runs/congestion$(PICTURE_SUFFIX).png PICTURE_RESOLUTION=0.33 PICTURE_DEF=$(FLOW_RESULTS)/5_1_grt.def \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/scripts/picture_congestion.tcl

# TEXEL BANK REPORT
# Slew and arrival at the banks' clock pins and the worst paths through the
# banks, on a saved stage's database, at the slow corner.
BANK_REPORT_STAGE := 4_cts

.PHONY: bank-report
bank-report:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_banks.tcl RUN_LOG_NAME_STEM=$(BANK_REPORT_STAGE)_banks \
	  BANK_REPORT_STAGE=$(BANK_REPORT_STAGE) > /dev/null
	cat $(FLOW_WORK)/reports/asap7/amravati_tex/$(FLOW_VARIANT)/$(BANK_REPORT_STAGE)_banks.rpt

# The compact derivative's spare cells, marked by kind and group.
.PHONY: spare-picture
spare-picture: $(PICTURE_DEF)
	PICTURE=runs/spare_cells$(PICTURE_SUFFIX).png PICTURE_RESOLUTION=0.27 $(PICTURE_RUN) -gui flow/scripts/picture_spares.tcl

# RELEASED LAYOUT AT THIS GRADE
# The released 1.0 GHz layout (make layout with no SPEED_GRADE) timed by
# sign-off against this grade's constraints, then every endpoint that misses
# setup at SS and FF, by unit and path group, with the threshold voltage of
# the cells on its path. The layout is read as it stands.
RELEASED_RESULTS := build/flow/orfs/results/asap7/amravati_tex/base
RELEASED_TIMING := build/signoff/$(LEVEL)_released
RELEASED_REPORTS := $(GRADE_BUILD)/released

.PHONY: timing-released

timing-released:
	@test -s $(RELEASED_RESULTS)/6_final.def || { echo "timing-released: FAIL, no released layout in $(RELEASED_RESULTS)"; exit 1; }
	signoff run signoff/$(LEVEL).toml --only timing -D layout=$(RELEASED_RESULTS) --out $(RELEASED_TIMING) \
	  > $(RELEASED_TIMING).log 2>&1; grep -E '^(PASS|FAIL)|fail ' $(RELEASED_TIMING).log
	mkdir -p $(RELEASED_REPORTS)
	status=0; for corner in SS FF; do \
	  CORNER=$$corner MODE=func LAYOUT_DEF=$(RELEASED_RESULTS)/6_final.def SPEF=$(RELEASED_TIMING)/parasitics/$$corner.spef \
	    MODE_SDC=constraints/func.sdc REPORT=$(RELEASED_REPORTS)/failing_func_$$corner.rpt \
	    $(CHECK_RUN) scripts/report_failing_endpoints.tcl > $(RELEASED_REPORTS)/failing_func_$$corner.log 2>&1 || status=1; \
	  head -n 12 $(RELEASED_REPORTS)/failing_func_$$corner.rpt || status=1; \
	done; exit $$status
