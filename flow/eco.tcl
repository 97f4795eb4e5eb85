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
# Hold first, then setup, each against the extracted parasitics. Fill is taken out so the new cells find room.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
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
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
