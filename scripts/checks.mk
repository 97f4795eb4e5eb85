checks_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: reset-sim reset-sim-fails scan-shift scan-shift-fails scan-shift-deep-clock

# FOUR-STATE RESET SIMULATION
RESET_BUILD ?= $(checks_root)/build/reset_sim
reset_cases := $(checks_root)/tests/cases/reset_bad

reset-sim:
	$(checks_root)/scripts/reset_sim.sh $(checks_root) $(RESET_BUILD)/rtl

# The copy of the RTL loses the reset of the halo output count, and hd_valid must be the output that fails.
reset-sim-fails:
	rm -rf $(RESET_BUILD)/bad && mkdir -p $(RESET_BUILD)/bad
	cp -r $(checks_root)/rtl $(RESET_BUILD)/bad/rtl
	sed -i -f $(reset_cases)/no_count_reset.sed $(RESET_BUILD)/bad/rtl/halo_output.v
	! cmp -s $(checks_root)/rtl/halo_output.v $(RESET_BUILD)/bad/rtl/halo_output.v
	if $(checks_root)/scripts/reset_sim.sh $(RESET_BUILD)/bad $(RESET_BUILD)/bad/sim > $(RESET_BUILD)/bad/run.log 2>&1; then \
		echo "reset-sim passed the bad case no_count_reset"; exit 1; \
	fi
	grep -F 'FAIL hd_valid:' $(RESET_BUILD)/bad/run.log || { echo "no_count_reset failed for another reason"; exit 1; }
	grep -F 'RESET SIM FAIL' $(RESET_BUILD)/bad/run.log

# SCAN SHIFT SIMULATION
SCAN_DB ?= $(checks_root)/build/flow/tile_cache_placed.odb
SCAN_BUILD ?= $(checks_root)/build/scan_sim
scan_cases := $(checks_root)/tests/cases/scan_bad

scan-shift:
	$(checks_root)/scripts/scan_shift.sh $(SCAN_DB) $(SCAN_BUILD)/run

# A flop taken out of chain 3 must be found off every chain by the trace, and a flop of chain 3 with its scan
# enable open must stop the shift of that chain.
scan-shift-fails:
	rm -rf $(SCAN_BUILD)/bad && mkdir -p $(SCAN_BUILD)/bad
	PLACED_DB=$(SCAN_DB) BAD_DIR=$(SCAN_BUILD)/bad openroad -exit -no_init -threads 1 $(scan_cases)/make_bad.tcl
	for case in "flop_skipped|is on no chain|SCAN SHIFT FAIL: trace" \
		"enable_open|FAIL chain 3 (clk)|SCAN SHIFT FAIL: simulation"; do \
		name=$$(echo "$$case" | cut -d'|' -f1); \
		if $(checks_root)/scripts/scan_shift.sh $(SCAN_BUILD)/bad/$$name.odb $(SCAN_BUILD)/bad/$$name \
			> $(SCAN_BUILD)/bad/$$name.log 2>&1; then \
			echo "scan-shift passed the bad case $$name"; exit 1; \
		fi; \
		for text in "$$(echo "$$case" | cut -d'|' -f2)" "$$(echo "$$case" | cut -d'|' -f3)"; do \
			grep -F "$$text" $(SCAN_BUILD)/bad/$$name.log || { echo "$$name failed for another reason"; exit 1; }; \
		done; \
	done

# A flop of chain 3 behind 20 extra clock buffers must still shift, as after the clock tree is built.
scan-shift-deep-clock:
	mkdir -p $(SCAN_BUILD)/deep_clock
	PLACED_DB=$(SCAN_DB) OUT_DIR=$(SCAN_BUILD)/deep_clock openroad -exit -no_init -threads 1 \
		$(checks_root)/tests/cases/scan_deep_clock/make_deep_clock.tcl
	$(checks_root)/scripts/scan_shift.sh $(SCAN_BUILD)/deep_clock/deep_clock.odb $(SCAN_BUILD)/deep_clock/run

# SOURCE LIST AND SHIFT BUDGETS
SOURCES_BUILD ?= $(checks_root)/build/sources
sources_cases := $(checks_root)/tests/cases/sources_bad
shift_cases := $(checks_root)/tests/cases/shift_bad

.PHONY: check-sources check-sources-fails check-shift-budgets check-shift-budgets-fails

check-sources:
	$(checks_root)/scripts/check_sources.sh $(checks_root) $(SOURCES_BUILD)/rtl

# One copy lists a module that nothing instantiates, the other leaves a file of rtl/ out of the list.
check-sources-fails:
	rm -rf $(SOURCES_BUILD)/bad && mkdir -p $(SOURCES_BUILD)/bad/unused $(SOURCES_BUILD)/bad/unlisted
	for case in unused unlisted; do \
		cp -r $(checks_root)/rtl $(checks_root)/design.json $(SOURCES_BUILD)/bad/$$case/ && \
		cp $(sources_cases)/unused_module.v $(SOURCES_BUILD)/bad/$$case/rtl/ || exit 1; \
	done
	python3 -c 'import json, sys; path = sys.argv[1]; d = json.load(open(path)); d["files"].append("rtl/unused_module.v"); json.dump(d, open(path, "w"), indent=2)' \
		$(SOURCES_BUILD)/bad/unused/design.json
	if $(checks_root)/scripts/check_sources.sh $(SOURCES_BUILD)/bad/unused $(SOURCES_BUILD)/bad/unused/out > $(SOURCES_BUILD)/bad/unused.log 2>&1; then \
		echo "check-sources passed a module that nothing instantiates"; exit 1; \
	fi
	grep -F 'SOURCES FAIL: module unused_module is not instantiated under tile_cache' $(SOURCES_BUILD)/bad/unused.log
	if $(checks_root)/scripts/check_sources.sh $(SOURCES_BUILD)/bad/unlisted $(SOURCES_BUILD)/bad/unlisted/out > $(SOURCES_BUILD)/bad/unlisted.log 2>&1; then \
		echo "check-sources passed a file left out of design.json"; exit 1; \
	fi
	grep -F 'SOURCES FAIL: rtl/unused_module.v is not in design.json' $(SOURCES_BUILD)/bad/unlisted.log

check-shift-budgets:
	python3 $(checks_root)/scripts/check_shift_budgets.py $(checks_root)/constraints/func.sdc $(checks_root)/constraints/shift.sdc

# The copy gives the write and halo ports 420 ps in shift, as the request ports have.
check-shift-budgets-fails:
	mkdir -p $(SOURCES_BUILD)
	sed -f $(shift_cases)/old_budgets.sed $(checks_root)/constraints/shift.sdc > $(SOURCES_BUILD)/shift_bad.sdc
	! cmp -s $(checks_root)/constraints/shift.sdc $(SOURCES_BUILD)/shift_bad.sdc
	if python3 $(checks_root)/scripts/check_shift_budgets.py $(checks_root)/constraints/func.sdc $(SOURCES_BUILD)/shift_bad.sdc \
		> $(SOURCES_BUILD)/shift_bad.log 2>&1; then echo "check-shift-budgets passed 420 ps on wr_valid"; exit 1; fi
	grep -F 'SHIFT BUDGETS FAIL: wr_valid input -max is 420 ps in shift, 375 ps in func' $(SOURCES_BUILD)/shift_bad.log

# HELD FIELDS OF THE REGISTER BRIDGE
PROBE_BUILD ?= $(checks_root)/build/bridge_probe
bridge_cases := $(checks_root)/tests/cases/bridge_bad

.PHONY: bridge-probe bridge-probe-fails

bridge-probe:
	$(checks_root)/scripts/bridge_probe.sh $(checks_root) $(PROBE_BUILD)/rtl

# Each copy of the RTL clears one half's held fields at the first edge of its reset.
bridge-probe-fails:
	for case in request_clear_at_once:ahb_slave response_clear_at_once:bridge_target; do \
		name=$${case%%:*}; file=$${case##*:}; bad=$(PROBE_BUILD)/$$name; \
		rm -rf $$bad && mkdir -p $$bad && cp -r $(checks_root)/rtl $$bad/rtl && \
		sed -i -f $(bridge_cases)/$$name.sed $$bad/rtl/$$file.v || exit 1; \
		if cmp -s $(checks_root)/rtl/$$file.v $$bad/rtl/$$file.v; then echo "$$name changed nothing"; exit 1; fi; \
		if $(checks_root)/scripts/bridge_probe.sh $$bad $$bad/sim > $$bad/run.log 2>&1; then \
			echo "bridge-probe passed the bad case $$name"; exit 1; \
		fi; \
		grep -F 'bridge held fields changed' $$bad/run.log || { echo "$$name failed for another reason"; exit 1; }; \
	done
