layout_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
layout_full := $(layout_root)/build/flow/results/asap7/tile_cache/base
layout_narrow := $(layout_root)/build/flow_narrow/results/asap7/tile_cache/base
layout_cases := $(layout_root)/tests/cases

LAYOUT_BUILD ?= $(layout_root)/build/layout_checks
LAYOUT_THREADS ?= 4
layout_openroad = OMP_NUM_THREADS=$(LAYOUT_THREADS) openroad -exit -no_init -threads $(LAYOUT_THREADS)

.PHONY: clock-report clock-report-fails vt-share vt-share-fails pin-compare pin-compare-fails

# CLOCK SKEW AND INSERTION
CLOCK_DB ?= $(layout_full)/4_1_cts.odb
CLOCK_PLACED_DB ?= $(layout_full)/3_5_place_dp.odb
PARASITICS ?= placement
SPEF ?=
CLOCK_WIRE_LAYER ?=

# The corners and Liberty files are the flow's own, as its make prints them.
$(LAYOUT_BUILD)/liberty.env: $(layout_root)/flow/config.mk
	mkdir -p $(LAYOUT_BUILD)
	cd $(LAYOUT_BUILD) && $(orfs) print-CORNERS print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p' > $@.new
	test $$(grep -c '^export' $@.new) -eq 4
	mv $@.new $@

clock_report = (. $(LAYOUT_BUILD)/liberty.env && CLOCK_DB=$(1) CLOCK_CSV=$(2) \
	CLOCK_SDC=$(layout_root)/constraints/func.sdc PARASITICS=$(PARASITICS) SPEF=$(SPEF) \
	CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) $(layout_openroad) $(layout_root)/scripts/clock_report.tcl)

clock-report: $(LAYOUT_BUILD)/liberty.env
	set -o pipefail; $(call clock_report,$(CLOCK_DB),$(LAYOUT_BUILD)/clock_report.csv) 2>&1 \
		| tee $(LAYOUT_BUILD)/clock_report.log

# The placed database has no clock tree and must be refused. A port register clocked four buffers late
# must be named as the one that breaks the limit.
clock-report-fails: $(LAYOUT_BUILD)/liberty.env
	rm -rf $(LAYOUT_BUILD)/clock_bad && mkdir -p $(LAYOUT_BUILD)/clock_bad
	if $(call clock_report,$(CLOCK_PLACED_DB),$(LAYOUT_BUILD)/clock_bad/no_tree.csv) \
		> $(LAYOUT_BUILD)/clock_bad/no_tree.log 2>&1; then \
		echo "clock-report passed the bad case no_tree"; exit 1; \
	fi
	grep -F 'CLOCK REPORT FAIL: no clock tree on clk' $(LAYOUT_BUILD)/clock_bad/no_tree.log
	CTS_DB=$(CLOCK_DB) BAD_DIR=$(LAYOUT_BUILD)/clock_bad $(layout_openroad) $(layout_cases)/clock_bad/make_bad.tcl
	if $(call clock_report,$(LAYOUT_BUILD)/clock_bad/late_register.odb,$(LAYOUT_BUILD)/clock_bad/late_register.csv) \
		> $(LAYOUT_BUILD)/clock_bad/late_register.log 2>&1; then \
		echo "clock-report passed the bad case late_register"; exit 1; \
	fi
	grep -F "port register $$(cat $(LAYOUT_BUILD)/clock_bad/late_register.txt) is" \
		$(LAYOUT_BUILD)/clock_bad/late_register.log || { echo "late_register failed for another reason"; exit 1; }
	grep -F 'CLOCK REPORT FAIL' $(LAYOUT_BUILD)/clock_bad/late_register.log

# SLVT SHARE
VT_DB ?= $(layout_full)/4_1_cts.odb

vt-share:
	mkdir -p $(LAYOUT_BUILD)
	set -o pipefail; VT_DB=$(VT_DB) $(layout_openroad) $(layout_root)/scripts/vt_share.tcl 2>&1 | tee $(LAYOUT_BUILD)/vt_share.log

# Every RVT cell swapped for its SLVT twin must break the limit.
vt-share-fails:
	rm -rf $(LAYOUT_BUILD)/vt_bad && mkdir -p $(LAYOUT_BUILD)/vt_bad
	PLACED_DB=$(VT_DB) BAD_DIR=$(LAYOUT_BUILD)/vt_bad $(layout_openroad) $(layout_cases)/vt_bad/make_bad.tcl
	if VT_DB=$(LAYOUT_BUILD)/vt_bad/slvt_everywhere.odb $(layout_openroad) $(layout_root)/scripts/vt_share.tcl \
		> $(LAYOUT_BUILD)/vt_bad/slvt_everywhere.log 2>&1; then \
		echo "vt-share passed the bad case slvt_everywhere"; exit 1; \
	fi
	grep -F 'is over the limit of 35%' $(LAYOUT_BUILD)/vt_bad/slvt_everywhere.log || \
		{ echo "slvt_everywhere failed for another reason"; exit 1; }
	grep -F 'VT SHARE FAIL' $(LAYOUT_BUILD)/vt_bad/slvt_everywhere.log

# PIN COMPARISON BETWEEN THE OUTLINES
PIN_FULL_DB ?= $(layout_full)/3_3_place_gp.odb
PIN_NARROW_DB ?= $(layout_narrow)/3_3_place_gp.odb
PIN_CSV ?= $(LAYOUT_BUILD)/pin_compare.csv

pin-compare:
	mkdir -p $(LAYOUT_BUILD)
	set -o pipefail; FULL_DB=$(PIN_FULL_DB) NARROW_DB=$(PIN_NARROW_DB) PIN_CSV=$(PIN_CSV) \
		$(layout_openroad) $(layout_root)/scripts/pin_compare.tcl 2>&1 | tee $(LAYOUT_BUILD)/pin_compare.log

# Two neighbouring east pins that trade places in the narrow outline must break the order.
pin-compare-fails:
	rm -rf $(LAYOUT_BUILD)/pin_bad && mkdir -p $(LAYOUT_BUILD)/pin_bad
	NARROW_DB=$(PIN_NARROW_DB) BAD_DIR=$(LAYOUT_BUILD)/pin_bad $(layout_openroad) $(layout_cases)/pin_bad/make_bad.tcl
	if FULL_DB=$(PIN_FULL_DB) NARROW_DB=$(LAYOUT_BUILD)/pin_bad/east_swapped.odb \
		PIN_CSV=$(LAYOUT_BUILD)/pin_bad/east_swapped.csv $(layout_openroad) $(layout_root)/scripts/pin_compare.tcl \
		> $(LAYOUT_BUILD)/pin_bad/east_swapped.log 2>&1; then \
		echo "pin-compare passed the bad case east_swapped"; exit 1; \
	fi
	grep -F 'east pins changed order' $(LAYOUT_BUILD)/pin_bad/east_swapped.log || \
		{ echo "east_swapped failed for another reason"; exit 1; }
	grep -F 'PIN COMPARE FAIL' $(LAYOUT_BUILD)/pin_bad/east_swapped.log
