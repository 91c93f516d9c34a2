# FOUR-STATE RESET CHECK
# Poppy runs tests/xcheck/tb_xcheck.sv from an unknown start, on the RTL
# (xcheck), on the synthesized netlist with the kit's cell models
# (xcheck-netlist) or on the routed netlist (xcheck-routed). XCHECK_RTL and
# XCHECK_DIR can name another RTL folder and its own build folder, such as a
# copy with one reset removed, and XCHECK_ROUTED_NETLIST another netlist.
FLOW_HOME ?= /opt/orfs/flow
XCHECK_DIR := $(GRADE_BUILD)/xcheck
XCHECK_RTL := rtl
XCHECK_NETLIST := $(SYNTH_NETLIST)
XCHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_CELLS := $(sort $(wildcard $(XCHECK_KIT)/stdcell/asap7sc7p5t_*_RVT_*.v))
XCHECK_SIM := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --top tb_xcheck

# $(call xcheck_verdict,LOG,STATUS): the run passes on exit 0 with XCHECK PASS as its last line.
xcheck_verdict = grep -iE '^XCHECK|error' $(1) | tail -n 25; \
  if [ $(2) -eq 0 ] && [ "$$(grep '^XCHECK' $(1) | tail -n 1)" = "XCHECK PASS" ] \
     && ! grep -qiE 'XCHECK FAIL|error' $(1); then echo "xcheck: pass ($(1))"; \
  else echo "xcheck: FAIL ($(1))"; exit 1; fi

.PHONY: xcheck xcheck-netlist xcheck-routed

xcheck:
	rm -rf $(XCHECK_DIR)/rtl
	mkdir -p $(XCHECK_DIR)/rtl
	@$(XCHECK_SIM) $(sort $(wildcard $(XCHECK_RTL)/*.v)) tests/xcheck/icg_model.v \
	  $(XCHECK_KIT)/$(BANK_MASTER).v tests/xcheck/tb_xcheck.sv > $(XCHECK_DIR)/rtl/xcheck.log 2>&1; \
	  status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/rtl/xcheck.log,$$status)

# The netlist's LVT and SLVT cells are passed to the kit's RVT models, the
# only Verilog models that the kit has, through modules written here.
xcheck-netlist: $(XCHECK_NETLIST)
	rm -rf $(XCHECK_DIR)/netlist
	mkdir -p $(XCHECK_DIR)/netlist
	python3 tests/xcheck/cell_aliases.py $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist/cell_aliases.v $(XCHECK_CELLS)
	@$(XCHECK_SIM) -nospecify $(XCHECK_CELLS) $(XCHECK_DIR)/netlist/cell_aliases.v \
	  $(XCHECK_KIT)/$(BANK_MASTER).v $(XCHECK_NETLIST) tests/xcheck/tb_xcheck.sv \
	  > $(XCHECK_DIR)/netlist/xcheck.log 2>&1; \
	  status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/netlist/xcheck.log,$$status)

# The final routed netlist, with its clock tree and hold buffers, runs the
# same way. Tap, filler and decap cells take the kit's empty models. The
# netlist is read as the layout left it and is not rebuilt here, so a
# missing netlist fails the check.
XCHECK_ROUTED_NETLIST = $(FINAL_NETLIST)
XCHECK_PHYSICAL := $(XCHECK_KIT)/stdcell/empty.v

xcheck-routed:
	rm -rf $(XCHECK_DIR)/routed
	mkdir -p $(XCHECK_DIR)/routed
	@test -s "$(XCHECK_ROUTED_NETLIST)" || { echo "xcheck: FAIL, no routed netlist at '$(XCHECK_ROUTED_NETLIST)'"; exit 1; }
	python3 tests/xcheck/cell_aliases.py $(XCHECK_ROUTED_NETLIST) $(XCHECK_DIR)/routed/cell_aliases.v \
	  $(XCHECK_CELLS) $(XCHECK_PHYSICAL)
	@start=$$(date +%s); \
	  $(XCHECK_SIM) -nospecify $(XCHECK_CELLS) $(XCHECK_PHYSICAL) $(XCHECK_DIR)/routed/cell_aliases.v \
	  $(XCHECK_KIT)/$(BANK_MASTER).v $(XCHECK_ROUTED_NETLIST) tests/xcheck/tb_xcheck.sv \
	  > $(XCHECK_DIR)/routed/xcheck.log 2>&1; \
	  status=$$?; echo "xcheck: $(XCHECK_ROUTED_NETLIST) simulated in $$(( $$(date +%s) - start )) s"; \
	  $(call xcheck_verdict,$(XCHECK_DIR)/routed/xcheck.log,$$status)
