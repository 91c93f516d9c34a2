# SPEED GRADE FOOTPRINT
# A speed grade must fit the released grade's slot at the top: the same die
# area, pins, bank places and abstract. The layouts are read as they stand
# and are not built here, so a missing file fails the target. Other files
# are given as FOOTPRINT_REFERENCE_DEF, FOOTPRINT_REFERENCE_LEF, FOOTPRINT_DEF
# and FOOTPRINT_LEF.
FOOTPRINT_DIR := build/footprint
FOOTPRINT_REFERENCE_DEF := build/flow/orfs/results/asap7/amravati_tex/base/6_final.def
FOOTPRINT_REFERENCE_LEF := build/handoff/amravati_tex.lef
FOOTPRINT_DEF := build/1g1/flow/orfs/results/asap7/amravati_tex/1g1/6_final.def
FOOTPRINT_LEF := build/1g1/handoff/amravati_tex.lef
FOOTPRINT_MACRO := fakeram_256x64
FOOTPRINT_CHECK = python3 scripts/check_footprint.py --reference-def $(FOOTPRINT_REFERENCE_DEF) \
  --reference-lef $(FOOTPRINT_REFERENCE_LEF) --macro $(FOOTPRINT_MACRO)

# $(call footprint_check,DEF,LEF,REPORT)
footprint_check = rm -f $(3) && $(FOOTPRINT_CHECK) --def $(1) --lef $(2) --report $(3)

.PHONY: footprint-check footprint-check-self

footprint-check:
	mkdir -p $(FOOTPRINT_DIR)
	$(call footprint_check,$(FOOTPRINT_DEF),$(FOOTPRINT_LEF),$(FOOTPRINT_DIR)/footprint.rpt)

# The check must fail on the grade's DEF and on its abstract, each with the
# first signal pin moved along the edge by one track of its layer (0.048 um
# on M5, where axi_araddr[0] sits on the south edge), and pass on both
# undamaged.
FOOTPRINT_SELF_DIR := $(FOOTPRINT_DIR)/self
FOOTPRINT_SHIFT_UM := 0.048

footprint-check-self:
	rm -rf $(FOOTPRINT_SELF_DIR)
	mkdir -p $(FOOTPRINT_SELF_DIR)
	awk -v shift=$(FOOTPRINT_SHIFT_UM) '/^UNITS DISTANCE MICRONS / {units = $$4} \
	  /^PINS / {pins = 1} /^END PINS/ {pins = 0} \
	  pins && !moved && /^ *- / {name = $$2; signal = / USE SIGNAL( |$$)/} \
	  pins && !moved && signal && units && / (FIXED|PLACED) \( / {for (field = 1; field < NF; field++) \
	    if ($$field ~ /^(FIXED|PLACED)$$/) {$$(field + 2) += int(shift * units + 0.5); moved = 1; break}} \
	  {print} END {if (!moved) exit 1; print "moved pin " name " by " shift " um in x" > "/dev/stderr"}' \
	  $(FOOTPRINT_DEF) > $(FOOTPRINT_SELF_DIR)/moved_pin.def \
	  || { echo "footprint-check-self: no signal pin moved in $(FOOTPRINT_DEF)"; exit 1; }
	awk -v shift=$(FOOTPRINT_SHIFT_UM) '/^ *PIN / && !moved {name = $$2; signal = 0; rectangles = 0} \
	  /^ *USE SIGNAL *;/ {signal = 1} \
	  signal && !moved && /^ *RECT / {$$2 = sprintf("%.3f", $$2 + shift); $$4 = sprintf("%.3f", $$4 + shift); rectangles++} \
	  signal && !moved && /^ *END / && $$2 == name {moved = rectangles > 0} \
	  {print} END {if (!moved) exit 1; print "moved pin " name " by " shift " um in x" > "/dev/stderr"}' \
	  $(FOOTPRINT_LEF) > $(FOOTPRINT_SELF_DIR)/moved_pin.lef \
	  || { echo "footprint-check-self: no signal pin moved in $(FOOTPRINT_LEF)"; exit 1; }
	$(call footprint_check,$(FOOTPRINT_DEF),$(FOOTPRINT_LEF),$(FOOTPRINT_SELF_DIR)/undamaged.rpt) > /dev/null \
	  || { echo "footprint-check-self: the undamaged files fail:"; grep '^fail' $(FOOTPRINT_SELF_DIR)/undamaged.rpt; exit 1; }
	echo "footprint-check-self: the undamaged files pass"
	status=0; \
	for case in def lef; do \
	  def=$(FOOTPRINT_DEF); lef=$(FOOTPRINT_LEF); group=pins; \
	  case $$case in \
	    def) def=$(FOOTPRINT_SELF_DIR)/moved_pin.def; copy=DEF ;; \
	    lef) lef=$(FOOTPRINT_SELF_DIR)/moved_pin.lef; copy=LEF; group="abstract pins" ;; \
	  esac; \
	  report=$(FOOTPRINT_SELF_DIR)/moved_pin_$$case.rpt; \
	  if $(call footprint_check,$$def,$$lef,$$report) > /dev/null; then \
	    echo "footprint-check-self: the moved pin in the $$copy passed"; status=1; \
	  elif grep -q "^fail $$group:" $$report; then \
	    echo "footprint-check-self: the moved pin in the $$copy fails as it must:"; \
	    grep -A 2 "^fail $$group:" $$report; tail -n 1 $$report; \
	  else \
	    echo "footprint-check-self: the moved pin in the $$copy fails, but not on its $$group:"; \
	    grep '^fail' $$report; status=1; \
	  fi; \
	done; exit $$status
