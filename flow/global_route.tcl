# LAYER ADJUSTMENT
# The platform holds back 25% of every routing layer. With it, the narrow outline kept 11 overflowing edges
# at the mouth of the east pin channel after 30 rounds, while half of all resources stayed unused. The
# router asked for 22%, and 20% leaves a round of margin.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# SCAN FLOP SIZES
# The stage applies DONT_USE_CELLS again after this hook, before its repair, so the list is narrowed here as
# well as the cells' flags. Synthesis keeps the full list and maps no flop to a scan cell.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
set ::env(DONT_USE_CELLS) [string map {{SDF*} {SDFL* SDFHx1_*}} $::env(DONT_USE_CELLS)]
if {[lsearch -exact $::env(DONT_USE_CELLS) {SDFL*}] < 0} { error "global_route: no SDF entry in DONT_USE_CELLS" }

# LEGALIZATION
# The stage legalizes after each of its repairs. The channels between the data banks are full, and in the
# ninth run's trial of the narrow outline one resized cell at the north end of the channel between banks 6 and
# 7 found no site within the legalizer's default reach (500 sites, 100 rows: only that channel) after the slew
# repair (DPL-0036); the twelfth run's narrow outline met it three times in this stage. As in the tree stage
# (clock_repair.tcl), every legalization reaches 100 by 60 um from its first pass, so that the legalizer's
# rip-up step, which does not repeat from run to run, never runs; a failed one is run once more from where it
# stopped.
if {[info commands ::orfs_detailed_placement] eq ""} {
    rename ::detailed_placement ::orfs_detailed_placement
    proc ::detailed_placement {args} {
        if {![catch {::orfs_detailed_placement -max_displacement {100 60} {*}$args} message]} return
        puts "global_route: legalization failed ($message), again from where it stopped"
        ::orfs_detailed_placement -max_displacement {100 60} -report_file_name $::env(REPORTS_DIR)/5_1_legalize_again.json
    }
}
