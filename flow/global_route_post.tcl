# SLEW AND CAPACITANCE AFTER THE TIMING REPAIR
# The stage repairs slew and capacitance before its timing repair, and the resizing and hold buffers of that
# repair then go unchecked. The eighth run's full outline routed with 112 pins over the slew limit at SS; its
# database after this stage, routed globally once more, had 220 on the estimates, and the routed slews of its
# worst 40 pins were 1.05 to 1.87 times those estimates, most near 1.2 (runs/routed_ninth.rst). So once the
# timing repair is done, slew and capacitance are repaired again with a margin of 20%, and timing after them.
# detailed_placement is the stage hook's wrapper, which legalizes with a reach of 100 by 60 um (global_route.tcl).
proc report_drv {when} {
    puts [format "global_route_post: %s, %d slew and %d capacitance violations, setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast)" \
        $when [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

report_drv "after the stage's repair"

# CHAIN ENDS
# The scan chains' end flops are picked again on the global route's estimates (flow/chain_ends.tcl), ahead
# of the repairs below, which then see the new scan paths.
source [file join [file dirname [file normalize [info script]]] chain_ends.tcl]
report_drv "after the chain ends"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_drv "after the slew repair"

# A legalization with the wider reach can move cells up to about 30 um, and the nets it stretches are
# not repaired again: in the ninth run's narrow outline the slew pins on the estimates rose from 4 to 27 across
# the repair above. A second repair, without margin, takes what the legalization left.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    global_route -start_incremental
    repair_design -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair2.rpt
    estimate_parasitics -global_routing
    report_drv "after a second slew repair without margin"
}

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_late_repair.rpt
estimate_parasitics -global_routing
report_drv "after the timing repair that follows"

# The stage wrote the route guides before this hook: they are written again for the nets changed here.
write_guides $::env(RESULTS_DIR)/route.guide
