# ECO TOUCH-UP: VT SWAPS ON THE REPAIRED, ROUTED DATABASE
# The ECO stage (flow/eco.tcl) writes its database before it extracts the new wires: a database written after
# the extractor lost M2 shapes in its GDS. The swaps that its new wires call for are therefore made here, in a
# session of their own, on that database and its extraction, with the same rules as the stage's first swaps.
# A VT swap moves no wire, so the extraction still holds and no route follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# EXTRACTED TIMING
# Timing takes the ECO stage's extraction of the database it wrote, read once for each corner.
source [file join [file dirname [info script]] final_rc.tcl]
set_propagated_clock [all_clocks]

proc report_timing_state {stage} {
    puts [format "eco_vt: %s, setup %.1f ps (total %.1f ns) at slow, hold %.1f ps at slow and %.1f ps at fast" $stage \
        [sta::worst_slack -max -corner slow] [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    puts [format "eco_vt: %s, %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# Each loaded corner reads the same extraction.
proc read_extraction {file} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $file }
}
read_extraction $::env(RESULTS_DIR)/6_0_eco_after.spef
report_timing_state before

# VT SWAP ON FAILING PATHS
# ASAP7's RVT, LVT and SLVT views of a cell have the same size, pins and metal and differ only in their
# implant layers, so a cell takes its SLVT twin without a move or a new wire. Clock gates and tree cells keep
# their views, so that the tree does not change; clock gates whose enables miss setup follow below, one at a
# time.
set hold_margin 10.0
set slvt_limit 0.30
# Paths under this setup slack (ps) count as failing here, so that the swaps leave a little room.
set swap_slack 2.0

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

# A path's pins from its clock source to its endpoint: this OpenROAD lists them from the endpoint back
# (flow/eco.tcl).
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
        -endpoint_path_count 1 -slack_max $swap_slack] {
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
        puts [format "eco_vt: round %d taken back, hold %.1f ps after its %d swaps, %.1f ps before" $round \
            $hold_after $swapped $hold_before]
        break
    }
    incr swapped_total $swapped
    lassign [slvt_count $block] slvt cells
    puts [format "eco_vt: round %d, %d cells on failing paths (%d endpoints), %d to SLVT, setup %.1f ps (total %.1f ns), SLVT %.2f%%" \
        $round [dict size $candidates] $endpoints $swapped [sta::worst_slack -max -corner slow] \
        [expr {[sta::total_negative_slack -max -corner slow] / 1000.0}] [expr {100.0 * $slvt / $cells}]]
    if {$swapped == 0} break
    if {$slvt > $slvt_limit * $cells} { error "eco_vt: SLVT share above [expr {100 * $slvt_limit}]%" }
}
puts "eco_vt: $swapped_total cells to SLVT, [dict size $kept_for_hold] kept for their hold slack"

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
        puts [format "eco_vt: clock gate %s not to %s, hold %.1f ps after the swap" [$db_inst getName] $twin $hold_after]
    }
    if {$taken eq ""} {
        replace_cell $inst $master
        continue
    }
    incr gates_swapped
}
report_timing_state "after [dict size $gate_ends] failing clock gates, $gates_swapped to SLVT or LVT"

# DRIVERS OF NETS OVER THE SLEW LIMIT
# In the sixteenth run the ECO stage's own extraction already read 10 (full) and 13 (narrow) pins up to 8 ps
# over the 320 ps limit, which sign-off then failed (runs/routed_sixteenth.rst). The driver of such a net takes
# its faster view (RVT to LVT, LVT to SLVT), which has the same metal and a stronger output. The swaps of a
# round are taken back whole if the worst hold slack at SS or FF falls below zero and below what it was.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![string match {*VIOLATED*} $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
            error "eco_vt: unread slew report line '$line'"
        }
        lappend pins $name
    }
    return $pins
}

set sped_for_slew [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators] {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} { error "eco_vt: no pin $name" }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [$driver instance]
            set db_inst [sta::sta_to_db_inst $inst]
            set master [[$db_inst getMaster] getName]
            if {[string match {ICG*} $master] || [clock_driver $db_inst] || [$db_inst isDoNotTouch]} continue
            if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} continue
            if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
            dict set drivers [get_full_name $inst] [list $inst $master $twin]
        }
    }
    if {![dict size $drivers]} break

    set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    dict for {name entry} $drivers {
        lassign $entry inst master twin
        if {![replace_cell $inst $twin]} { dict unset drivers $name }
    }
    if {![dict size $drivers]} break
    set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    if {$hold_after < 0 && $hold_after < $hold_before - 0.05} {
        dict for {name entry} $drivers {
            lassign $entry inst master twin
            replace_cell $inst $master
        }
        puts [format "eco_vt: slew round %d taken back, hold %.1f ps after its %d swaps" $round $hold_after [dict size $drivers]]
        break
    }
    dict for {name entry} $drivers { dict set sped_for_slew $name 1 }
    puts [format "eco_vt: slew round %d, %d drivers to a faster view, %d slew violations left" $round \
        [dict size $drivers] [sta::max_slew_violation_count]]
}
puts "eco_vt: [dict size $sped_for_slew] drivers sped up for slew"

# VT SWAP ON HOLD PATHS
# The same swap the other way: cells on hold paths with setup room take their RVT view, which is slower,
# again without a move or a new wire. Paths under hold_target count, since sign-off read a scan input path
# 4.8 ps worse than this extraction in the sixteenth run. A driver sped up for slew keeps its view.
set setup_margin 30.0
set hold_target 5.0
set slowed_total 0
for {set round 1} {$round <= 4} {incr round} {
    set on_paths [dict create]
    foreach corner {fast slow} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $hold_target] {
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
        if {[string match {ICG*} $master] || [clock_driver $db_inst] || [dict exists $sped_for_slew $name]} continue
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
        puts [format "eco_vt: hold round %d taken back, setup %.1f ps after its %d swaps, %.1f ps before" $round \
            $setup_after $slowed $setup_before]
        break
    }
    incr slowed_total $slowed
    puts [format "eco_vt: hold round %d, %d cells on failing hold paths, %d to RVT, hold %.1f ps at slow and %.1f ps at fast" \
        $round [dict size $on_paths] $slowed [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    if {$slowed == 0} break
}
puts "eco_vt: $slowed_total cells to RVT on hold paths"
report_timing_state after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
