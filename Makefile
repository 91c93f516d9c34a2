export FLOW_HOME ?= /opt/orfs/flow

# SPEED GRADE
# The released 1.0 GHz block (1g0) is built by default. SPEED_GRADE=1g1
# builds the 1.1 GHz grade from the same RTL, outline and pins, with its own
# row of the constraints, synthesis and flow settings, sign-off configuration
# and build folder. Every result of a grade lies under GRADE_BUILD.
export SPEED_GRADE ?= 1g0
ifeq ($(SPEED_GRADE),1g0)
LEVEL := amravati_tex
GRADE_BUILD := build
export FLOW_VARIANT := base
else ifeq ($(SPEED_GRADE),1g1)
LEVEL := amravati_tex_1g1
GRADE_BUILD := build/1g1
export FLOW_VARIANT := 1g1
else
$(error SPEED_GRADE is 1g0 or 1g1, not '$(SPEED_GRADE)')
endif

# DERIVATIVES
# DERIVATIVE=compact builds amravati_tex_compact: release 1.2's function
# (the patched copy of the minimum-level ECO) laid out afresh at 1.0 GHz in a
# smaller outline, with spare cells, under build/compact. DERIVATIVE=32kb
# builds amravati_tex_32kb: release 1.4's function with the 32 KB texel
# cache (flow/cache_32kb.mk), in its own outline with spare cells, under
# build/32kb. LEVEL_KEY names the level's own pictures, titles and bank
# power.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),compact)
ifneq ($(SPEED_GRADE),1g0)
$(error DERIVATIVE=compact is built at SPEED_GRADE=1g0 only)
endif
LEVEL := amravati_tex_compact
GRADE_BUILD := build/compact
export FLOW_VARIANT := compact
LEVEL_KEY := compact
else ifeq ($(DERIVATIVE),32kb)
ifneq ($(SPEED_GRADE),1g0)
$(error DERIVATIVE=32kb is built at SPEED_GRADE=1g0 only)
endif
LEVEL := amravati_tex_32kb
GRADE_BUILD := build/32kb
export FLOW_VARIANT := 32kb
LEVEL_KEY := 32kb
else ifeq ($(DERIVATIVE),)
LEVEL_KEY := $(SPEED_GRADE)
else
$(error DERIVATIVE is empty, compact or 32kb, not '$(DERIVATIVE)')
endif

# TEXEL BANK
# The macro behind tex_sram_*, for synthesis, the flow's scripts and the
# checks. Every level but the 32 KB derivative has 256 x 64 banks.
ifeq ($(DERIVATIVE),32kb)
export BANK_MASTER := fakeram_256x128
else
export BANK_MASTER := fakeram_256x64
endif

.PHONY: all
all: ci-flow

include tools/tools.mk
include flow/flow.mk
include flow/layout.mk
include flow/eco.mk
include flow/idle.mk
include flow/cache_32kb.mk
include tools/eco_eqcheck.mk
include tools/idle_eqcheck.mk
include flow/handoff.mk
include flow/power.mk
include flow/footprint.mk
include tests/unit/unit.mk
include tools/xcheck.mk
include model/murphi/model.mk

# LANDING CHECKS
# The README's test command. The cache models (make model) run outside it.
.PHONY: ci model-test signoff-ci

# Six streams side by side: the checks of the RTL, the 1.0 GHz flow, the
# 1.1 GHz grade, the minimum-level ECO, the compact derivative and the 32 KB
# derivative. Each prints its output when it ends.
ci:
	$(MAKE) --no-print-directory -j 6 --output-sync=recurse ci-checks ci-flow-released ci-grade ci-eco ci-compact \
	  ci-32kb

.PHONY: ci-checks ci-flow-released
ci-checks:
	$(MAKE) --no-print-directory -j 1 model-test signoff-ci unit xcheck

ci-flow-released:
	$(MAKE) --no-print-directory -j 1 ci-flow

model-test:
	python3 -m unittest discover -s model

signoff-ci:
	signoff run signoff/amravati_tex.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# The 1.1 GHz grade: its design description and the bench at its period,
# then its flow through global placement with the floorplan and scan check,
# early sign-off and the equivalence proof.
.PHONY: ci-grade
ci-grade:
	signoff run signoff/amravati_tex_1g1.toml --only design,bench --out build/signoff/ci_1g1
	$(MAKE) --no-print-directory -j 1 ci-flow SPEED_GRADE=1g1

# The minimum-level ECO: the patch applied to a copy, the model test and
# unit testbenches on that copy and on the idle-status ECO's copy, then its
# design description and the bench for both grades' ECO levels.
.PHONY: ci-eco
ci-eco: eco-source idle-source
	$(MAKE) --no-print-directory -j 1 eco-test
	$(MAKE) --no-print-directory -j 1 idle-test
	cd $(ECO_SOURCE) && signoff run signoff/amravati_tex_minlod.toml --only lock,design,bench --out build/signoff/ci_minlod
	cd $(ECO_SOURCE) && signoff run signoff/amravati_tex_1g1_minlod.toml --only lock,design,bench \
	  --out build/signoff/ci_1g1_minlod

# The compact derivative: its design description and the bench from the
# patched copy, then its flow through global placement with the floorplan
# and scan check, early sign-off and the equivalence proof. Then its
# idle-status ECO: the lock, design and bench from that patched copy, and
# the reference netlist built from the derivative's synthesis with its proof
# against the patched RTL.
.PHONY: ci-compact
ci-compact: eco-source idle-source
	cd $(ECO_SOURCE) && signoff run signoff/amravati_tex_compact.toml --only lock,design,bench \
	  --out build/signoff/ci_compact
	$(MAKE) --no-print-directory -j 1 ci-flow DERIVATIVE=compact
	cd $(IDLE_SOURCE) && signoff run signoff/amravati_tex_compact_idle.toml --only lock,design,bench \
	  --out build/signoff/ci_compact_idle
	$(MAKE) --no-print-directory -j 1 idle-reference-eqcheck DERIVATIVE=compact

# The 32 KB derivative: the lock, its design description and the bench from
# its patched copy, then its flow through global placement with the
# floorplan and scan check, early sign-off and the equivalence proof of the
# placed netlist against the copy's RTL.
.PHONY: ci-32kb
ci-32kb: cache32-source
	cd $(CACHE32_SOURCE) && signoff run signoff/amravati_tex_32kb.toml --only lock,design,bench \
	  --out build/signoff/ci_32kb
	$(MAKE) --no-print-directory -j 1 ci-flow DERIVATIVE=32kb

# SIGN-OFF
# Every level from the RTL to the GDS, the sign-off command, and the
# project's own checks of what the command does not measure: first the
# grade's released layout, then its minimum-level ECO. SIGNOFF_ARGS passes
# options to the command, such as --release.
.PHONY: signoff
SIGNOFF_ARGS :=

ifeq ($(DERIVATIVE),compact)
# The derivative is signed off from the patched copy's root, as the ECO
# levels are, with the released block's own checks and the spare cell check,
# and then its idle-status ECO (flow/idle.mk).
signoff: layout eco-source
	status=0; \
	( cd $(ECO_SOURCE) && signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL) ) || status=1; \
	python3 scripts/check_hold_margin.py build/signoff/$(LEVEL)/report.json || status=1; \
	$(MAKE) --no-print-directory layout-checks check-spare-cells xcheck-netlist xcheck-routed || status=1; \
	$(MAKE) --no-print-directory idle-signoff SIGNOFF_ARGS='$(SIGNOFF_ARGS)' || status=1; \
	exit $$status
else ifeq ($(DERIVATIVE),32kb)
# The 32 KB derivative is signed off from its patched copy's root, with the
# released block's own checks and the spare cell check.
signoff: layout cache32-source
	status=0; \
	( cd $(CACHE32_SOURCE) && signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL) ) || status=1; \
	python3 scripts/check_hold_margin.py build/signoff/$(LEVEL)/report.json || status=1; \
	$(MAKE) --no-print-directory layout-checks check-spare-cells xcheck-netlist xcheck-routed || status=1; \
	exit $$status
else
signoff: layout eco-layout eco-reference
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL) || status=1; \
	python3 scripts/check_hold_margin.py build/signoff/$(LEVEL)/report.json || status=1; \
	$(MAKE) --no-print-directory layout-checks xcheck-netlist xcheck-routed || status=1; \
	( $(call eco_signoff,$(SIGNOFF_ARGS) --out build/signoff/$(ECO_LEVEL)) ) || status=1; \
	python3 scripts/check_hold_margin.py build/signoff/$(ECO_LEVEL)/report.json || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
endif
