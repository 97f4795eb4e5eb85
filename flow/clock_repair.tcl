global sram_clock_pins
set block [ord::get_db_block]

# LEGALIZATION
# The staging queues are the densest part of the core, and in the narrow outline the legalizer finds no site
# within its default reach (500 sites, 100 rows, about 27 um each way) for one or more staging cells after
# timing repair (DPL-0036). That path does not repeat from run to run: in four runs of this stage from one
# placed database, with every cell's master and place and every net's pins equal before that legalization, the
# search failed on four different cells and the placements after it took three forms (runs/narrow_repeat.rst).
# OpenROAD's source marks the rip-up-and-replace step that follows a failed search as non-deterministic. So
# every legalization here reaches 100 by 60 um from its first pass, where the search finds a site for every
# cell and rip-up never runs. The full outline, whose legalizations never failed, came out of this stage the
# same cell for cell and net for net with the wider reach. If a search still fails, the legalization is run
# once more from where it stopped, and the legalizer's report is kept.
proc legalize {} {
    if {![catch {detailed_placement -max_displacement {100 60}} message]} return
    puts "clock_repair: legalization failed ($message), again from where it stopped"
    detailed_placement -max_displacement {100 60} -report_file_name $::env(REPORTS_DIR)/4_legalize_again.json
}

# The clock port that a clock net comes from through buffers and inverters, or "" through any other cell.
proc ungated_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM gets a buffer of its own on its clock pin. The buffer is fed from the nearest ungated tree net
# whose arrival lies one buffer and a wire ahead of the registers' mean latency, so that the SRAM is clocked
# with the registers around it. Arrivals are read at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latencies {}
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival ne ""} { lappend latencies $arrival }
}
if {![llength $latencies]} { error "clock_repair: no register clock arrivals" }
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clock_repair: register clock latency mean %.1f ps over %d registers" $mean [llength $latencies]]

set sram_lead_min 50.0
set sram_lead_max 110.0
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] || ![string match {*clk*} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set root [ungated_root $output]
    if {$root eq ""} continue
    set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==Y"] arrival_max_rise]
    if {$arrival eq "" || $arrival < $mean - $sram_lead_max || $arrival > $mean - $sram_lead_min} continue
    lassign [$inst getLocation] x y
    lappend taps [list $root $output $x $y $arrival]
}
if {![llength $taps]} { error "clock_repair: no ungated tree net arrives $sram_lead_min to $sram_lead_max ps ahead of the registers" }

# The buffer stands where the tap net comes nearest to the pin, so that the tap net gains only a short stub
# and the buffer drives the wire to the SRAM. A buffer left on the pin hung that wire, up to 100 um, on a
# leaf net of the tree, and the slew spread to the leaf's registers and clock gates.
set buffers 0
set near_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set far_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_distance [ord::microns_to_dbu 40.0]
foreach entry $sram_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} { error "clock_repair: $inst_name/clk has no shape" }
    set best ""
    set best_distance inf
    foreach tap $taps {
        lassign $tap root tap_net
        if {$root ne $net_name} continue
        foreach iterm [$tap_net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $tap_net
                set best_distance $distance
                set best_x $x
                set best_y $y
            }
        }
    }
    if {$best eq ""} { error "clock_repair: no tap of clock $net_name for $inst_name" }

    # The legalizer moves the buffer onto the nearest free site.
    set name "sram_clkbuf_$buffers"
    incr buffers
    set master [expr {$best_distance > $far_distance ? $far_master : $near_master}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    puts [format "clock_repair: %s/clk on %s (%s), fed from %s, %.1f um away" $inst_name $name [$master getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
legalize
estimate_parasitics -placement
repair_clock_nets -max_wire_length 45
legalize
estimate_parasitics -placement
foreach entry $sram_clock_pins {
    set inst_name [lindex $entry 0]
    set arrival [get_property [get_pins -of_objects [get_cells $inst_name] -filter "name==clk"] arrival_max_rise]
    puts [format "clock_repair: %s/clk arrives %.1f ps, %+.1f ps from the registers' mean" $inst_name $arrival \
        [expr {$arrival - $mean}]]
}

# SRAM CLOCKS BY THEIR OWN PATHS
# An SRAM's clock moves its read paths one way and its address and write paths the other. Clocked near the
# registers' mean, the seventh run's narrow header banks came 129 ps after the row sequencer's ungated
# registers, and their reads were the 75 worst endpoints after routing. Each SRAM whose read and write slacks
# differ by more than sram_shift_min is fed from another tap, earlier by half the difference and at most
# sram_shift_max, from a tap no further than sram_tap_reach, and its repeaters are taken out and laid again.
# Two passes, since a third swung the data banks back and forth. An SRAM is never clocked later: its inputs
# need their own hold time at the macro's edge, where there is little room for hold buffers, and a data bank
# clocked later kept a 16.6 ps hold miss on its write data after the tree stage's repair.
#
# Our design target keeps every SRAM clock pin within 60 ps of all registers' mean at SS (make clock-report). The
# shift is relative to the SRAM's own arrival, and two passes add up, so in the ninth run data bank 7 ended 63.3
# ps before the mean once routed. The earliest target is therefore also bounded by the registers' mean: an SRAM's
# clock pin is aimed no earlier than sram_offset_max before it, 5 ps inside the design target for the extraction.
set sram_shift_min 10.0
set sram_shift_max 60.0
set sram_offset_max 55.0
set sram_tap_reach 50.0

proc register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "clock_repair: no register clock pin with an arrival on clk" }
    return [expr {$sum / $count}]
}

proc sram_slacks {inst_name} {
    set read inf
    set write inf
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {[get_property $pin direction] eq "output"} {
            set read [expr {min($read, $slack)}]
        } else {
            set write [expr {min($write, $slack)}]
        }
    }
    return [list $read $write]
}

proc clock_taps {block root} {
    set taps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match {BUF*} [[$inst getMaster] getName]] || ![string match {*clk*} $name]} continue
        if {[string match {sram_clkbuf_*} $name] || [string match {port_clkbuf_*} $name]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        if {[ungated_root $output] ne $root} continue
        set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "name==Y"] arrival_max_rise]
        if {$arrival ne ""} { lappend taps [list $output $arrival] }
    }
    return $taps
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set moved 0
    set stripped 0
    set register_mean [register_clock_mean]
    foreach entry $sram_clock_pins {
        lassign $entry inst_name root
        lassign [sram_slacks $inst_name] read write
        if {$read == inf || $write == inf} continue
        set shift [expr {($read - $write) / 2.0}]
        if {$shift > -$sram_shift_min} continue
        set shift [expr {max(-$sram_shift_max, min($sram_shift_max, $shift))}]

        set pin_arrival [get_property [get_pins -of_objects [get_cells $inst_name] -filter "name==clk"] arrival_max_rise]

        # repeaters between the SRAM's own buffer and its pin
        set inst [$block findInst $inst_name]
        set pin [$inst findITerm clk]
        while {1} {
            set net [$pin getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "clock_repair: $inst_name/clk has no driver" }
            if {[string match {sram_clkbuf_*} [$driver getName]]} break
            if {![string match {BUF*} [[$driver getMaster] getName]]} { error "clock_repair: $inst_name/clk behind [$driver getName]" }
            set feed [[$driver findITerm A] getNet]
            incr stripped
            $pin disconnect
            $pin connect $feed
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
        set buffer $driver
        set feed_pin [get_pins -of_objects [get_cells [$buffer getName]] -filter "name==A"]
        set feed_arrival [get_property $feed_pin arrival_max_rise]
        set target [expr {$feed_arrival + $shift}]
        # the pin follows the feed by the buffer and wire between them
        set earliest [expr {$register_mean - $sram_offset_max - ($pin_arrival - $feed_arrival)}]
        if {$target < $earliest} {
            puts [format "clock_repair: pass %d, %s clock %+.1f ps held at %.1f ps before the registers' mean (%.1f ps)" \
                $pass $inst_name $shift $sram_offset_max $register_mean]
            set target $earliest
        }
        # held where it is: its repeaters, taken out above, are laid again below
        if {$target >= $feed_arrival - 1.0} continue

        lassign [$pin getAvgXY] found pin_x pin_y
        set best ""
        set best_cost inf
        foreach tap [clock_taps $block $root] {
            lassign $tap tap_net arrival
            foreach iterm [$tap_net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {!$found} { lassign [[$iterm getInst] getLocation] x y }
                set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                if {$distance > $sram_tap_reach || $arrival < $earliest} continue
                # 1 ps off the target weighs like 1 um of wire
                set cost [expr {abs($arrival - $target) + $distance}]
                if {$cost < $best_cost} {
                    set best $tap_net
                    set best_cost $cost
                    set best_arrival $arrival
                    set best_x $x
                    set best_y $y
                }
            }
        }
        if {$best eq ""} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
        $buffer setLocation $best_x $best_y
        $buffer setPlacementStatus PLACED
        set distance [ord::dbu_to_microns [expr {abs($best_x - $pin_x) + abs($best_y - $pin_y)}]]
        $buffer swapMaster [expr {$distance > 40.0 ? $far_master : $near_master}]
        incr moved
        puts [format "clock_repair: pass %d, %s read %.1f ps, write %.1f ps, clock %+.1f ps, fed from %s (%.1f ps), %.1f um away" \
            $pass $inst_name $read $write $shift [$best getName] $best_arrival $distance]
    }
    if {!$moved && !$stripped} break
    global_connect
    legalize
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 45
    legalize
    estimate_parasitics -placement
    foreach entry $sram_clock_pins {
        set inst_name [lindex $entry 0]
        lassign [sram_slacks $inst_name] read write
        set arrival [get_property [get_pins -of_objects [get_cells $inst_name] -filter "name==clk"] arrival_max_rise]
        puts [format "clock_repair: pass %d, %s/clk arrives %.1f ps, read %.1f ps, write %.1f ps" $pass $inst_name \
            $arrival $read $write]
    }
}

# SCAN CHAINS BY CLOCK LEAF
# Chains stitched by place alone hop between branches of the tree, and each hop's skew costs hold buffers on
# the scan input. They are stitched again now that the leaves are known.
set ::scan_after_tree 1
source [file join [file dirname [info script]] scan.tcl]
legalize

# PORT REGISTERS ON TIME
# The tree builder balances the clock gates' pins with the ungated registers, so the registers behind the gates
# arrive later. In the sixth run's narrow outline the 37 ungated port registers came 55 ps ahead of the 847
# gated ones at SS, and port_settled 65 ps ahead of the port registers' mean against a limit of 46.9 ps.
# Port registers more than port_lead ahead of their clock's port register mean are moved, leaf by leaf, onto
# a buffer of their own fed from their leaf, one buffer a pass. The lead of 25 ps leaves the rest of the limit
# to routing.
proc port_registers {} {
    set found {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin lib_pin_name] in {D SI}} { dict set found [get_full_name [$pin instance]] 1 }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
        if {[$pin instance] ne "NULL"} { dict set found [get_full_name [$pin instance]] 1 }
    }
    return [dict keys $found]
}

set port_lead 25.0
set port_passes 4
set register_clocks {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        dict set register_clocks [get_full_name [$pin instance]] [list [get_name $clock] $pin]
    }
}
set port_clock_pins {}
foreach name [port_registers] {
    if {[dict exists $register_clocks $name]} { lappend port_clock_pins [dict get $register_clocks $name] }
}
puts "clock_repair: [llength $port_clock_pins] port registers"

set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
for {set pass 1} {1} {incr pass} {
    set arrivals {}
    foreach entry $port_clock_pins {
        lassign $entry clock clock_pin
        dict lappend arrivals $clock [list $clock_pin [get_property $clock_pin arrival_max_rise]]
    }
    set early {}
    dict for {clock entries} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
        foreach entry $entries {
            lassign $entry clock_pin arrival
            if {$arrival >= $mean - $port_lead} continue
            set iterm [sta::sta_to_db_pin $clock_pin]
            dict lappend early [[$iterm getNet] getName] $iterm
        }
        puts [format "clock_repair: pass %d, %s port registers' mean %.1f ps" $pass $clock $mean]
    }
    if {![dict size $early]} break
    if {$pass > $port_passes} {
        puts "clock_repair: [dict size $early] leaves keep port registers more than $port_lead ps early"
        break
    }

    dict for {net_name iterms} $early {
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set name "port_clkbuf_$port_buffers"
        incr port_buffers
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $net_name]
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        puts "clock_repair: pass $pass, [llength $iterms] port registers of $net_name on $name"
    }
    global_connect
    legalize
    estimate_parasitics -placement
}

# PORT BUDGETS FROM THE BUILT TREE
# The constraints are read again with the tree in place, so that port delays count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
source $::env(TILE_CACHE_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# A trial run of the later stages can leave it out with TILE_CACHE_REPAIR=0.
if {$::env(TILE_CACHE_REPAIR)} {
    # Hold buffers take the HB delay cells too, which the platform bars with its fractional sizes. One delay
    # cell stands for several small buffers, and the pin channels and the south band have little room.
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    # The command line bars every SDF cell so that synthesis maps no flop to a scan cell. Repair may size a
    # scan flop up: SDFHx1 drove 17 fF at 215 ps of slew on the bank address paths of the fourth routed run.
    unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
    repair_timing_helper
    legalize
    check_placement -verbose
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
