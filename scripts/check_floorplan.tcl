set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# The design's own figures, as {name value} pairs, from one database.
proc load_outline {db_file} {
    if {![file exists $db_file]} { error "no database $db_file" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $db_file
    set ::dbu [[$database getTech] getDbUnitsPerMicron]
    set block [[$database getChip] getBlock]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set outline [dict create block $block die_x [um [$die xMax]] core_east [um [$core xMax]] \
        core_north [um [$core yMax]] core_west [um [$core xMin]]]

    set cell_area 0.0
    set spare_area 0.0
    set macro_area 0.0
    dict set outline macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area_um2 $master]}]
            set box [$inst getBBox]
            dict lappend outline macros [list [$inst getName] [$master getName] [$inst getOrient] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + [area_um2 $master]}]
            if {[string match {spare_*} [$inst getName]]} { set spare_area [expr {$spare_area + [area_um2 $master]}] }
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    dict set outline utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    dict set outline utilization_without_spares [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]
    dict set outline core_south [um [$core yMin]]

    dict set outline pins {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set outline pins [$bterm getName] [list [um [$box xMin]] [um [$box yMin]] \
                    [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
            }
        }
    }
    return $outline
}

# PIN TABLE
set table [open [file join [file dirname [info script]] .. flow pin_order.csv]]
set expected [dict create south {} east {}]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || $line eq "edge,index,pin"} continue
    lassign [split $line ,] edge index name
    dict lappend expected $edge $name
}
close $table

proc check_outline {label outline target expected strip_west} {
    # UTILIZATION
    set utilization [dict get $outline utilization]
    puts [format "%s utilization %.1f%% with the spare cells, %.1f%% without (target %.1f%%)" $label $utilization \
        [dict get $outline utilization_without_spares] $target]
    if {abs($utilization - $target) > 1.0} {
        fail [format "%s utilization %.1f%% is more than one point off %.1f%%" $label $utilization $target]
    }

    # DATA BANKS
    set banks {}
    set column {}
    foreach macro [dict get $outline macros] {
        lassign $macro name master orient x0 y0 x1 y1
        if {$master eq "fakeram_256x128"} { lappend banks $macro } else { lappend column $macro }
    }
    set banks [lsort -real -index 3 $banks]
    if {[llength $banks] != 8} { fail "$label has [llength $banks] data banks, not 8" }
    set north [dict get $outline core_north]
    foreach macro $banks index {0 1 2 3 4 5 6 7} {
        lassign $macro name master orient x0 y0 x1 y1
        set want [expr {$index % 2 ? "R0" : "MY"}]
        if {$orient ne $want} { fail "$label bank $name is $orient, not $want" }
        if {abs($y1 - $north) > 0.01} { fail "$label bank $name is not flush with the north edge" }
    }
    foreach {first second} $banks {
        set channel [expr {[lindex $second 3] - [lindex $first 5]}]
        if {$channel < 6.5 || $channel > 7.5} {
            fail [format "%s pin channel after %s is %.2f um, not about 7" $label [lindex $first 0] $channel]
        }
    }

    # HEADER AND CHAIN COLUMN
    set row_east [lindex [lindex $banks end] 5]
    set masters [lsort [lmap macro $column {lindex $macro 1}]]
    if {$masters ne {fakeram7_128x64 fakeram7_128x64 fakeram7_256x32}} { fail "$label column holds $masters" }
    foreach macro $column {
        lassign $macro name master orient x0 y0 x1 y1
        if {$orient ne "MY"} { fail "$label $name is $orient, so its pins do not face east" }
        if {$x1 < $row_east || abs($x1 - [lindex [lindex $column 0] 5]) > 0.1} {
            fail "$label $name is not in the column at the east end of the bank row"
        }
    }

    # PIN SIDES AND ORDER
    set pins [dict get $outline pins]
    set die_x [dict get $outline die_x]
    set south {}
    foreach name [dict get $expected south] {
        if {![dict exists $pins $name]} { fail "$label pin $name is not placed"; continue }
        lassign [dict get $pins $name] x0 y0 x1 y1 layer
        if {$y0 > 0.001} { fail "$label pin $name is not on the south edge" }
        lappend south [list $name $x0]
    }
    set order [lmap entry [lsort -real -index 1 $south] {lindex $entry 0}]
    if {$order ne [dict get $expected south]} { fail "$label south pins are not in the table's order" }
    set east {}
    foreach name [dict get $expected east] {
        if {![dict exists $pins $name]} { fail "$label pin $name is not placed"; continue }
        lassign [dict get $pins $name] x0 y0 x1 y1 layer
        if {abs($x1 - $die_x) > 0.001} { fail "$label pin $name is not on the east edge" }
        lappend east [list $name $y0]
    }
    set order [lmap entry [lsort -real -decreasing -index 1 $east] {lindex $entry 0}]
    if {$order ne [dict get $expected east]} { fail "$label east pins are not in the table's order" }
    set south_end [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 1}]]
    if {$south_end > $strip_west} { fail "$label south pins reach into the east strip" }
}

# CHAINS
# Each chain is traced from scan_in through SI and QN to scan_out. From each net the search runs through
# buffers, inverters and hold delay cells only, breadth first, so that a functional buffer on a flop's output
# does not lead it off the chain. Two scan inputs reached from one net are a fault.
proc chain_step {net index} {
    set queue [list $net]
    set seen [dict create]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        if {[lsearch -exact [lmap bterm [$current getBTerms] {$bterm getName}] "scan_out\[$index\]"] >= 0} {
            lappend found [list out ""]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match {SDF*} $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    return $found
}

proc trace_chains {block} {
    set chains {}
    set on_chain [dict create]
    for {set index 0} {$index < 8} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set reached_out 0
        while {$net ne "NULL" && [llength $flops] < 100000} {
            set steps [chain_step $net $index]
            if {[llength $steps] > 1} {
                fail "chain $index forks after [llength $flops] flops: [lmap step $steps {expr {[lindex $step 0] eq "out" ? "scan_out" : [[lindex $step 1] getName]}}]"
                break
            }
            if {![llength $steps]} break
            lassign [lindex $steps 0] kind inst
            if {$kind eq "out"} {
                set reached_out 1
                break
            }
            lappend flops $inst
            dict incr on_chain $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {!$reached_out} { fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\]" }
        lappend chains $flops
    }
    return [list $chains $on_chain]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        set net [[$driver findITerm [expr {[string match {ICG*} $master] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

proc check_chains {block} {
    lassign [trace_chains $block] chains on_chain
    set clocks {clk clk clk clk clk clk clk hclk}
    foreach flops $chains index {0 1 2 3 4 5 6 7} {
        puts "chain $index: [llength $flops] flops"
        if {[llength $flops] == 0} { fail "chain $index is empty"; continue }
        foreach inst $flops {
            if {[clock_port $inst] ne [lindex $clocks $index]} {
                fail "chain $index ([lindex $clocks $index]) holds [$inst getName] on [clock_port $inst]"
                break
            }
        }
        # A chain's last flop must not be the first stage of a synchronizer (stage1 in sync_2ff).
        set last [lindex $flops end]
        if {[string match {*.stage1*} [$last getName]]} {
            fail "chain $index ends on the synchronizer stage [$last getName]"
        }
    }
    set unscanned {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match {SDF*} $master] && [string match {spare_*} [$inst getName]]} {
            if {[dict exists $on_chain $inst]} { fail "spare flop [$inst getName] is on chain" }
        } elseif {[string match {SDF*} $master]} {
            if {![dict exists $on_chain $inst]} { fail "scan flop [$inst getName] is on no chain" }
            if {[dict exists $on_chain $inst] && [dict get $on_chain $inst] > 1} { fail "[$inst getName] is on two chains" }
        } elseif {[string match {DFF*} $master]} {
            lappend unscanned "[$inst getName] ($master)"
        }
    }
    foreach name $unscanned {
        if {![string match {*DFFASR*} $name]} { fail "flop $name has no scan" }
    }
    puts "flops without a scan twin (asynchronous reset): [llength $unscanned]"
}

# SPARE CELL GROUPS
# Every group has the planned mix, fixed in place, with each input on one of the group's own tie nets and
# each flop's clock on the tree of clk. Outputs are open. Groups keep out of the pin rows, the bank channels
# and their mouths, and the east strip. Every row point of the datapath band and of the region east of the
# header column has a group within 28 um, and the centre of the register block, the release path and the
# window slots each has at least 10 groups within 40 um.
set spare_mix {AO22x1 4 BUFx12f 1 BUFx2 1 INVx1 1 NAND2x1 2 NOR2x1 2 SDFHx1 3 TIEHIx1 1 TIELOx1 1}

proc module_centre {block prefix} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $prefix [$inst getName]]} continue
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
    }
    if {$count == 0} { error "no cell matches $prefix" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc check_spares {label outline minimum_groups strip_west} {
    set block [dict get $outline block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![string match {spare_*} [$inst getName]]} continue
        if {![regexp {^(spare_g\d+)_\w+$} [$inst getName] -> group]} {
            fail "$label spare cell [$inst getName] belongs to no group"
            continue
        }
        dict lappend groups $group $inst
    }

    set centres {}
    dict for {group cells} $groups {
        set mix [dict create]
        set tie_nets [dict create]
        set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
        foreach inst $cells {
            set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
            dict incr mix $master
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                fail "$label spare cell [$inst getName] is [$inst getPlacementStatus], not fixed"
            }
            set box [$inst getBBox]
            set x0 [expr {min($x0, [um [$box xMin]])}]
            set y0 [expr {min($y0, [um [$box yMin]])}]
            set x1 [expr {max($x1, [um [$box xMax]])}]
            set y1 [expr {max($y1, [um [$box yMax]])}]
            if {[string match {TIE*} $master]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] $inst }
                }
            }
        }
        set mix [lsort -stride 2 -index 0 $mix]
        if {$mix ne $::spare_mix} { fail "$label $group holds $mix, not $::spare_mix" }
        if {[dict size $tie_nets] != 2} { fail "$label $group has [dict size $tie_nets] tie nets, not 2" }
        foreach inst $cells {
            if {[string match {TIE*} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} { fail "$label spare output [$inst getName]/$pin drives [$net getName]" }
                } elseif {$pin eq "CLK"} {
                    if {[clock_port $inst] ne "clk"} { fail "$label spare flop [$inst getName] is not clocked from clk" }
                } elseif {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
                    fail "$label spare input [$inst getName]/$pin is not on a tie net of $group"
                }
            }
        }

        set box [list $x0 $y0 $x1 $y1]
        if {$y0 < [dict get $outline core_south] + 10.8} { fail "$label $group lies in the south pin rows" }
        if {$x1 > [dict get $outline core_east] - 10.8} { fail "$label $group lies in the east pin rows" }
        if {$x1 > $strip_west} { fail "$label $group reaches into the east strip" }
        if {[overlaps_any $box [dict get $outline channels]]} { fail "$label $group lies in a bank channel or its mouth" }
        lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    puts "$label spare groups: [dict size $groups], [llength [join [dict values $groups]]] cells"
    if {[dict size $groups] < $minimum_groups} {
        fail "$label has [dict size $groups] spare groups, fewer than $minimum_groups"
    }

    # SPREAD
    set worst 0.0
    set worst_point {}
    foreach point [dict get $outline row_points] {
        lassign $point px py
        set nearest 1e9
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot([lindex $centre 0] - $px, [lindex $centre 1] - $py))}]
        }
        if {$nearest > $worst} { set worst $nearest; set worst_point $point }
    }
    puts [format "%s farthest row point from a spare group: %.1f um at %s" $label $worst $worst_point]
    if {$worst > 28.0} { fail [format "%s row point %s is %.1f um from the nearest spare group" $label $worst_point $worst] }
    foreach {name prefix} {"register block" u_regs.* "release path" u_hazard_tracker.u_release_path.* \
        "window slots" u_halo_engine.g_slot*} {
        lassign [module_centre $block $prefix] mx my
        set near 0
        foreach centre $centres {
            if {hypot([lindex $centre 0] - $mx, [lindex $centre 1] - $my) <= 40.0} { incr near }
        }
        puts [format "%s %s at %.1f %.1f: %d spare groups within 40 um" $label $name $mx $my $near]
        if {$near < 10} { fail "$label has $near spare groups within 40 um of the $name, fewer than 10" }
    }
}

proc overlaps_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Bank channels with their mouths, and row points every 5.4 um in the datapath band and east of the header
# column, from the database's own macros and rows.
proc spare_regions {outline} {
    set block [dict get $outline block]
    set banks {}
    foreach macro [dict get $outline macros] {
        if {[lindex $macro 1] eq "fakeram_256x128"} { lappend banks $macro }
    }
    set banks [lsort -real -index 3 $banks]
    set bank_bottom [lindex [lindex $banks 0] 4]
    set column_east [tcl::mathfunc::max {*}[lmap macro [dict get $outline macros] {lindex $macro 5}]]
    set channels {}
    foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
        set west [lindex $left 5]
        set east [lindex $right 3]
        if {$east - $west < 1.0} continue
        lappend channels [list [expr {$west - 5.4}] [expr {$bank_bottom - 5.4}] [expr {$east + 5.4}] [dict get $outline core_north]]
    }
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [um [$box yMin]]
        if {round(($y - [dict get $outline core_south]) / 0.27) % 20 != 0} continue
        for {set x [expr {[um [$box xMin]] + 2.7}]} {$x < [um [$box xMax]]} {set x [expr {$x + 5.4}]} {
            if {$y >= $bank_bottom && $x < $column_east} continue
            if {[overlaps_any [list $x $y $x $y] $channels]} continue
            lappend points [list [format %.2f $x] [format %.2f $y]]
        }
    }
    dict set outline channels $channels
    dict set outline row_points $points
    return $outline
}

# ROUTING LAYERS
# Signals stay on M1 to M7. Only the supply pins and straps use M8.
proc check_layers {label block max_layer} {
    if {$max_layer ne "M7"} { fail "the flow routes signals up to $max_layer, not M7" }
    set limit [[[[$block getDataBase] getTech] findLayer M7] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {!$supply && $level > $limit} { fail "$label pin [$bterm getName] is above M7" }
                if {$supply && [[$box getTechLayer] getName] ne "M8"} { fail "$label supply pin [$bterm getName] is not on M8" }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        # Every path, point and rectangle of the routed wire, on the layer that the decoder stands on.
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op ni $wire_ops} continue
            if {[[$decoder getLayer] getRoutingLevel] > $limit} { fail "$label net [$net getName] is routed above M7"; break }
        }
    }
}

# STARTING UTILIZATION
# The targets are starting utilizations, at placement. Where the checked database is a later one,
# FULL_PLACED_DB and NARROW_PLACED_DB give the placed databases that the utilization is read from, and the
# later figure is printed beside it.
proc starting_utilization {outline label variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { return $outline }
    set placed [load_outline $::env($variable)]
    puts [format "%s utilization %.1f%% in the checked database, %.1f%% at placement (%s)" $label \
        [dict get $outline utilization] [dict get $placed utilization] $::env($variable)]
    dict set outline utilization [dict get $placed utilization]
    dict set outline utilization_without_spares [dict get $placed utilization_without_spares]
    return $outline
}

# FULL OUTLINE
# The east strip is the last 5% of the full die width, in both outlines.
set full [starting_utilization [load_outline $::env(FULL_DB)] full FULL_PLACED_DB]
set strip_west [expr {0.95 * [dict get $full die_x]}]
check_outline full $full 50.0 $expected $strip_west
check_chains [dict get $full block]
check_spares full [spare_regions $full] 44 $strip_west
check_layers full [dict get $full block] $::env(MAX_ROUTING_LAYER)
set full_macros [dict get $full macros]
set full_pins [dict get $full pins]
foreach macro $full_macros {
    if {[lindex $macro 5] > $strip_west} { fail "macro [lindex $macro 0] reaches into the east strip" }
}

# NARROW OUTLINE
if {[info exists ::env(NARROW_DB)] && $::env(NARROW_DB) ne ""} {
    set narrow [starting_utilization [load_outline $::env(NARROW_DB)] narrow NARROW_PLACED_DB]
    check_outline narrow $narrow 55.5 $expected $strip_west
    check_chains [dict get $narrow block]
    check_spares narrow [spare_regions $narrow] 39 $strip_west
    check_layers narrow [dict get $narrow block] $::env(MAX_ROUTING_LAYER)
    if {[lsort $full_macros] ne [lsort [dict get $narrow macros]]} { fail "macros differ between the outlines" }
    foreach macro [dict get $narrow macros] {
        if {[lindex $macro 5] > [dict get $narrow core_east]} { fail "macro [lindex $macro 0] lies outside the narrow core" }
    }
    set narrow_pins [dict get $narrow pins]
    foreach name [dict get $expected south] {
        if {[dict get $full_pins $name] ne [dict get $narrow_pins $name]} { fail "south pin $name moved between the outlines" }
    }
    foreach name [dict get $expected east] {
        if {[lindex [dict get $full_pins $name] 1] != [lindex [dict get $narrow_pins $name] 1]} {
            fail "east pin $name changed height between the outlines"
        }
    }
} else {
    fail "no narrow outline was given, so the outlines were not compared"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures problems"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
