export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: ci-flow

include tools/tools.mk
include flow/flow.mk
include flow/layout.mk
include flow/handoff.mk
include flow/power.mk
include tests/unit/unit.mk
include tools/xcheck.mk
include model/murphi/model.mk

# LANDING CHECKS
# The README's test command. The cache models (make model) run outside it.
.PHONY: ci model-test signoff-ci

ci: model-test signoff-ci unit xcheck ci-flow

model-test:
	python3 -m unittest discover -s model

signoff-ci:
	signoff run signoff/amravati_tex.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# SIGN-OFF
# Every level from the RTL to the GDS, the sign-off command, and the
# project's own checks of what the command does not measure.
.PHONY: signoff

signoff: layout
	signoff run signoff/amravati_tex.toml --out build/signoff/amravati_tex; \
	  status=$$?; $(MAKE) --no-print-directory layout-checks xcheck-netlist xcheck-routed || status=1; exit $$status
