# LAYOUT FLOW
# The stock OpenROAD flow scripts with the project's configuration and hooks,
# run on the synthesized netlist. Each stage saves its database and reruns
# when its own inputs or an earlier stage change. The configuration, the
# cell list below and the constraints are read by every stage, so a change
# there starts again from the floorplan.
FLOW_WORK := $(GRADE_BUILD)/flow/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/amravati_tex/$(FLOW_VARIANT)
FLOW_SETTINGS := flow/config.mk flow/flow.mk constraints/func.sdc $(addprefix flow/scripts/, \
  scan_swap.tcl macro_place.tcl pins.tcl tapcell.tcl pdn.tcl pdn_check.tcl)
ifeq ($(DERIVATIVE),32kb)
FLOW_SETTINGS += flow/scripts/port_adders.tcl
endif
PLACE_SETTINGS := flow/scripts/global_place_post.tcl flow/scripts/scan_stitch.tcl
ifneq ($(DERIVATIVE),)
PLACE_SETTINGS += flow/scripts/spare_cells.tcl
endif
ifeq ($(DERIVATIVE),32kb)
PLACE_SETTINGS += flow/scripts/global_place_pre.tcl
endif
FLOORPLAN_DEF := $(FLOW_RESULTS)/2_floorplan.def
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.v

# DFFHQx4 has no scan twin; the platform sets DONT_USE_CELLS itself, so the
# list is given on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The platform bars every cell of fractional drive (*xp*), the delay cells
# (HB) among them. Timing repair after the tree and after global routing
# takes the list below, which names those families one by one but for the
# LVT delay cells: hold repair then needs about 40% fewer cells. Placement
# keeps them barred, so that ports and scan inputs get plain buffers.
REPAIR_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HB*_ASAP7_75t_SL SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_MAKE = SCAN_PINS_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" REPAIR_DONT_USE="$(REPAIR_DONT_USE)" \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place check-floorplan early pictures ci-flow

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(FLOW_SETTINGS)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb $(CURDIR)/$(FLOW_RESULTS)/2_floorplan.sdc

place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_DEF) $(PLACE_SETTINGS)
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_NETLIST): $(PLACED_DEF)

# FLOORPLAN AND SCAN CHECK
# Each level's utilization window, from its specification: the starting
# utilization as target and tolerance, and the range at global placement,
# which adds taps, port and scan buffers and, on the derivatives, the spare
# cells. On the 32 KB derivative the cells grow by about 18% to global
# placement and the banks not at all, so a start at 56% reaches about 61%.
ifeq ($(DERIVATIVE),compact)
START_UTILIZATION := 60 2
PLACED_UTILIZATION := 60 67
else ifeq ($(DERIVATIVE),32kb)
START_UTILIZATION := 54 2
PLACED_UTILIZATION := 54 61
else
START_UTILIZATION := 54 2
PLACED_UTILIZATION := 54 60
endif

check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  FLOW_CONFIG=flow/config.mk START_UTILIZATION="$(START_UTILIZATION)" \
	  openroad -exit -no_init flow/check_floorplan.tcl

# EARLY SIGN-OFF
# A derivative's configuration is read from its patched copy's root, whose
# build folder is this one.
ifeq ($(DERIVATIVE),compact)
early: $(PLACED_DEF) eco-source
	cd build/eco/minlod/source && signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) \
	  --out $(GRADE_BUILD)/signoff/early
else ifeq ($(DERIVATIVE),32kb)
early: $(PLACED_DEF) cache32-source
	cd $(CACHE32_SOURCE) && signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) \
	  --out $(GRADE_BUILD)/signoff/early
else
early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) --out $(GRADE_BUILD)/signoff/early
endif

# PICTURES
pictures: $(PLACED_DEF)
	mkdir -p $(GRADE_BUILD)/flow/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE=$(CURDIR)/$(GRADE_BUILD)/flow/pictures/placement.png \
	  openroad -exit -no_init flow/scripts/picture.tcl

# CI
ci-flow: place check-floorplan early eqcheck
