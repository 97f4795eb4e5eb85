source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# EXTRACTED TIMING
# Timing takes the routed database's own extraction (the final report's SPEF), read once for each corner.
# The extraction is run again only after the database is written: the extractor reorders the wires it reads,
# and a database written after it lost M2 shapes in its GDS.
source [file join [file dirname [info script]] final_rc.tcl]
set_propagated_clock [all_clocks]

proc report_timing_state {stage} {
    puts [format "eco: %s, setup %.1f ps (total %.1f ns) at slow, hold %.1f ps at slow and %.1f ps at fast" $stage \
        [sta::worst_slack -max -corner slow] [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts [format "eco: %s, %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# Each loaded corner reads the same extraction: SS and FF for timing, TT for the clock pin slew.
proc read_extraction {file} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $file }
}
read_extraction $::env(RESULTS_DIR)/6_0_routed.spef
report_timing_state before

# VT SWAP ON FAILING PATHS
# ASAP7's RVT, LVT and SLVT views of a cell have the same size, pins and metal and differ only in their
# implant layers, so a cell takes its SLVT twin without a move or a new wire, and the extracted parasitics
# still hold. The swaps therefore come first, and the repair below has only what they leave. The capture
# flops gain the most (a shorter setup time). Clock gates and tree cells keep their views here, so that the tree
# does not change; clock gates whose enables miss setup follow below, one at a time.
set hold_margin 10.0
set slvt_limit 0.30

proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc slvt_count {block} {
    set count 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match {*_ASAP7_75t_SL} [$master getName]]} { incr count }
    }
    return [list $count $cells]
}

# A path's pins from its clock source to its endpoint. This OpenROAD lists them from the endpoint back, so the
# walk below, which waits for the launching cell, skipped every cell of the data path up to the tenth run and
# took the launch clock's tree instead, whose drivers the swaps leave alone: only capture and launching flops
# were swapped (runs/eco_routed.rst).
proc path_pins_forward {path_end} {
    set pins [[$path_end path] pins]
    if {[llength $pins] > 1 && [get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} {
        set pins [lreverse $pins]
    }
    return $pins
}

set swapped_total 0
set kept_for_hold [dict create]
for {set round 1} {$round <= 6} {incr round} {
    # The cells are listed before any other timing query: a path object dies with the next search, which a
    # hold slack or a change to the netlist starts.
    set on_paths [dict create]
    set endpoints 0
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path_end startpoint]
        set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
        set on_data [expr {$launch eq ""}]
        set end_pin [$path_end pin]
        incr endpoints
        if {![$end_pin is_top_level_port]} { dict lappend on_paths [get_full_name [$end_pin instance]] $end_pin }
        foreach pin [path_pins_forward $path_end] {
            if {[$pin is_top_level_port]} continue
            set name [get_full_name [$pin instance]]
            if {!$on_data} {
                if {$name ne $launch} continue
                set on_data 1
                continue
            }
            dict lappend on_paths $name $pin
        }
    }

    # A cell's hold slack is the least over all its pins, so that a flop's output paths count too.
    set candidates [dict create]
    dict for {name pins} $on_paths {
        set inst [[lindex $pins 0] instance]
        set hold 1e9
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set slack [get_property [$iterator next] slack_min]
            if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
        }
        $iterator finish
        dict set candidates $name [list $inst $hold]
    }

    set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    set swaps {}
    dict for {name entry} $candidates {
        lassign $entry inst hold
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} continue
        if {[string match {ICG*} $master] || [clock_driver $db_inst]} continue
        if {$hold < $hold_margin} {
            dict set kept_for_hold $name 1
            continue
        }
        replace_cell $inst $twin
        lappend swaps $inst $master
    }
    set swapped [expr {[llength $swaps] / 2}]

    # A round that leaves the worst hold slack lower and negative is taken back whole.
    set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    if {$hold_after < 0 && $hold_after < $hold_before - 0.05} {
        foreach {inst master} $swaps { replace_cell $inst $master }
        puts [format "eco: round %d taken back, hold %.1f ps after its %d swaps, %.1f ps before" $round \
            $hold_after $swapped $hold_before]
        break
    }
    incr swapped_total $swapped
    lassign [slvt_count $block] slvt cells
    puts [format "eco: round %d, %d cells on failing paths (%d endpoints), %d to SLVT, setup %.1f ps (total %.1f ns), SLVT %.2f%%" \
        $round [dict size $candidates] $endpoints $swapped [sta::worst_slack -max -corner slow] \
        [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}] [expr {100.0 * $slvt / $cells}]]
    if {$swapped == 0} break
    if {$slvt > $slvt_limit * $cells} { error "eco: SLVT share above [expr {100 * $slvt_limit}]%" }
}
puts "eco: $swapped_total cells to SLVT, [dict size $kept_for_hold] kept for their hold slack"

# CLOCK GATE ENABLES
# In the eighth run every setup miss of either outline under -14 ps was a clock gate's enable, whose clock pin
# arrives early by the branch below the gate. A clock gate whose enable misses setup takes its SLVT view: the
# enable's setup time at SS falls from about 70 ps (RVT) to about 43 ps. Its gated clock then comes a few ps
# earlier, at the registers behind it only, so each gate is swapped alone and taken back if the worst hold
# slack at either corner falls below zero and below what it was. Such a gate tries its LVT view (setup time
# about 50 ps) before it keeps its own.
set gates_swapped 0
set gate_ends [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0] {
    set end_pin [$path_end pin]
    if {[$end_pin is_top_level_port]} continue
    set inst [$end_pin instance]
    if {[string match {ICG*_ASAP7_75t_[RL]} [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
        dict set gate_ends [get_full_name $inst] $inst
    }
}
dict for {name inst} $gate_ends {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set twins [list [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]]
    if {[string match {*_ASAP7_75t_R} $master]} { lappend twins [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L}] }
    set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    set taken ""
    foreach twin $twins {
        replace_cell $inst $twin
        set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
        if {$hold_after >= 0 || $hold_after >= $hold_before - 0.05} { set taken $twin; break }
        puts [format "eco: clock gate %s not to %s, hold %.1f ps after the swap" [$db_inst getName] $twin $hold_after]
    }
    if {$taken eq ""} {
        replace_cell $inst $master
        continue
    }
    incr gates_swapped
}
report_timing_state "after [dict size $gate_ends] failing clock gates, $gates_swapped to SLVT or LVT"

# VT SWAP ON HOLD PATHS
# The same swap the other way: cells on failing hold paths with setup room take their RVT view, which is
# slower, again without a move or a new wire.
set setup_margin 30.0
set slowed_total 0
for {set round 1} {$round <= 4} {incr round} {
    set on_paths [dict create]
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max 0] {
            set start [get_property $path_end startpoint]
            set launch [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
            set on_data [expr {$launch eq ""}]
            foreach pin [path_pins_forward $path_end] {
                if {[$pin is_top_level_port]} continue
                set name [get_full_name [$pin instance]]
                if {!$on_data} {
                    if {$name ne $launch} continue
                    set on_data 1
                }
                dict set on_paths $name [$pin instance]
            }
        }
    }

    set setup_before [sta::worst_slack -max -corner slow]
    set swaps {}
    dict for {name inst} $on_paths {
        set db_inst [sta::sta_to_db_inst $inst]
        set master [[$db_inst getMaster] getName]
        if {![regsub {_ASAP7_75t_(SL|L)$} $master {_ASAP7_75t_R} twin]} continue
        if {[string match {ICG*} $master] || [clock_driver $db_inst]} continue
        set setup 1e9
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set slack [get_property [$iterator next] slack_max]
            if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
        }
        $iterator finish
        if {$setup < $setup_margin} continue
        lappend swaps $inst $master $twin
    }
    foreach {inst master twin} $swaps { replace_cell $inst $twin }
    set slowed [expr {[llength $swaps] / 3}]

    set setup_after [sta::worst_slack -max -corner slow]
    if {$setup_after < $setup_before - 0.05} {
        foreach {inst master twin} $swaps { replace_cell $inst $master }
        puts [format "eco: hold round %d taken back, setup %.1f ps after its %d swaps, %.1f ps before" $round \
            $setup_after $slowed $setup_before]
        break
    }
    incr slowed_total $slowed
    puts [format "eco: hold round %d, %d cells on failing hold paths, %d to RVT, hold %.1f ps at slow and %.1f ps at fast" \
        $round [dict size $on_paths] $slowed [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    if {$slowed == 0} break
}
puts "eco: $slowed_total cells to RVT on hold paths"

# CLOCK PIN SLEW AT TT
# Sign-off limits the slew at every register clock pin to 60 ps at TT, which the tree stage meets on its
# estimates. A long leaf can end a little over it once extracted: in the ninth run one staging register's clock
# pin, 39 um from the repeater that drives it and one other register, read 60.45 ps. The stage therefore loads
# the typical corner too and reads the routed extraction there, which gave sign-off's figure to the hundredth.
# The driver of each register clock pin over clock_slew_target at TT takes its SLVT view: same size, pins and
# metal, so no wire moves, and a sharper output edge. A swap is taken back if the worst hold slack at SS or FF
# falls below zero and below what it was, since its sinks are clocked a little earlier.
set clock_slew_target 59.0
set typical [sta::find_scene typical]
if {$typical eq "NULL" || $typical eq ""} { error "eco: the typical corner is not loaded (CORNERS '$::env(CORNERS)')" }

proc clock_slews_at_tt {block scene} {
    # {worst pin, worst slew, dict of driver name -> {driver, worst clock pin slew}} over the registers' clock
    # pins, which the limit is on: sign-off passed the narrow outline at 39.7 ps while its clock gates' and
    # SRAMs' clock inputs read up to 89 ps here.
    set drivers [dict create]
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} continue
        set pin_worst 0.0
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                set slew [$vertex slew_scenes_string $rf [list $scene] max 0 3]
                if {![string is double -strict $slew]} { error "eco: unread slew '$slew' at [get_full_name $pin]" }
                set pin_worst [expr {max($pin_worst, $slew)}]
            }
        }
        if {$pin_worst > $worst} {
            set worst $pin_worst
            set worst_pin [get_full_name $pin]
        }
        set name [$driver getName]
        if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $pin_worst} {
            dict set drivers $name [list $driver $pin_worst]
        }
    }
    return [list $worst_pin $worst $drivers]
}

lassign [clock_slews_at_tt $block $typical] worst_pin worst_slew drivers
puts [format "eco: worst clock pin slew at TT %.2f ps (%s)" $worst_slew $worst_pin]
set clock_swaps 0
dict for {name entry} $drivers {
    lassign $entry db_inst slew
    if {$slew <= $clock_slew_target} continue
    set master [[$db_inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} {
        puts [format "eco: clock driver %s (%s) has a clock pin at %.2f ps at TT and no faster view" $name $master $slew]
        continue
    }
    set inst [get_cells $name]
    set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    replace_cell $inst $twin
    set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    if {$hold_after < 0 && $hold_after < $hold_before - 0.05} {
        replace_cell $inst $master
        puts [format "eco: clock driver %s not to %s, hold %.1f ps after the swap" $name $twin $hold_after]
        continue
    }
    incr clock_swaps
    puts [format "eco: clock driver %s %s to %s, its worst clock pin at %.2f ps at TT" $name $master $twin $slew]
}
lassign [clock_slews_at_tt $block $typical] worst_pin worst_slew drivers
puts [format "eco: %d clock drivers to SLVT, worst clock pin slew at TT %.2f ps (%s)" $clock_swaps $worst_slew $worst_pin]
report_timing_state "after the clock drivers"

# The database as the swaps leave it, every wire in place: the stage falls back on it if the route of the
# repair below cannot be finished.
write_db $::env(RESULTS_DIR)/6_0_eco_swapped.odb

proc keep_swapped_database {reason} {
    # The swapped database keeps the routed wires, so the routed extraction still describes it.
    puts "eco: $reason; the stage keeps the database as its VT swaps left it"
    file copy -force $::env(RESULTS_DIR)/6_0_eco_swapped.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_0_routed.spef $::env(RESULTS_DIR)/6_0_eco_after.spef
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}
# ECO_ROUTED_REPAIR=0 leaves the repair out.
if {[info exists ::env(ECO_ROUTED_REPAIR)] && $::env(ECO_ROUTED_REPAIR) eq "0"} {
    keep_swapped_database "the routed repair is switched off (ECO_ROUTED_REPAIR=0)"
}

# REPAIR ON THE ROUTED DATABASE
# What the swaps leave (slew, capacitance, setup, hold) is repaired by sizing and buffering. Only the nets
# that the repair touches get a new global route, and every other net keeps the guides that its wires were
# routed in. The placement estimates are made first and the extraction is read over them, so that every net
# the repair leaves alone keeps its extracted parasitics and only new or changed nets are estimated. Every
# cell that the repair neither adds nor resizes is locked while the legalizer places the new and resized ones,
# so that no other cell moves.
#
# The seventh run's trial of this repair routed every signal net again from a new global route and came out
# 31 ps worse than the swaps alone (runs/eco_repair.rst). With the guides kept, on the tenth run's full
# outline, setup once extracted came within 6 ps of the repair's own estimate (runs/routed_eleventh.rst).
# Every net is routed again in detail, and a net that the repair leaves alone can come out slower. In the
# seventeenth run (runs/routed_seventeenth.rst) the narrow outline's repair at a 10% margin left one net of 88
# loads at 257 ps, which its new route took to 356 ps, and at 25% it ended with no pin over. The full outline
# ended with no pin over at 10%, and at 25% it changed 234 cells instead of 157 and ended with 5 scan enable
# pins up to 328 ps. Each outline keeps the margin that ended clean.
set eco_slew_margin [expr {$::env(OUTLINE) eq "narrow" ? 25 : 10}]
set eco_cap_margin 10
set eco_setup_margin 5.0
set eco_hold_margin 8.0
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
estimate_parasitics -placement
read_extraction $::env(RESULTS_DIR)/6_0_routed.spef
report_timing_state "repair start"

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] { dict set pins_before [$net getName] [llength [$net getITerms]] }

# SRAM CLOCK PINS LATE ONCE ROUTED
# The tree stage places each SRAM's clock on estimated wires. In the seventeenth run a 40 um clock wire ahead of
# data banks 5 to 7 extracted at 23.4 ps against its estimate of 8.7 ps, and bank 5's pin ended 77.4 ps after
# the registers' mean, past the design target of 60 ps (runs/routed_seventeenth.rst). An SRAM pin later than
# the target by the routed extraction has its own buffer fed one tree level up, from the net that feeds its
# feed's driver, when that buffer stands within sram_tap_reach of the net and the pin then stays within
# sram_offset_max ahead of the mean. Both nets change pin count, so the route below lays them again. The
# move is made on the database, which leaves the repair's parasitics inconsistent (EST-0104 in repair_design),
# so the estimates and the extraction are read again after it.
set sram_late_target 60.0
set sram_offset_max 55.0
set sram_tap_reach [ord::microns_to_dbu 20.0]

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc pin_arrival {inst_name pin_name} {
    set arrival [get_property [get_pins -of_objects [get_cells $inst_name] -filter "name==$pin_name"] arrival_max_rise]
    if {![string is double -strict $arrival]} { error "eco: no arrival at $inst_name/$pin_name" }
    return $arrival
}

set sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {!$count} { error "eco: no register clock pin with an arrival on clk" }
set register_mean [expr {$sum / $count}]
set sram_moves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set offset [expr {[pin_arrival $name clk] - $register_mean}]
    if {$offset <= $sram_late_target} continue
    set buffer [net_driver [[$inst findITerm clk] getNet]]
    if {$buffer eq "" || ![string match {sram_clkbuf_*} [$buffer getName]]} {
        puts [format "eco: %s clock pin %+.1f ps from the registers' mean, not driven by its own buffer, left" $name $offset]
        continue
    }
    set input [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
        puts [format "eco: %s clock pin %+.1f ps from the registers' mean, its buffer's feed not from a buffer, left" $name $offset]
        continue
    }
    set upper [[$driver findITerm A] getNet]
    set gain [expr {[pin_arrival [$buffer getName] A] - [pin_arrival [$driver getName] A]}]
    if {$offset - $gain < -$sram_offset_max} {
        puts [format "eco: %s clock pin %+.1f ps from the registers' mean, %.1f ps earlier one level up, left" $name $offset $gain]
        continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set reach inf
    foreach iterm [$upper getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set reach [expr {min($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
    }
    if {$reach > $sram_tap_reach} {
        puts [format "eco: %s clock pin %+.1f ps from the registers' mean, net %s %.1f um from its buffer, left" $name \
            $offset [$upper getName] [ord::dbu_to_microns $reach]]
        continue
    }
    set feed [$input getNet]
    $input disconnect
    $input connect $upper
    incr sram_moves
    puts [format "eco: %s clock pin %+.1f ps from the registers' mean; %s fed from %s instead of %s (%.1f um away), now %+.1f ps" \
        $name $offset [$buffer getName] [$upper getName] [$feed getName] [ord::dbu_to_microns $reach] \
        [expr {[pin_arrival $name clk] - $register_mean}]]
}
if {$sram_moves} {
    estimate_parasitics -placement
    read_extraction $::env(RESULTS_DIR)/6_0_routed.spef
}
report_timing_state "after $sram_moves SRAM clock feeds moved"

# CLOCK PINS LEFT OVER THE TT LIMIT
# A register clock pin that its driver's SLVT view leaves over the target gets a clock buffer of its own
# beside it, fed from the old driver: in the tenth run the staging register above still read 60.83 ps after
# the swap, 40 um from its driver. The repairs below then see its later clock.
set clock_buffers 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach rf {rise fall} {
            set value [$vertex slew_scenes_string $rf [list $typical] max 0 3]
            if {![string is double -strict $value]} { error "eco: unread slew '$value' at [get_full_name $pin]" }
            set slew [expr {max($slew, $value)}]
        }
    }
    if {$slew <= $clock_slew_target} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    incr clock_buffers
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx6f_ASAP7_75t_SL \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clkbuf_$clock_buffers -net_name eco_clknet_$clock_buffers
    [$iterm getNet] setSigType CLOCK
    puts [format "eco: clock pin %s at %.2f ps at TT, a clock buffer of its own beside it" [get_full_name $pin] $slew]
}
report_timing_state "after $clock_buffers clock buffers"

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_timing_state "after repair_design"

# LONG NETS LEFT OVER THE SLEW LIMIT
# repair_design leaves a net whose driver it may not resize (scan flops are outside its cell list) and whose
# placement estimate is short, while its routed wire detours: in the ninth run a staging word's QN drove a pixel
# mask register's scan input 39.5 um away, round the chain memory, at 409 ps. Each net still over the limit on
# the extraction gets a buffer for its loads more than far_load um from the driver, placed halfway to them.
set far_load 10.0
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![string match {*VIOLATED*} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
            error "eco: unread slew report line '$line'"
        }
        lappend pins $name
    }
    return $pins
}
set long_nets [dict create]
foreach name [slew_violators] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "eco: no pin $name" }
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
    dict set long_nets [$net getName] [list $net $sta_net]
}
set long_buffers 0
dict for {net_name entry} $long_nets {
    lassign $entry net sta_net
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        if {[ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] <= $far_load} continue
        lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $far]} {
        puts "eco: net $net_name is over the slew limit with no load beyond $far_load um"
        continue
    }
    set x [ord::dbu_to_microns [expr {($dx + $sum_x / [llength $far]) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $sum_y / [llength $far]) / 2}]]
    # Without its own names, insert_buffer crashed in OpenROAD's name maker.
    incr long_buffers
    insert_buffer -net $sta_net -load_pins $far -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
        -buffer_name eco_long_buf_$long_buffers -net_name eco_long_net_$long_buffers
    puts [format "eco: net %s over the slew limit, a buffer at %.1f %.1f um for its %d far loads" $net_name $x $y [llength $far]]
}
report_timing_state "after $long_buffers buffers on long nets"
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
report_timing_state "after setup repair"
repair_timing -hold -hold_margin $eco_hold_margin
report_timing_state "after hold repair"

# A cell that kept its master or only took another VT view (same size and pins) stays where it is.
set locked {}
set vt_suffix {_ASAP7_75t_(R|L|SL)$}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set master_before [lindex [dict get $cells_before $name] 0]
    if {[regsub $vt_suffix $master_before {}] ne [regsub $vt_suffix [[$inst getMaster] getName] {}]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# In the seventeenth run's narrow outline one new buffer found no site with every other cell locked
# (DPL-0036). The legalizer then runs again with every cell free, and each cell it moves has its nets routed
# again below.
if {[catch {detailed_placement} message]} {
    puts "eco: detailed placement with the unchanged cells locked stopped ($message), so it runs again with every cell free"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set locked {}
    detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# A net is routed again when it is new, when its pin count changed, or when it joins an added, resized or moved
# cell. The list of changed cells is kept in the stage's reports.
set changed_cells {}
set report [open $::env(REPORTS_DIR)/6_0_eco_changes.txt w]
puts $report "# cells that the routed repair added, resized or moved (name, master before -> after, x y before -> after, um)"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    # A VT swap in place (same size, pins and metal) keeps its wires.
    if {[dict exists $cells_before $name]} {
        set before [dict get $cells_before $name]
        if {[lrange $before 1 end] eq [lrange $now 1 end] &&
            [regsub $vt_suffix [lindex $before 0] {}] eq [regsub $vt_suffix [lindex $now 0] {}]} {
            puts $report "[$inst getName] [lindex $before 0] -> [lindex $now 0] in place, wires kept"
            continue
        }
    }
    lappend changed_cells $inst
    set before [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : {new - - -}}]
    puts $report [format "%s %s -> %s %s %s -> %.3f %.3f" $name [lindex $before 0] [lindex $now 0] \
        [expr {[lindex $before 1] eq "-" ? "-" : [ord::dbu_to_microns [lindex $before 1]]}] \
        [expr {[lindex $before 2] eq "-" ? "-" : [ord::dbu_to_microns [lindex $before 2]]}] \
        [ord::dbu_to_microns [lindex $now 1]] [ord::dbu_to_microns [lindex $now 2]]]
}
close $report

proc net_to_route {net} {
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} return
    set name [$net getName]
    if {[dict exists $::nets_to_route $name]} return
    dict set ::nets_to_route $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    grt::add_net_to_route $net
}

set nets_to_route [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] { net_to_route [$iterm getNet] }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        net_to_route $net
    }
}
puts "eco: [llength $changed_cells] cells added, resized or moved, [dict size $nets_to_route] nets to route again"

# ROUTE OF THE LISTED NETS
# Only they are routed globally: every other net keeps the guides that its wires were routed in. The detailed
# route then starts from the guides with every signal and clock wire removed. With the other wires in place it
# stopped in the tenth run on pins of rerouted nets that untouched wires had left without access point
# (DRT-1231), and a second route in the same session after such a stop ended with 617 and 1,645 markers, so
# the router's state does not survive a stop (runs/routed_tenth.rst). A route that stops, or that ends with
# markers, leaves the stage with the database as its VT swaps left it, every wire in place.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $flag $::env($variable) }
}
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
set unguided 0
dict for {name net} $nets_to_route {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unguided }
}
if {$unguided} { error "eco: $unguided of the nets to route have no guides after the global route" }
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} { error "eco: routed net [$net getName] has no guides" }
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
puts "eco: the wires of $unwired more nets removed, every guide kept"
if {[catch {detailed_route {*}$route_args} message]} {
    keep_swapped_database "the detailed route stopped on $message"
}
set drc_file $::env(REPORTS_DIR)/6_0_eco_drc.rpt
if {![file exists $drc_file]} { error "eco: the detailed route wrote no marker report $drc_file" }
set report [open $drc_file]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers} { keep_swapped_database "the detailed route ended with $markers markers" }
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The stage's own figures on a new extraction of the block as written. The final report extracts again for
# sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
read_extraction $::env(RESULTS_DIR)/6_0_eco_after.spef
report_timing_state after
lassign [clock_slews_at_tt $block $typical] worst_pin worst_slew drivers
puts [format "eco: after, worst clock pin slew at TT %.2f ps (%s)" $worst_slew $worst_pin]
report_check_types -max_slew -max_capacitance -violators
