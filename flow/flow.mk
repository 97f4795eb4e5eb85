flow_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4

full_build ?= $(flow_root)/build/flow
narrow_build ?= $(flow_root)/build/flow_narrow
stage_results := results/asap7/tile_cache/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
# The flow's own make runs one step at a time: its steps stop without a message under a shared job server.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_root)/flow/config.mk \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
narrow_orfs = $(orfs) OUTLINE=narrow -o $(stage_results)/1_1_yosys_canonicalize.rtlil
openroad_batch = OMP_NUM_THREADS=$(FLOW_THREADS) openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: synth floorplan place floorplan-narrow place-narrow placed placed-narrow routed routed-narrow eco eco-narrow \
	eco-touchup eco-touchup-narrow \
	timing-report timing-report-narrow \
	ci-flow check-flow-fails check-floorplan check-floorplan-fails flow-pictures routed-pictures layout-pictures pin-table

# SYNTHESIS
synth:
	mkdir -p $(full_build)
	cd $(full_build) && $(orfs) synth
	cd $(full_build) && DB=$(stage_results)/1_synth.odb $(openroad_batch) $(flow_root)/flow/cell_report.tcl \
		| tee $(full_build)/cell_report.txt

# FULL OUTLINE
floorplan: synth
	cd $(full_build) && $(orfs) floorplan

place: floorplan
	cd $(full_build) && $(orfs) place

# Global placement, the stage checks in both modes, and a stable name for the placed database.
check_inputs = $(flow_root)/flow/checks.tcl $(flow_root)/constraints/func.sdc $(flow_root)/constraints/shift.sdc

$(full_build)/$(stage_results)/3_3_place_gp.odb: synth
	cd $(full_build) && $(orfs) $(stage_results)/3_3_place_gp.odb

# Each mode's stage check is a target of its own, so that make runs the two side by side.
check_modes := func shift
full_stage_checks := $(foreach mode,$(check_modes),$(full_build)/stage_checks_$(mode).pass)
$(full_stage_checks): $(full_build)/stage_checks_%.pass: $(full_build)/$(stage_results)/3_3_place_gp.odb $(check_inputs)
	cd $(full_build) && $(orfs) run RUN_SCRIPT=$(flow_root)/flow/checks.tcl CHECK_DB=3_3_place_gp.odb \
		CHECK_MODE=$* RUN_LOG_NAME_STEM=3_9_checks_$*
	touch $@

$(full_build)/stage_checks.pass: $(full_stage_checks)
	ln -sf $(stage_results)/3_3_place_gp.odb $(full_build)/tile_cache_placed.odb
	touch $@

placed: $(full_build)/stage_checks.pass

timing-report:
	cd $(full_build) && $(orfs) run RUN_SCRIPT=$(flow_root)/flow/timing_report.tcl \
		REPORT_DB=$(notdir $(REPORT_DB)) RUN_LOG_NAME_STEM=timing_$(basename $(notdir $(REPORT_DB)))

# NARROW OUTLINE, FROM THE SAME NETLIST
# The narrow outline starts from the full outline's synthesis results, copied with their times kept. Its
# own run never synthesizes: the RTL may have moved on since, and both outlines must share one netlist.
synth_results = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json
narrow_synth = mkdir -p $(narrow_build)/$(stage_results) && \
	cp -p -u $(addprefix $(full_build)/$(stage_results)/,$(synth_results)) $(narrow_build)/$(stage_results)

floorplan-narrow: synth
	$(narrow_synth)
	cd $(narrow_build) && $(narrow_orfs) floorplan

place-narrow: floorplan-narrow
	cd $(narrow_build) && $(narrow_orfs) place

$(narrow_build)/$(stage_results)/3_3_place_gp.odb: synth
	$(narrow_synth)
	cd $(narrow_build) && $(narrow_orfs) $(stage_results)/3_3_place_gp.odb

narrow_stage_checks := $(foreach mode,$(check_modes),$(narrow_build)/stage_checks_$(mode).pass)
$(narrow_stage_checks): $(narrow_build)/stage_checks_%.pass: $(narrow_build)/$(stage_results)/3_3_place_gp.odb \
		$(check_inputs)
	cd $(narrow_build) && $(narrow_orfs) run RUN_SCRIPT=$(flow_root)/flow/checks.tcl CHECK_DB=3_3_place_gp.odb \
		CHECK_MODE=$* RUN_LOG_NAME_STEM=3_9_checks_$*
	touch $@

$(narrow_build)/stage_checks.pass: $(narrow_stage_checks)
	ln -sf $(stage_results)/3_3_place_gp.odb $(narrow_build)/tile_cache_narrow_placed.odb
	touch $@

placed-narrow: $(narrow_build)/stage_checks.pass

timing-report-narrow:
	cd $(narrow_build) && $(narrow_orfs) run RUN_SCRIPT=$(flow_root)/flow/timing_report.tcl \
		REPORT_DB=$(notdir $(REPORT_DB)) RUN_LOG_NAME_STEM=timing_$(basename $(notdir $(REPORT_DB)))

# CLOCK TREE, ROUTING AND GDS
# The flow keeps each stage's database in results/, so a change restarts from the stage that it touches.
routed: placed
	cd $(full_build) && $(orfs) finish

routed-narrow: placed-narrow
	cd $(narrow_build) && $(narrow_orfs) finish

# ECO ON THE ROUTED DATABASE
# The last misses are repaired on a copy of the routed database, as a variant of its own, which then gets the
# flow's final report and GDS (flow/eco.tcl): VT swaps on failing paths and on clock drivers over the clock slew
# limit at TT, which move no wire, then sizing and buffering with only the changed nets routed globally and
# every net routed again in detail from its guides, VT swaps on the extraction of the new wires
# (flow/eco_vt.tcl), and last a new route of any net with a marker against the power grid (flow/eco_markers.tcl).
# The stage loads the typical corner besides SS and FF for the clock pin slew. The base variant keeps the routed database
# that make rebuilds, and sign-off, the own checks and the hand-off views read the ECO variant.
eco_corners := CORNERS='slow fast typical'
eco_results := results/asap7/tile_cache/eco
eco_start = mkdir -p $(1)/$(eco_results) && \
	cp $(1)/$(stage_results)/6_1_fill.odb $(1)/$(eco_results)/6_0_routed.odb && \
	cp $(1)/$(stage_results)/6_1_fill.sdc $(1)/$(eco_results)/6_0_routed.sdc && \
	cp $(1)/$(stage_results)/6_final.spef $(1)/$(eco_results)/6_0_routed.spef

eco: routed
	$(call eco_start,$(full_build))
	cd $(full_build) && $(orfs) $(eco_corners) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory eco-touchup

eco-narrow: routed-narrow
	$(call eco_start,$(narrow_build))
	cd $(narrow_build) && $(narrow_orfs) $(eco_corners) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory eco-touchup-narrow

# The check against the power grid takes up to four sessions: one that stops on a pin without access point
# names its net for the next (flow/eco_markers.tcl).
eco_markers = rm -f $(1)/$(eco_results)/6_0_eco_markers_nets.txt $(1)/$(eco_results)/6_0_eco_markers_retry.txt && \
	for attempt in 1 2 3 4; do \
		(cd $(1) && $(2) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/eco_markers.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_markers_$$attempt) || exit 1; \
		test -f $(1)/$(eco_results)/6_0_eco_markers_retry.txt || break; \
	done

# The ECO stage's last steps alone, on the database that the stage wrote: VT swaps on the extraction of its new
# wires (flow/eco_vt.tcl), the check against the power grid (flow/eco_markers.tcl), then the final report and GDS.
eco-touchup:
	cd $(full_build) && $(orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(call eco_markers,$(full_build),$(orfs))
	cd $(full_build) && $(orfs) FLOW_VARIANT=eco do-6_report do-gds

eco-touchup-narrow:
	cd $(narrow_build) && $(narrow_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(flow_root)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$(call eco_markers,$(narrow_build),$(narrow_orfs))
	cd $(narrow_build) && $(narrow_orfs) FLOW_VARIANT=eco do-6_report do-gds

# STAGE CHECKS ON BAD INPUTS
# Each broken input must stop the stage checks, by the rule that it breaks. The unconstrained case is the
# functional constraints without the ready outputs of the request and release ports.
stage_cases := $(flow_root)/tests/cases/stage_checks
stage_check = cd $(full_build) && $(orfs) run RUN_SCRIPT=$(flow_root)/flow/checks.tcl CHECK_MODE=func

# Each bad case is a target of its own, so that make runs them side by side. A case gives its database, the
# SDC that replaces the mode's (none: the mode's own) and the text that its failure must print.
flow_case_db_unmatched := 3_3_place_gp.odb
flow_case_sdc_unmatched := $(stage_cases)/unmatched.sdc
flow_case_text_unmatched := FAIL sdc
flow_case_db_unconstrained := 3_3_place_gp.odb
flow_case_sdc_unconstrained := $(full_build)/bad/unconstrained.sdc
flow_case_text_unconstrained := FAIL check_setup
flow_case_db_macro_moved := $(full_build)/bad/macro_moved.odb
flow_case_text_macro_moved := FAIL check_placement
flow_case_db_supply_open := $(full_build)/bad/supply_open.odb
flow_case_text_supply_open := is unconnected
flow_cases := unmatched unconstrained macro_moved supply_open
flow_case_targets := $(addprefix check-flow-fails-,$(flow_cases))
.PHONY: flow-bad-inputs $(flow_case_targets)

flow-bad-inputs: placed
	mkdir -p $(full_build)/bad
	PLACED_DB=$(full_build)/tile_cache_placed.odb BAD_DIR=$(full_build)/bad \
		$(openroad_batch) $(stage_cases)/make_cases.tcl
	sed '/request_outputs/d' $(flow_root)/constraints/func.sdc > $(full_build)/bad/unconstrained.sdc

$(flow_case_targets): check-flow-fails-%: flow-bad-inputs
	if ($(stage_check) CHECK_DB=$(flow_case_db_$*) \
		$(if $(flow_case_sdc_$*),CHECK_SDC=$(flow_case_sdc_$*)) RUN_LOG_NAME_STEM=bad_$*) \
		> $(full_build)/bad/$*.log 2>&1; then \
		echo "the stage checks passed the bad case $*"; exit 1; \
	fi
	grep -m1 -F '$(flow_case_text_$*)' $(full_build)/bad/$*.log || { echo "$* failed for another reason"; exit 1; }

check-flow-fails: $(flow_case_targets)

# FLOORPLAN AND SCAN TARGETS
floorplan_check = FULL_DB=$(full_build)/tile_cache_placed.odb NARROW_DB=$(narrow_build)/tile_cache_narrow_placed.odb \
	MAX_ROUTING_LAYER=$$(cd $(full_build) && $(orfs) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	$(openroad_batch) $(flow_root)/scripts/check_floorplan.tcl

check-floorplan: placed placed-narrow
	$(floorplan_check)

# A flipped bank, a moved pin, a forked chain, a removed spare group and an unfixed spare cell must each be
# caught, by the rule that they break.
check-floorplan-fails: placed placed-narrow
	mkdir -p $(full_build)/bad
	PLACED_DB=$(full_build)/tile_cache_placed.odb BAD_DIR=$(full_build)/bad \
		$(openroad_batch) $(flow_root)/tests/cases/floorplan_bad/make_bad.tcl
	for case in "macro_flipped:is R0, not MY" "pin_moved:south pins are not in the table's order" \
		"chain_forked:forks after" "spare_removed:spare groups, fewer than" "spare_unfixed:is PLACED, not fixed"; do \
		name=$${case%%:*}; \
		if $(subst FULL_DB=$(full_build)/tile_cache_placed.odb,FULL_DB=$(full_build)/bad/$$name.odb,$(floorplan_check)) \
			> $(full_build)/bad/$$name.log 2>&1; then \
			echo "check_floorplan passed the bad case $$name"; exit 1; \
		fi; \
		grep -F "$${case#*:}" $(full_build)/bad/$$name.log || { echo "$$name failed for another reason"; exit 1; }; \
	done

ci-flow: check-floorplan check-floorplan-fails check-flow-fails

# PICTURES
flow-pictures:
	for placed in $(full_build)/tile_cache_placed $(narrow_build)/tile_cache_narrow_placed; do \
		test -f $$placed.odb || { echo "no $$placed.odb"; exit 1; }; \
		PLACED_DB=$$placed.odb PICTURE=$$placed QT_QPA_PLATFORM=offscreen \
			openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(flow_root)/flow/picture.tcl || exit 1; \
	done

routed-pictures:
	for routed in $(full_build)/$(stage_results)/6_final:routed_full $(narrow_build)/$(stage_results)/6_final:routed_narrow; do \
		test -f $${routed%%:*}.odb || { echo "no $${routed%%:*}.odb"; exit 1; }; \
		ROUTED_DB=$${routed%%:*}.odb PICTURE=$(flow_root)/build/$${routed##*:} QT_QPA_PLATFORM=offscreen \
			openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(flow_root)/flow/picture_routed.tcl || exit 1; \
	done

# The placement of the ECO databases with the macros named and the pin rows marked, for the README. The cells
# make the picture about 800 KB, so it is cut to 32 colours, which keeps it under 200 KB.
layout-pictures:
	for routed in $(full_build)/$(eco_results)/6_final:layout_full $(narrow_build)/$(eco_results)/6_final:layout_narrow; do \
		test -f $${routed%%:*}.odb || { echo "no $${routed%%:*}.odb"; exit 1; }; \
		ROUTED_DB=$${routed%%:*}.odb PICTURE=$(flow_root)/build/$${routed##*:} QT_QPA_PLATFORM=offscreen \
			openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(flow_root)/flow/picture_layout.tcl || exit 1; \
		convert $(flow_root)/build/$${routed##*:}.png -colors 32 PNG8:$(flow_root)/build/$${routed##*:}.png || exit 1; \
	done

# PIN TABLE
pin-table:
	python3 $(flow_root)/flow/pin_table.py > $(flow_root)/flow/pin_order.csv
