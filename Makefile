SHELL := /bin/bash
.DEFAULT_GOAL := placed

include flow/flow.mk
include scripts/checks.mk
include scripts/layout_checks.mk
include flow/views.mk

SIGNOFF_OUT := build/signoff
# --record for a run whose figures are to be kept in runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: model bench runs ci-test ci-sources ci-signoff ci-early ci-early-full ci-early-narrow signoff signoff-checks

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi all

# TESTBENCH
bench runs:
	$(MAKE) -f tb/Makefile $@

# CONTINUOUS INTEGRATION
ci-signoff:
	signoff run signoff/tile_cache.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

# One target for each outline, so that make runs the two side by side.
ci-early: ci-early-full ci-early-narrow

ci-early-full: placed
	signoff run signoff/tile_cache.toml --early build/flow/tile_cache_placed.odb --out $(SIGNOFF_OUT)/early

ci-early-narrow: placed-narrow
	signoff run signoff/tile_cache_narrow.toml --early build/flow_narrow/tile_cache_narrow_placed.odb \
		--out $(SIGNOFF_OUT)/early_narrow

ci-sources: check-sources check-sources-fails check-shift-budgets check-shift-budgets-fails bridge-probe bridge-probe-fails

# The flow comes first, so that synthesis, at the head of the longest chain, starts at once.
ci-test: ci-flow ci-early ci-signoff ci-sources

# SIGN-OFF
# Both outlines from a clean checkout to GDS and through the ECO stage, then the sign-off command on each and
# the project's own checks of each ECO database, all four at once, each with its log in the out folder. Every
# step runs, and the target fails at the end if any of them failed.
final_full := $(CURDIR)/build/flow/$(eco_results)
final_narrow := $(CURDIR)/build/flow_narrow/$(eco_results)
placed_full := $(CURDIR)/build/flow/$(stage_results)
placed_narrow := $(CURDIR)/build/flow_narrow/$(stage_results)

signoff: eco eco-narrow
	$(MAKE) --no-print-directory signoff-checks

# The sign-off command and the own checks on the ECO databases that are there.
signoff-checks:
	status=0; \
	mkdir -p $(SIGNOFF_OUT); \
	own_checks() { \
		s=0; \
		$(MAKE) --no-print-directory scan-shift SCAN_DB=$$1/6_final.odb SCAN_BUILD=$$1/scan_sim || s=1; \
		$(MAKE) --no-print-directory clock-report CLOCK_DB=$$1/6_final.odb SPEF=$$1/6_final.spef \
			LAYOUT_BUILD=$$1/layout_checks || s=1; \
		$(MAKE) --no-print-directory vt-share VT_DB=$$1/6_final.odb LAYOUT_BUILD=$$1/layout_checks || s=1; \
		return $$s; \
	}; \
	signoff run signoff/tile_cache.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tile_cache > $(SIGNOFF_OUT)/tile_cache.log 2>&1 & full=$$!; \
	signoff run signoff/tile_cache_narrow.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tile_cache_narrow \
		> $(SIGNOFF_OUT)/tile_cache_narrow.log 2>&1 & narrow=$$!; \
	own_checks $(final_full) > $(SIGNOFF_OUT)/own_full.log 2>&1 & own_full=$$!; \
	own_checks $(final_narrow) > $(SIGNOFF_OUT)/own_narrow.log 2>&1 & own_narrow=$$!; \
	for job in $$full $$narrow $$own_full $$own_narrow; do wait $$job || status=1; done; \
	tail -n 3 $(SIGNOFF_OUT)/tile_cache.log $(SIGNOFF_OUT)/tile_cache_narrow.log; \
	grep -h "PASS\|FAIL" $(SIGNOFF_OUT)/own_full.log $(SIGNOFF_OUT)/own_narrow.log; \
	$(MAKE) --no-print-directory pin-compare PIN_FULL_DB=$(final_full)/6_final.odb \
		PIN_NARROW_DB=$(final_narrow)/6_final.odb PIN_CSV=build/pin_compare.csv || status=1; \
	FULL_DB=$(final_full)/6_final.odb NARROW_DB=$(final_narrow)/6_final.odb MAX_ROUTING_LAYER=M7 \
		FULL_PLACED_DB=$(placed_full)/3_3_place_gp.odb NARROW_PLACED_DB=$(placed_narrow)/3_3_place_gp.odb \
		openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	exit $$status
