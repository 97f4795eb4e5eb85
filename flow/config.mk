flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_root := $(abspath $(flow_dir)/..)
kit_dir := $(FLOW_HOME)/platforms/asap7

# DESIGN
export DESIGN_NAME = tile_cache
export PLATFORM = asap7
export VERILOG_FILES ?= $(shell python3 $(flow_dir)/rtl_files.py $(project_root))
export SDC_FILE = $(project_root)/constraints/func.sdc
export TILE_CACHE_SCAN_FREE = 1
export OUTLINE ?= full

# MACROS
macro_names = fakeram_256x128 fakeram7_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(macro_names),$(kit_dir)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macro_names),$(kit_dir)/lib/NLDM/$(macro).lib)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical: only for the hand-off timing view at TT (flow/views.tcl).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 937.5

# WIRE RC
# Every stage's estimates take the extraction's per-layer values (flow/rc.tcl) in place of the platform's.
export LAYER_PARASITICS_FILE = $(flow_dir)/rc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export POST_TAPCELL_TCL = $(flow_dir)/after_taps.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Timing repair waits for the hook, which reads the constraints again once the tree is built.
export PRE_CTS_TCL = $(flow_dir)/clock_tree.tcl
export POST_CTS_TCL = $(flow_dir)/clock_repair.tcl
export TILE_CACHE_SDC = $(project_root)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_CACHE_REPAIR ?= 1
# The tree builder of this OpenROAD ignores -balance_levels (CTS-0132, obsolete), so the gated registers
# arrive later than the free ones, and clock_repair.tcl delays the early port registers. The root nets keep
# the default rule: the roots of the sixteen gated staging trees meet beside their gates, and doubled spacing there took
# one routing edge past the global router's limit (GRT-0229).
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Margins: the setup and hold gaps that remain between the global route's estimates and the extraction with
# the calibrated wire RC (doc/spec_timing.rst, Estimates and margins).
export SETUP_SLACK_MARGIN = 12
export HOLD_SLACK_MARGIN = 7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_rc.tcl

# GLOBAL ROUTE
# Timing repair on global-route parasitics. It once ran for over half an hour on the full outline and held at
# -86 ps, while long gated clock leaves gave up to 635 ps of clock slew; with the clock gates cloned by place
# (clock_tree.tcl) it runs again. SKIP_INCREMENTAL_REPAIR=1 leaves it out.
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR ?= 0
# Slew and capacitance are repaired again after the stage's timing repair (flow/global_route_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route_post.tcl
