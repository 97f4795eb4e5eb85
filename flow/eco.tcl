source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# EXTRACTED TIMING
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: before, setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

# Cells as they stand, so that the nets of every new, moved or resized cell can be found afterwards.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Hold first, then setup, each against the extracted parasitics, with the delay cells of the clock tree stage.
# Fill is taken out so the new cells find room.
remove_fillers
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Setup repair works on the worst tenth of the failing endpoints and stops after 600 iterations: on global-route
# parasitics an open-ended repair ran for over half an hour without moving the worst path.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -max_iterations 600 -verbose
detailed_placement
check_placement -verbose

# REROUTE THE TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The repaired cells stand in full rows, so the incremental route can end with a few overflowing edges. The
# detailed router clears them, and the routing check of the sign-off run holds it to no marker.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
check_antennas

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
