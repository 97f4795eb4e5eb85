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
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    dict set outline utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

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
    puts [format "%s utilization %.1f%% (target %.1f%%)" $label $utilization $target]
    if {abs($utilization - $target) > 3.0} {
        fail [format "%s utilization %.1f%% is outside %.1f%% +- 3" $label $utilization $target]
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
        if {[string match {SDF*} $master]} {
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
    return $outline
}

# FULL OUTLINE
# The east strip is the last 5% of the full die width, in both outlines.
set full [starting_utilization [load_outline $::env(FULL_DB)] full FULL_PLACED_DB]
set strip_west [expr {0.95 * [dict get $full die_x]}]
check_outline full $full 50.0 $expected $strip_west
check_chains [dict get $full block]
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
