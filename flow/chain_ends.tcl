# CHAIN ENDS ON THE GLOBAL ROUTE
# The first and last flop of each chain are port registers, held to the port register skew limit (46.9 ps on
# clk). The tree stage picks them on placement estimates, nearest the mean of all registers. In the fourteenth
# run's narrow outline three ends so picked, each within 8 ps of that mean on the tree stage's estimates,
# came 43 to 50 ps from the port registers' mean on the global route's, which lay 14 ps before the mean of
# all registers. Once routed globally, an end more than end_tolerance from the port registers' mean is
# therefore replaced by the flop, among the ends_reach flops at that end of its chain, whose clock arrives
# nearest that mean. The flop moves to the end and its neighbours close up, so three scan inputs change per
# move; the repairs that follow see the new scan paths. A synchronizer stage never moves.
set block [ord::get_db_block]
set chain_clocks {clk clk clk clk clk clk clk hclk}
set ends_reach 150
set end_tolerance 15.0

proc scan_loads {net} {
    set queue [list $net]
    set seen [dict create]
    set loads {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match {SDF*} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $loads
}

# A chain's flops from scan_in to scan_out, and the net on the first flop's scan input.
proc chain_flops {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set head ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { error "chain_ends: chain $index forks after [llength $flops] flops" }
        set flop [[lindex $loads 0] getInst]
        if {$head eq ""} { set head [[lindex $loads 0] getNet] }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return [list $flops $head]
}

# The chain's output: the input pin of the scan_out port buffer.
proc chain_output {block index} {
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} { error "chain_ends: no scan_out_buffer_$index" }
    return [$buffer findITerm A]
}

# Register clock pins by clock, keyed by the database's instance name.
proc register_pins {clock} {
    set pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    return $pins
}

proc clock_arrival {inst} {
    if {![dict exists $::clock_pins [$inst getName]]} { return "" }
    set arrival [get_property [dict get $::clock_pins [$inst getName]] arrival_max_rise]
    if {![string is double -strict $arrival]} { return "" }
    return $arrival
}

# Port registers of each clock: registers whose data input an input port reaches, and registers that start
# a path to an output port. Scan ports, clocks, resets and test pins are left out.
proc port_register_mean {clock} {
    set registers [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set registers [get_full_name [$pin instance]] $pin
    }
    set chosen [dict create]
    set skipped {clk hclk rst_n ahb_hresetn scan_en test_mode}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $skipped || [string match {scan_in*} $name]} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
            if {[get_property $pin lib_pin_name] ni {D SI}} continue
            set inst [get_full_name [$pin instance]]
            if {[dict exists $registers $inst]} { dict set chosen $inst 1 }
        }
    }
    foreach port [all_outputs] {
        if {[string match {scan_out*} [get_name $port]]} continue
        foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
            if {[get_property $pin lib_pin_name] ne "CLK"} continue
            set inst [get_full_name [$pin instance]]
            if {[dict exists $registers $inst]} { dict set chosen $inst 1 }
        }
    }
    set arrivals {}
    foreach inst [dict keys $chosen] {
        set arrival [get_property [dict get $registers $inst] arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "chain_ends: no port registers on $clock" }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Connects a scan input to a new source net. The old net goes when nothing is left on it but buffers.
proc move_scan_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getId] == [$net getId]} return
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL"} { prune_unloaded $old }
}

proc prune_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

estimate_parasitics -global_routing
set means [dict create]
set ::clock_pins [dict create]
foreach clock [lsort -unique $chain_clocks] {
    set ::clock_pins [dict merge $::clock_pins [register_pins $clock]]
    dict set means $clock [port_register_mean $clock]
    puts [format "chain_ends: %s port registers' mean %.1f ps" $clock [dict get $means $clock]]
}

# Every end is chosen first, on the timing of the database as it stands, and the scan inputs are moved
# after that, inside one incremental route.
set moves 0
set chains {}
foreach clock $chain_clocks index {0 1 2 3 4 5 6 7} {
    lassign [chain_flops $block $index] flops head
    set mean [dict get $means $clock]
    set count [llength $flops]
    if {$count < 2} { error "chain_ends: chain $index has $count flops" }
    set order $flops
    foreach end {first last} {
        set position [expr {$end eq "first" ? 0 : $count - 1}]
        set current [lindex $order $position]
        set arrival [clock_arrival $current]
        if {$arrival eq ""} { error "chain_ends: no clock arrival at [$current getName]" }
        if {abs($arrival - $mean) <= $end_tolerance} {
            puts [format "chain_ends: chain %d %s flop %s at %+.1f ps, kept" $index $end [$current getName] [expr {$arrival - $mean}]]
            continue
        }
        set range [expr {$end eq "first" ? [list 0 [expr {min($ends_reach, $count) - 2}]] \
            : [list [expr {max(1, $count - $ends_reach)}] [expr {$count - 1}]]}]
        set best $position
        set best_cost [expr {abs($arrival - $mean)}]
        for {set i [lindex $range 0]} {$i <= [lindex $range 1]} {incr i} {
            set inst [lindex $order $i]
            if {[regexp {\.stage[12]} [$inst getName]]} continue
            set candidate [clock_arrival $inst]
            if {$candidate eq ""} continue
            if {abs($candidate - $mean) < $best_cost} { set best $i; set best_cost [expr {abs($candidate - $mean)}] }
        }
        set inst [lindex $order $best]
        puts [format "chain_ends: chain %d %s flop %s at %+.1f ps, replaced by %s at %+.1f ps" $index $end \
            [$current getName] [expr {$arrival - $mean}] [$inst getName] [expr {[clock_arrival $inst] - $mean}]]
        if {$best == $position} continue
        set order [lreplace $order $best $best]
        set order [expr {$end eq "first" ? [linsert $order 0 $inst] : [concat $order [list $inst]]}]
        incr moves
    }
    lappend chains [list $index $flops $head $order]
}

# Each scan input whose predecessor changed takes the predecessor's output directly.
global_route -start_incremental
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index flops head order
    set previous ""
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {$previous eq ""} {
            if {$inst ne [lindex $flops 0]} { move_scan_input $scan_input $head }
        } elseif {[lindex $flops [expr {[lsearch -exact $flops $inst] - 1}]] ne $previous} {
            move_scan_input $scan_input [[$previous findITerm QN] getNet]
        }
        set previous $inst
        puts $chain_file "$index [$inst getName]"
    }
    set output [chain_output $block $index]
    if {[lindex $order end] ne [lindex $flops end]} {
        set old [$output getNet]
        $output disconnect
        $output connect [[[lindex $order end] findITerm QN] getNet]
        prune_unloaded $old
    }
}
close $chain_file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_chain_ends.rpt

# The moved scan inputs leave their nets' parasitics marked invalid, and the estimate from the global route
# alone keeps them so: the next repair then stops on EST-0104. An estimate from placement first clears them.
estimate_parasitics -placement
estimate_parasitics -global_routing
puts "chain_ends: $moves chain ends moved"
