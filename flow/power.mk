# POWER PER CORNER
# The sustained workload runs on the routed netlist in the simulator, which
# dumps the activity of the window that the bench measures. Each corner then
# reads the final DEF, the flow's SPEF and that dump in its own OpenROAD
# session, the three side by side on one thread each. The layout is read as
# it stands and is not rebuilt here, so a missing file fails the target.
# Another layout is given as FINAL_NETLIST, FINAL_DEF and FINAL_SPEF.
POWER_DIR := $(GRADE_BUILD)/power
POWER_CORNERS := SS TT FF
POWER_SCOPE := amravati_tex_tb/dut
POWER_VCD := $(POWER_DIR)/activity/workload.vcd
# Each texel bank counts at the specification's figure for full rate at its
# grade's clock, and the chip carries 96 copies of the block.
BANK_MW_1g0 := 4.0
BANK_MW_1g1 := 4.4
BANK_MW_compact := 4.0
BANK_MW_32kb := 8.0
BANK_MW := $(BANK_MW_$(LEVEL_KEY))
INSTANCES := 96

.PHONY: power-activity power-corners power-breakdown

# The 32 KB derivative's bench and bank model are those of its patched
# copy, so its activity is simulated from the copy's root.
ifeq ($(DERIVATIVE),32kb)
POWER_ROOT := $(CACHE32_SOURCE)/
power-activity: cache32-source
else
POWER_ROOT :=
endif

power-activity:
	@test -s "$(FINAL_NETLIST)" || { echo "power: FAIL, no routed netlist at '$(FINAL_NETLIST)'"; exit 1; }
	SIMULATE='$(SIMULATE)' python3 $(POWER_ROOT)scripts/power_activity.py $(abspath $(FINAL_NETLIST)) \
	  $(abspath $(POWER_DIR))/activity

power-corners: power-activity
	@for file in $(FINAL_DEF) $(FINAL_SPEF); do \
	  test -s "$$file" || { echo "power: FAIL, no layout file '$$file'"; exit 1; }; done
	@start=$$(date +%s); pids=""; \
	for corner in $(POWER_CORNERS); do \
	  CORNER=$$corner LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) MODE_SDC=constraints/func.sdc \
	    VCD=$(POWER_VCD) VCD_SCOPE=$(POWER_SCOPE) BANK_MW=$(BANK_MW) INSTANCES=$(INSTANCES) \
	    REPORT=$(POWER_DIR)/power_$$corner.rpt \
	    openroad -threads 1 -exit -no_init scripts/power_corners.tcl > $(POWER_DIR)/power_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	{ printf '%-6s %11s %12s %10s %11s %15s %12s %9s\n' corner internal_mw switching_mw leakage_mw \
	    cells_mw banks_liberty_mw total_mw total_w; \
	  for corner in $(POWER_CORNERS); do head -n 1 $(POWER_DIR)/power_$$corner.rpt || status=1; done; \
	  echo; \
	  echo "Cells exclude the banks. total_mw counts each bank at $(BANK_MW) mW in place of its Liberty power,"; \
	  echo "and total_w is that for $(INSTANCES) instances."; \
	  for corner in $(POWER_CORNERS); do tail -n +3 $(POWER_DIR)/power_$$corner.rpt; done; \
	} > $(POWER_DIR)/power_corners.rpt; \
	cat $(POWER_DIR)/power_corners.rpt; \
	echo "power: $(POWER_CORNERS) in $$(( $$(date +%s) - start )) s, report $(POWER_DIR)/power_corners.rpt"; \
	exit $$status

# POWER BREAKDOWN
# Power at SS by clock tree, registers, logic and banks, leakage by
# threshold voltage, and power by unit, from the same activity. The report
# fails unless its rows add up to the corner's total.
BREAKDOWN_CORNER := SS
BREAKDOWN_REPORT := $(POWER_DIR)/breakdown_$(BREAKDOWN_CORNER).rpt

power-breakdown: power-activity
	@for file in $(FINAL_DEF) $(FINAL_SPEF) $(POWER_VCD); do \
	  test -s "$$file" || { echo "power: FAIL, no input file '$$file'"; exit 1; }; done
	@CORNER=$(BREAKDOWN_CORNER) LAYOUT_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) MODE_SDC=constraints/func.sdc \
	  VCD=$(POWER_VCD) VCD_SCOPE=$(POWER_SCOPE) BANK_MW=$(BANK_MW) REPORT=$(BREAKDOWN_REPORT) \
	  openroad -threads 1 -exit -no_init scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown_$(BREAKDOWN_CORNER).log 2>&1; \
	status=$$?; \
	if [ -s $(BREAKDOWN_REPORT) ]; then cat $(BREAKDOWN_REPORT); else tail -5 $(POWER_DIR)/breakdown_$(BREAKDOWN_CORNER).log; fi; \
	tail -n 1 $(BREAKDOWN_REPORT) 2>/dev/null | grep -q '^PASS' || status=1; \
	echo "power: breakdown at $(BREAKDOWN_CORNER) exit $$status, report $(BREAKDOWN_REPORT)"; \
	exit $$status
