# DESIGN
export DESIGN_NAME = amravati_tex
export DESIGN_NICKNAME = amravati_tex
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis (SYNTH_NETLIST_FILES is
# given by flow/flow.mk); the flow reads it and the functional constraints.
export SDC_FILE = $(DESIGN_DIR)/../constraints/func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
# The texel bank's master; the 32 KB derivative has 256 x 128 banks.
export BANK_MASTER = fakeram_256x64
ifeq ($(FLOW_VARIANT),32kb)
export BANK_MASTER = fakeram_256x128
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MASTER).lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Synthesis at MISS_QUEUE_DEPTH 8 gave 13,251.0 um2 of cells and banks, so the
# core is 13,251.0 / 0.54 = 24,539 um2 at 1.5:1: 191.862 x 127.98 um (3553
# sites, 474 rows). The die adds a margin of 1.08 um (20 sites, 4 rows) for
# the pins.
export DIE_AREA = 0 0 194.022 130.14
export CORE_AREA = 1.08 1.08 192.942 129.06
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scripts/scan_swap.tcl
# The 32 KB derivative's hook also takes apart the full adders on input
# paths, whose output-to-output arcs its timing model would miss.
ifeq ($(FLOW_VARIANT),32kb)
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scripts/port_adders.tcl
endif

# COMPACT DERIVATIVE OUTLINE
# The bank row needs a core of at least 4 x (2 x 16.72 + 10) + 3 x 2.16 =
# 180.24 um for one row of four pairs. 183.006 um (3389 sites) leaves
# channels of 10.69 um; 452 rows (122.04 um) then keep the die, with the same
# pin margin, under 23,000 um2: 185.166 x 124.2 um (22,997.6 um2, 1.49:1).
# The patched copy's synthesis (13,370.7 um2 of cells and banks) starts at
# 59.9% of the core.
ifeq ($(FLOW_VARIANT),compact)
export DIE_AREA = 0 0 185.166 124.2
export CORE_AREA = 1.08 1.08 184.086 123.12
export SPARE_CELLS = 1
endif

# 32 KB DERIVATIVE OUTLINE
# The patched copy's synthesis gave 59,451 cells and 20,352.9 um2 of cells
# and banks (9,117.1 um2 of cells, and 11,235.8 um2 in eight banks of 16.72
# x 84 um), so the core is 20,352.9 / 0.54 = 37,691 um2 at 1.5:1: 237.762 x
# 158.49 um (4403 sites, 587 rows). The die adds the released pin margin:
# 239.922 x 160.65 um (38,543 um2). One bank row needs 188.24 um of the
# core's width (below), so the core needs no widening for it.
ifeq ($(FLOW_VARIANT),32kb)
export DIE_AREA = 0 0 239.922 160.65
export CORE_AREA = 1.08 1.08 238.842 159.57
endif

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/scripts/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# 32 KB DERIVATIVE BANK ROW
# A pair's channel takes 2 x 267 signal pins on M4 along 84 um, and their
# wires leave it southwards on the vertical layers. M3, M5 and M7 give 27.8,
# 20.8 and 15.6 tracks a um; less the core grid's M5 and M7 straps and the
# router's reserve of 25%, 46 a um, so the channel alone carries all 534 at
# 11.6 um. M5 and M7 over a pair (about 23 tracks a um after the bank
# grid's straps and the reserve, 770 in all) are left to the fill data that
# crosses the row from the north pins. The least channel is 12 um, and one
# row then needs 4 x (2 x 16.72 + 12) + 3 x 2.16 = 188.24 um. The row spans
# the core's width, as released, so the channels are 24.38 um wide; their
# 20.38 um row pieces are dropped (ROW_MIN_WIDTH below), which keeps the
# channels for wiring and every cell under the row. A strip of rows beside
# a narrower row drew the banks' logic into it and its wires across the
# outer bank on M6, the only free horizontal layer over a bank (run 42).
#
# The pairs are turned (R180 beside MX), so that each bank's clock,
# address and enable pins sit at the bottom of its edge over the rows. The
# trial of runs 43 and 44 gave both orientations bank clock slews under 31
# ps with a buffer within 8 um of the pin; turned, the latest bank clock
# pin is reached 52 ps earlier (258 against 311 ps at SS) and setup kept
# 16 ps more at global routing, against a north strip of rows for the
# released orientation. The band under the row (BANK_BAND, 10 um at 50%) took the
# turned trial's overflow at the channel mouths from 44 to 1 (run 45).
ifeq ($(FLOW_VARIANT),32kb)
export BANK_CHANNEL = 12.0
export BANK_ORIENTATION = turned
export BANK_BAND = 10 50
endif

# 32 KB DERIVATIVE NORTH STRIP
# The fill pins stand on the north edge above the bank row. A port net that
# runs from such a pin over the 84 um banks to its first cell below them is
# counted twice in the block's timing model: the top's driver sees the whole
# wire lumped at the pin, and the model's tables add the wire's delay from the
# pin again, so the model reads fill_data_beat up to 9.6 ps late against flat
# timing (run 47). BANK_STRIP moves the row down by 3.24 um, which leaves four
# rows between the north edge and the banks' halo, and the input port buffers
# below stand there, within a few um of their pins.
ifeq ($(FLOW_VARIANT),32kb)
export BANK_STRIP = 3.24
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scripts/global_place_pre.tcl
endif

# TAPS AND POWER GRID
export TAPCELL_TCL = $(DESIGN_DIR)/scripts/tapcell.tcl
export ROW_MIN_WIDTH = 14
ifeq ($(FLOW_VARIANT),32kb)
export ROW_MIN_WIDTH = 21
endif
export PDN_TCL = $(DESIGN_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/scripts/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
# The derivative's cells fill about 63% of the rows under the banks at global
# placement (56% in the released block).
ifeq ($(FLOW_VARIANT),compact)
export PLACE_DENSITY = 0.70
endif
# The 32 KB derivative's rows under the bank row (17,240 um2) take about 62%.
ifeq ($(FLOW_VARIANT),32kb)
export PLACE_DENSITY = 0.70
endif
# The 32 KB derivative's spare cells: 48 grid groups and four pools, about
# 1,060 cells, near 1.5% of some 66,000 placed cells.
ifeq ($(FLOW_VARIANT),32kb)
export SPARE_CELLS = 1
endif
# The scan chains are stitched in this hook, ahead of the placed DEF and
# netlist that the floorplan check and the equivalence proof read.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scripts/global_place_post.tcl

# CLOCK TREE AND REPAIR
# Port budgets count from the registers' mean clock arrival, so timing is
# repaired after the tree, in the tree step's last hook, with the constraints
# read again.
export PRE_CTS_TCL = $(DESIGN_DIR)/scripts/cts_pre.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/scripts/cts_post.tcl
export LAYOUT_SDC = $(SDC_FILE)
# Hold repair aims 10 ps past the 8 ps uncertainty. At 5 ps the extracted
# layout kept only 1 ps at FF, and a block's hold reads some ps worse again
# in a flat timing of the top. Setup repair keeps 10 ps in hand, so that the
# hold cells and the extracted wires find some slack left.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# INPUT PORT BUFFERS (1.1 GHz grade and 32 KB derivative)
# After the repair, an input whose loads lie more than 20 um further from its
# pin than the nearest row gets a buffer on that row
# (flow/scripts/port_buffers.tcl). The released 1.0 GHz layout is built
# without them.
ifeq ($(FLOW_VARIANT),$(filter $(FLOW_VARIANT),1g1 32kb))
export PORT_BUFFER_REACH = 20
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
endif

# ROUTING LAYERS
# Signals stay on M2 to M7 (M1 is the cells' own layer); M8 and M9 are power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/scripts/global_route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/scripts/global_route_post.tcl

# HOLD REPAIR ON THE ROUTED LAYOUT
# Hold is repaired once more on the extracted routed layout, ahead of the fill
# cells (flow/scripts/hold_eco.tcl). The margin is the block's own 8 ps of hold
# plus the 3.3 ps by which this extraction read hold better than the
# sign-off's at worst, over every end of run 08, and a little for the wires
# that are routed again.
export PRE_FILLCELL_TCL = $(DESIGN_DIR)/scripts/hold_eco.tcl
export HOLD_ECO_MARGIN = 12
export HOLD_ECO_SETUP_MARGIN = 10
export HOLD_ECO_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# On the 32 KB derivative a hold cell under a channel drives the wire to a
# write data pin up to 45 um up the bank's edge. The weakest delay cell
# there left two pins 11 and 12 ps over the 320 ps slew limit at SS in the
# sign-off's extraction of run 46, where the repair's estimate had them
# under it, and every pin within 50 ps of the limit was such a cell. Design
# repair behind the hold repair keeps 10% of each limit in hand.
ifeq ($(FLOW_VARIANT),32kb)
export HOLD_ECO_SLEW_MARGIN = 10
endif

# FINISHING
# The banks have no layout of their own in the platform.
export GDS_ALLOW_EMPTY = $(BANK_MASTER)
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/scripts/final_report_pre.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/scripts/final_report_post.tcl
