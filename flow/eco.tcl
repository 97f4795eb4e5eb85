source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# EXTRACTED TIMING
# Timing takes extracted parasitics only from a SPEF, read once for each corner.
source [file join [file dirname [info script]] final_rc.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc extracted_timing {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/6_0_eco_$stage.spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    puts [format "eco: %s, setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast" $stage \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    report_check_types -max_slew -max_capacitance -violators
}

extracted_timing before

# REPAIR
# Slew and capacitance first, then hold and setup, each against the extracted parasitics, with the delay cells
# of the clock tree stage. Fill is taken out so the new cells find room.
remove_fillers
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Setup repair works on the worst tenth of the failing endpoints and stops after 600 iterations: on global-route
# parasitics an open-ended repair ran for over half an hour without moving the worst path.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 10 -max_iterations 600 -verbose
detailed_placement
check_placement -verbose

# HOLD ENDPOINTS THAT REPAIR LEFT
# repair_timing can stop with a few hold endpoints short (RSZ-0064, seen on scan inputs). Each such endpoint
# with setup room gets a delay cell of its own in front of it.
# The endpoints are listed first: a path object dies with the first edit of the netlist.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    lappend hold_pins [get_full_name [get_property $path endpoint]]
}
set patched 0
foreach name $hold_pins {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "" || $setup_slack < 80} continue
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -net $net -load_pins $pin \
        -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
    incr patched
}
puts "eco: $patched hold endpoints patched with delay cells"
detailed_placement
check_placement -verbose

# ROUTE AGAIN
# The detailed router, started on a database that was loaded routed, routes every net that has a guide and
# takes the old wires for obstacles (3.8 million markers in a first attempt). So the global route is ended
# for the changed nets, every signal wire is removed, and the detailed router routes the whole block again on
# the guides.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
if {[repair_antennas]} { detailed_route {*}$route_args }
check_antennas

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

extracted_timing after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
