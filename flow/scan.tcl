set block [ord::get_db_block]
set db [ord::get_db]
set chain_clocks {clk clk clk clk clk clk clk hclk}

# Spare flops (spare_ prefix, flow/spare_cells.tcl) stay off the chains.
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match {spare_*} [$inst getName]]} continue
        if {[string match {SDF*} [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The driver of a net, as {port NAME} or {cell INSTANCE}.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
    }
    return {}
}

# Clock ports reach the flops through clock gates and buffers only, before the tree is built.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind eq ""} { error "scan: [$inst getName] has an undriven clock" }
        set master [[$driver getMaster] getName]
        if {[string match {ICG*} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan: the clock of [$inst getName] passes $master"
        }
    }
}

# SWAP AFTER FLOORPLAN
# scan_replace fails on this platform, so each flop is rebuilt as its scan twin with the same name and nets.
proc swap_to_scan {block db} {
    set scan_enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QN(x\d_ASAP7_75t_\w+)$} $master_name -> edge suffix]} continue
        set twin [$db findMaster SDF$edge$suffix]
        if {$twin eq "NULL"} { error "scan: $master_name has no scan twin" }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan: $swapped flops swapped to their scan twins"
}

# The leaf of a flop's clock tree: the net on its clock pin and where that net's driver stands, or the flop's own
# place where nothing drives the net yet.
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list $net {*}[[$iterm getInst] getLocation]] }
    }
    return [list $net {*}[$inst getLocation]]
}

# Snake order over bands 5.4 um tall.
proc snake_key {x y} {
    set band [expr {int([ord::dbu_to_microns $y] / 5.4)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

# STITCH AFTER GLOBAL PLACEMENT, AGAIN AFTER THE CLOCK TREE
# Flops are ordered in a snake over bands 5.4 um tall, and each clock's order is cut into its chains. Once the
# tree is built (after_tree), the snake runs over the leaf buffers first and over the flops of each leaf
# next, so that neighbours on a chain share a leaf and their clock skew needs no hold buffers. The first
# stage of every synchronizer (stage1 in sync_2ff) is kept right before its second stage, so that no chain
# ends on it.
proc stitch_chains {block chain_clocks {after_tree 0}} {
    set roots [dict create]
    set second_stages [dict create]
    foreach inst [scan_flops $block] {
        dict set roots $inst [clock_root $inst]
        if {[regexp {^(.*)\.stage2} [$inst getName] -> prefix]} { dict set second_stages $prefix $inst }
    }
    set followers [dict create]
    set led [dict create]
    foreach inst [scan_flops $block] {
        if {![regexp {^(.*)\.stage1} [$inst getName] -> prefix]} continue
        if {![dict exists $second_stages $prefix]} { error "scan: [$inst getName] has no second stage" }
        set follower [dict get $second_stages $prefix]
        dict set followers $inst $follower
        dict set led $follower 1
    }

    set units [dict create]
    foreach inst [scan_flops $block] {
        if {[dict exists $led $inst]} continue
        set unit [list $inst]
        if {[dict exists $followers $inst]} { lappend unit [dict get $followers $inst] }
        set key [snake_key {*}[$inst getLocation]]
        if {$after_tree} {
            lassign [clock_leaf $inst] leaf_net leaf_x leaf_y
            set key [list {*}[snake_key $leaf_x $leaf_y] [$leaf_net getId] {*}$key]
        }
        dict lappend units [dict get $roots $inst] [list $key $unit]
    }

    set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
    foreach clock [lsort -unique $chain_clocks] {
        set indices [lsearch -all $chain_clocks $clock]
        set sorted [lsort -command {apply {{a b} {
            foreach left [lindex $a 0] right [lindex $b 0] {
                if {$left != $right} { return [expr {$left < $right ? -1 : 1}] }
            }
            return 0
        }}} [dict get $units $clock]]
        set total 0
        foreach entry $sorted { incr total [llength [lindex $entry 1]] }
        set per_chain [expr {double($total) / [llength $indices]}]
        set filled 0
        set chain 0
        set chains [dict create]
        foreach entry $sorted {
            if {$filled >= ($chain + 1) * $per_chain && $chain < [llength $indices] - 1} { incr chain }
            foreach inst [lindex $entry 1] { dict lappend chains $chain $inst }
            incr filled [llength [lindex $entry 1]]
        }
        if {$after_tree} { set chains [ends_on_time $chains $clock] }
        dict for {chain flops} $chains {
            set index [lindex $indices $chain]
            set previous [port_net $block "scan_in\[$index\]"]
            if {$after_tree} { set previous [buffer_scan_in $block $index $previous] }
            foreach inst $flops {
                set scan_input [$inst findITerm SI]
                set old_input [$scan_input getNet]
                if {$old_input ne "NULL"} {
                    $scan_input disconnect
                    prune_unloaded $old_input
                }
                $scan_input connect $previous
                set previous [[$inst findITerm QN] getNet]
                puts $chain_file "$index [$inst getName]"
            }
            connect_scan_out $block $index $previous $after_tree
            puts "Scan: chain $index on $clock has [llength $flops] flops"
        }
    }
    close $chain_file
}

# CHAIN ENDS ON TIME
# The first flop of a chain takes scan_in and the last drives scan_out, so both are port registers, held to
# the port register skew limit. In the eighth run the snake ended chain 6 on a staging word late on a gated
# leaf, 87.3 ps (full) and 53.3 ps (narrow) from the port registers' mean at SS, and began it on a late
# staging word that missed hold on scan_in[6] by 7.3 ps at FF. Once the tree is built, each chain therefore
# begins and ends on the flop, among the ends_reach flops at that end of its order, whose clock arrives
# nearest the mean of its clock's registers at the slow corner. A synchronizer stage never moves.
set ::ends_reach 150

proc ends_on_time {chains clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { dict set arrivals $inst $arrival }
    }
    if {[dict size $arrivals] == 0} { error "scan: no clock arrivals on $clock" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set result [dict create]
    dict for {chain flops} $chains {
        set count [llength $flops]
        foreach end {first last} {
            set range [expr {$end eq "first" ? [list 0 [expr {min($::ends_reach, $count) - 1}]] \
                : [list [expr {max(0, $count - $::ends_reach)}] [expr {$count - 1}]]}]
            set best -1
            set best_cost inf
            for {set i [lindex $range 0]} {$i <= [lindex $range 1]} {incr i} {
                set inst [lindex $flops $i]
                if {[regexp {\.stage[12]} [$inst getName]] || ![dict exists $arrivals $inst]} continue
                set cost [expr {abs([dict get $arrivals $inst] - $mean)}]
                if {$cost < $best_cost} { set best $i; set best_cost $cost }
            }
            if {$best < 0} { error "scan: chain $chain on $clock has no flop with a clock arrival near its $end end" }
            set inst [lindex $flops $best]
            set flops [lreplace $flops $best $best]
            set flops [expr {$end eq "first" ? [linsert $flops 0 $inst] : [concat $flops [list $inst]]}]
            puts [format "Scan: chain %s on %s %s flop %s, clock %.1f ps, mean %.1f ps" $chain $clock $end \
                [$inst getName] [dict get $arrivals $inst] $mean]
        }
        dict set result $chain $flops
    }
    return $result
}

# A net that has lost its last load is removed with the buffers, delay cells and tie that drove only it. A net
# driven by any other cell (a flop's output) stays.
proc prune_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
        }
        if {$driver eq ""} { odb::dbNet_destroy $net; return }
        set master [[$driver getMaster] getName]
        if {[string match {BUF*} $master] || [string match {HB*} $master]} {
            set input [[$driver findITerm A] getNet]
        } elseif {[string match {TIE*} $master]} {
            set input "NULL"
        } else {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# The scan output port moves to the chain's new last flop. The tie that held it low before the first stitch goes
# with its buffer. The net it leaves keeps its other loads under a name of its own: a net that kept the port's
# name would be written to Verilog as the port bit itself and join two drivers. Once the tree is built
# (buffered), the port gets a buffer of its own, as buffer_ports gives every other output.
proc connect_scan_out {block index net {buffered 0}} {
    set name "scan_out\[$index\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[$old getName] eq $name} {
            set inner "scan_out_${index}_inner"
            if {[$block findNet $inner] ne "NULL"} { error "scan: net $inner exists already" }
            $old rename $inner
        }
        prune_unloaded $old
    }
    if {!$buffered} {
        $bterm connect $net
        return
    }
    set port_net [odb::dbNet_create $block $name]
    port_buffer $block $bterm "scan_out_buffer_$index" $net $port_net
    $bterm connect $port_net
}

# Once the tree is built, the first flop of a chain takes its scan input through a buffer of its own, as
# buffer_ports gives every other input. The old loads of the port's net leave it as the chain is stitched.
proc buffer_scan_in {block index port_net} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net_name "scan_in_${index}_buffered"
    if {[$block findNet $net_name] ne "NULL"} { error "scan: net $net_name exists already" }
    set net [odb::dbNet_create $block $net_name]
    port_buffer $block $bterm "scan_in_buffer_$index" $port_net $net
    return $net
}

# A buffer from net input to net output, started on the port: the legalizer moves it onto the nearest free
# site inside the core.
proc port_buffer {block bterm buffer_name input output} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {[$block findInst $buffer_name] ne "NULL"} { error "scan: instance $buffer_name exists already" }
    set buffer [odb::dbInst_create $block $master $buffer_name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

if {[llength [scan_flops $block]] == 0} {
    swap_to_scan $block $db

    # The swap rebuilt every flop, so the exceptions that OpenSTA holds lost their pins. The committed
    # constraints go on to the next stage in place of OpenSTA's rewrite of them.
    set ::committed_sdc [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]
    proc orfs_write_sdc {output_file} {
        file copy -force $::committed_sdc $output_file
    }
} else {
    stitch_chains $block $chain_clocks [info exists ::scan_after_tree]

    # Buffers added by placement are not on the supply nets yet.
    global_connect
}
