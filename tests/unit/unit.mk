# UNIT TESTBENCHES
# Each bench builds and runs in its own folder under build/unit. The unit
# target runs every bench in turn, so that one failure does not hide the
# others, and fails at the end if any of them failed.
UNIT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
UNIT_BUILD := build/unit
UNIT_CASES := tests/cases/unit
UNIT_BENCHES := walk setup cache filter accum cfg
# These runs take under a second, so their C++ is built unoptimized to save build time.
UNIT_VERILATOR := verilator --binary --timing -j 1 -Wno-fatal -CFLAGS -O0
UNIT_ICG := rtl/tex_clock_gate.v tests/unit/kit_icg_model.sv

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(UNIT_MAKEFILE) unit-$$bench; then verdict=passed; \
	  else verdict=FAILED; failed="$$failed $$bench"; fi; \
	  echo "unit-$$bench $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL:$$failed"; exit 1; fi; \
	echo "unit: all $(words $(UNIT_BENCHES)) benches passed"

# SCRIPTED BENCHES
unit-walk:
	rm -rf $(UNIT_BUILD)/walk
	bash tests/unit/walk_units.sh $(CURDIR)/$(UNIT_BUILD)/walk

unit-setup:
	rm -rf $(UNIT_BUILD)/setup
	python3 tests/unit/run_tex_setup.py --build $(CURDIR)/$(UNIT_BUILD)/setup

# The cache bench's script builds without -j, which Verilator takes as one job.
unit-cache:
	rm -rf $(UNIT_BUILD)/cache
	BUILD=$(CURDIR)/$(UNIT_BUILD)/cache bash tests/unit/cache/run_cache_tests.sh

# The same runs in the four-state simulator, outside make unit.
.PHONY: unit-cache-four-state
unit-cache-four-state:
	rm -rf $(UNIT_BUILD)/cache_four_state
	SIMULATOR=four-state SIMULATE='$(SIMULATE)' BUILD=$(CURDIR)/$(UNIT_BUILD)/cache_four_state \
	  bash tests/unit/cache/run_cache_tests.sh

# BENCHES RUN FROM HERE
# $(call unit_build,BENCH,SOURCES) and $(call unit_case,BENCH,RUN,PLUSARGS).
# A run passes when the simulation exits cleanly with its PASS line and
# printed no error.
unit_build = rm -rf $(UNIT_BUILD)/$(1) && mkdir -p $(UNIT_BUILD)/$(1) && \
  $(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/$(1)/obj -o sim --top-module tb_tex_$(1) \
  tests/unit/tb_tex_$(1).sv $(2) > $(UNIT_BUILD)/$(1)/build.log 2>&1 \
  || { tail -20 $(UNIT_BUILD)/$(1)/build.log; echo "FAIL: building tb_tex_$(1)"; exit 1; }

unit_case = log=$(UNIT_BUILD)/$(1)/$(2).log; \
  if $(UNIT_BUILD)/$(1)/obj/sim $(3) > $$log 2>&1 && grep -q '^PASS tex_$(1)' $$log \
     && ! grep -q 'ERROR\|MISMATCH\|%Error' $$log; then echo "pass: $(1) $(2): $(3)"; \
  else echo "FAIL: $(1) $(2): $(3), see $$log"; failed=1; fi

unit-filter:
	@$(call unit_build,filter,rtl/tex_filter.v $(UNIT_ICG))
	@failed=0; \
	$(call unit_case,filter,plain,+verilator+seed+1); \
	$(call unit_case,filter,gaps,+gap=40 +verilator+seed+2); \
	exit $$failed

unit-accum:
	@$(call unit_build,accum,rtl/tex_accum.v $(UNIT_ICG))
	@failed=0; \
	$(call unit_case,accum,plain,+verilator+seed+1); \
	$(call unit_case,accum,stalls,+gap=30 +stall=40 +delay=1 +verilator+seed+2); \
	$(call unit_case,accum,long_stalls,+stall=20 +delay=16 +long_stall=300 +verilator+seed+3); \
	$(call unit_case,accum,iso,+iso +stall=10 +verilator+seed+4); \
	$(call unit_case,accum,edges,+vectors=$(UNIT_CASES)/accum/accum_edges.hex +verilator+seed+5); \
	$(call unit_case,accum,edges_stalls,+vectors=$(UNIT_CASES)/accum/accum_edges.hex +gap=20 +stall=50 +verilator+seed+6); \
	exit $$failed

unit-cfg:
	@$(call unit_build,cfg,rtl/tex_cfg.v rtl/tex_cfg_slave.v rtl/tex_cfg_update.v rtl/tex_reset_sync.v $(UNIT_ICG))
	@failed=0; \
	$(call unit_case,cfg,seed1,+verilator+seed+1); \
	$(call unit_case,cfg,seed2,+verilator+seed+2); \
	exit $$failed
