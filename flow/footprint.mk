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
FOOTPRINT_MACRO := $(BANK_MASTER)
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

# COMPACT DERIVATIVE AGAINST RELEASE 1.0
# The derivative has its own outline, pin places and bank places, so the
# comparison holds it to release 1.0's pins, edges, layers, order along each
# edge, supply pins, bank masters and orientations and obstructed layers, and
# lists die size and places as changed.
FOOTPRINT_COMPACT_DIR := $(FOOTPRINT_DIR)/compact
FOOTPRINT_COMPACT_DEF := build/compact/flow/orfs/results/asap7/amravati_tex/compact/6_final.def
FOOTPRINT_COMPACT_LEF := build/compact/handoff/amravati_tex.lef

# $(call footprint_order,DEF,LEF,REPORT)
footprint_order = rm -f $(3) && $(FOOTPRINT_CHECK) --compare order $(FOOTPRINT_ORDER_OPTIONS) --def $(1) --lef $(2) \
  --report $(3)

.PHONY: footprint-compare-compact footprint-compare-compact-self

footprint-compare-compact footprint-compare-compact-self: FOOTPRINT_ORDER_OPTIONS :=

footprint-compare-compact:
	mkdir -p $(FOOTPRINT_COMPACT_DIR)
	$(call footprint_order,$(FOOTPRINT_COMPACT_DEF),$(FOOTPRINT_COMPACT_LEF),$(FOOTPRINT_COMPACT_DIR)/footprint.rpt)

# 32 KB DERIVATIVE AGAINST RELEASE 1.0
# As the compact derivative, but its banks are another master in other
# orientations, so those are listed with the places and only the bank
# names and status must match.
FOOTPRINT_32KB_DIR := $(FOOTPRINT_DIR)/32kb
FOOTPRINT_32KB_DEF := build/32kb/flow/orfs/results/asap7/amravati_tex/32kb/6_final.def
FOOTPRINT_32KB_LEF := build/32kb/handoff/amravati_tex.lef

.PHONY: footprint-compare-32kb footprint-compare-32kb-self

footprint-compare-32kb footprint-compare-32kb-self: FOOTPRINT_ORDER_OPTIONS := --banks-changed \
  --macro fakeram_256x64 --macro fakeram_256x128

footprint-compare-32kb:
	mkdir -p $(FOOTPRINT_32KB_DIR)
	$(call footprint_order,$(FOOTPRINT_32KB_DEF),$(FOOTPRINT_32KB_LEF),$(FOOTPRINT_32KB_DIR)/footprint.rpt)

# The comparison must fail on copies of the derivative's DEF and abstract
# with two neighboring south-edge pins swapped along the edge (pin order)
# and with one south-edge pin mirrored onto the north edge (pin edges), and
# pass on both undamaged. Only x is swapped and only y mirrored, so each pin
# keeps its layer and its shape.
FOOTPRINT_COMPACT_SELF_DIR := $(FOOTPRINT_COMPACT_DIR)/self
footprint-compare-compact-self: FOOTPRINT_DERIVATIVE_DEF := $(FOOTPRINT_COMPACT_DEF)
footprint-compare-compact-self: FOOTPRINT_DERIVATIVE_LEF := $(FOOTPRINT_COMPACT_LEF)
footprint-compare-compact-self: FOOTPRINT_DERIVATIVE_SELF_DIR := $(FOOTPRINT_COMPACT_SELF_DIR)
footprint-compare-32kb-self: FOOTPRINT_DERIVATIVE_DEF := $(FOOTPRINT_32KB_DEF)
footprint-compare-32kb-self: FOOTPRINT_DERIVATIVE_LEF := $(FOOTPRINT_32KB_LEF)
footprint-compare-32kb-self: FOOTPRINT_DERIVATIVE_SELF_DIR := $(FOOTPRINT_32KB_DIR)/self
FOOTPRINT_SWAPPED_PINS := axi_araddr[0] axi_araddr[1]
FOOTPRINT_MOVED_PIN := axi_araddr[2]

footprint-compare-compact-self footprint-compare-32kb-self:
	rm -rf $(FOOTPRINT_DERIVATIVE_SELF_DIR)
	mkdir -p $(FOOTPRINT_DERIVATIVE_SELF_DIR)
	awk -v first='$(word 1,$(FOOTPRINT_SWAPPED_PINS))' -v second='$(word 2,$(FOOTPRINT_SWAPPED_PINS))' \
	  '/^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && $$1 == "-" {name = $$2} \
	  pins && (name == first || name == second) {for (field = 1; field < NF; field++) \
	    if ($$field ~ /^(FIXED|PLACED)$$/) { \
	      if (FNR == NR) x[name] = $$(field + 2); \
	      else {$$(field + 2) = x[name == first ? second : first]; swapped++}; \
	      break}} \
	  FNR != NR {print} \
	  END {if (swapped != 2) exit 1; print "swapped x of pins " first " and " second > "/dev/stderr"}' \
	  $(FOOTPRINT_DERIVATIVE_DEF) $(FOOTPRINT_DERIVATIVE_DEF) > $(FOOTPRINT_DERIVATIVE_SELF_DIR)/swapped_pins.def \
	  || { echo "$@: pins not swapped in $(FOOTPRINT_DERIVATIVE_DEF)"; exit 1; }
	awk -v pin='$(FOOTPRINT_MOVED_PIN)' '/^DIEAREA / {top = $$8} \
	  /^PINS / {pins = 1} /^END PINS/ {pins = 0} pins && $$1 == "-" {name = $$2} \
	  pins && name == pin && top {for (field = 1; field < NF; field++) if ($$field ~ /^(FIXED|PLACED)$$/) { \
	    $$(field + 3) = top - $$(field + 3); moved++; break}} \
	  {print} END {if (moved != 1) exit 1; print "mirrored pin " pin " onto the north edge" > "/dev/stderr"}' \
	  $(FOOTPRINT_DERIVATIVE_DEF) > $(FOOTPRINT_DERIVATIVE_SELF_DIR)/moved_pin.def \
	  || { echo "$@: pin not moved in $(FOOTPRINT_DERIVATIVE_DEF)"; exit 1; }
	awk -v first='$(word 1,$(FOOTPRINT_SWAPPED_PINS))' -v second='$(word 2,$(FOOTPRINT_SWAPPED_PINS))' \
	  '$$1 == "PIN" {name = $$2} $$1 == "END" && $$2 == name {name = ""} \
	  (name == first || name == second) && $$1 == "RECT" { \
	    if (FNR == NR) {center[name] = ($$2 + $$4) / 2; rectangles[name]++} \
	    else {shift = center[name == first ? second : first] - center[name]; \
	      $$2 = sprintf("%.4f", $$2 + shift); $$4 = sprintf("%.4f", $$4 + shift); swapped++}} \
	  FNR != NR {print} \
	  END {if (swapped != 2 || rectangles[first] != 1 || rectangles[second] != 1) exit 1; \
	    print "swapped x of pins " first " and " second > "/dev/stderr"}' \
	  $(FOOTPRINT_DERIVATIVE_LEF) $(FOOTPRINT_DERIVATIVE_LEF) > $(FOOTPRINT_DERIVATIVE_SELF_DIR)/swapped_pins.lef \
	  || { echo "$@: pins not swapped in $(FOOTPRINT_DERIVATIVE_LEF)"; exit 1; }
	awk -v pin='$(FOOTPRINT_MOVED_PIN)' '$$1 == "SIZE" && $$3 == "BY" {top = $$4} \
	  $$1 == "PIN" {name = $$2} $$1 == "END" && $$2 == name {name = ""} \
	  name == pin && $$1 == "RECT" && top { \
	    low = $$3; $$3 = sprintf("%.4f", top - $$5); $$5 = sprintf("%.4f", top - low); moved++} \
	  {print} END {if (moved != 1) exit 1; print "mirrored pin " pin " onto the north edge" > "/dev/stderr"}' \
	  $(FOOTPRINT_DERIVATIVE_LEF) > $(FOOTPRINT_DERIVATIVE_SELF_DIR)/moved_pin.lef \
	  || { echo "$@: pin not moved in $(FOOTPRINT_DERIVATIVE_LEF)"; exit 1; }
	$(call footprint_order,$(FOOTPRINT_DERIVATIVE_DEF),$(FOOTPRINT_DERIVATIVE_LEF),$(FOOTPRINT_DERIVATIVE_SELF_DIR)/undamaged.rpt) \
	  > /dev/null || { echo "$@: the undamaged files fail:"; \
	  grep '^fail' $(FOOTPRINT_DERIVATIVE_SELF_DIR)/undamaged.rpt; exit 1; }
	echo "$@: the undamaged files pass"
	status=0; \
	for case in swapped_pins.def swapped_pins.lef moved_pin.def moved_pin.lef; do \
	  def=$(FOOTPRINT_DERIVATIVE_DEF); lef=$(FOOTPRINT_DERIVATIVE_LEF); \
	  case $$case in \
	    *.def) def=$(FOOTPRINT_DERIVATIVE_SELF_DIR)/$$case; prefix= ;; \
	    *.lef) lef=$(FOOTPRINT_DERIVATIVE_SELF_DIR)/$$case; prefix="abstract " ;; \
	  esac; \
	  case $$case in \
	    swapped_pins.*) group="$${prefix}pin order" ;; \
	    moved_pin.*) group="$${prefix}pin edges" ;; \
	  esac; \
	  report=$(FOOTPRINT_DERIVATIVE_SELF_DIR)/$$case.rpt; \
	  if $(call footprint_order,$$def,$$lef,$$report) > /dev/null; then \
	    echo "$@: $$case passed"; status=1; \
	  elif ! grep -q "^fail $$group:" $$report; then \
	    echo "$@: $$case fails, but not on its $$group:"; \
	    grep '^fail' $$report; status=1; \
	  elif [ $${case%.*} = moved_pin ] && ! grep -qF "derivative pin $(FOOTPRINT_MOVED_PIN): north," $$report; then \
	    echo "$@: $$case does not show $(FOOTPRINT_MOVED_PIN) on the north edge:"; \
	    grep -A 2 "^fail $$group:" $$report; status=1; \
	  else \
	    echo "$@: $$case fails on its $$group as it must:"; \
	    grep -A 4 '^fail' $$report; \
	  fi; \
	done; exit $$status
