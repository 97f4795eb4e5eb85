read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc centre {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Short names for the macros: the eight data banks, the two header banks and the chain macro.
proc macro_label {name} {
    if {[regexp {bank\\\[(\d+)\\\]\.u_bank\.} $name - index]} { return "bank $index" }
    if {[regexp {bank\\\[(\d+)\\\]\.u_header\.} $name - index]} { return "header $index" }
    if {[regexp {u_chain\.} $name]} { return "chain" }
    return [lindex [split $name .] end-1]
}

# Signal pin centres and layers by edge. A pin is a few tens of nanometres wide, below a pixel, so each gets
# a marker outside the die, and each row a caption: its count, its edge and its layers.
set pins [dict create south {} east {} north {} west {}]
set layers [dict create south {} east {} north {} west {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge west
    }
    dict lappend pins $edge [centre $box]
    dict lappend layers $edge [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
# Spare groups (flow/spare_cells.tcl), one marker at the centre of each.
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {![dict exists $spare_groups $group]} { dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign [dict get $spare_groups $group] x0 y0 x1 y1
    dict set spare_groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

proc caption {edge} {
    return [list [llength [dict get $::pins $edge]] "$edge pins" [join [lsort -unique [dict get $::layers $edge]] /]]
}

# The placement of the routed database: cells, macros and pins, without wires, supply straps or fill. Every
# routing layer is nearly full at this scale and would hide the macros and channels. About 1,000 pixels
# across.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M4" visible true
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [centre [$inst getBBox]] x y
        gui::add_label $x $y [macro_label [$inst getName]] center black 10
    }
    foreach pin [dict get $pins south] {
        gui::add_label [lindex $pin 0] -0.3 "\u25b2" "top center" yellow 8
    }
    foreach pin [dict get $pins east] {
        gui::add_label [expr {$die_width + 0.3}] [lindex $pin 1] "\u25c0" "left center" yellow 8
    }
    foreach pin [dict get $pins north] {
        gui::add_label [lindex $pin 0] [expr {$die_height + 0.3}] "\u25bc" "bottom center" yellow 8
    }
    foreach pin [dict get $pins west] {
        gui::add_label -0.3 [lindex $pin 1] "\u25b6" "right center" yellow 8
    }
    if {[llength [dict get $pins south]]} {
        lassign [caption south] count name layer
        gui::add_label [expr {$die_width / 2}] -3.5 "$count $name, $layer" "top center" yellow 12
    }
    # A label is one line, so the east caption is three, the one below the other.
    if {[llength [dict get $pins east]]} {
        set y [expr {$die_height / 2 + 4}]
        foreach text [caption east] {
            gui::add_label [expr {$die_width + 3.5}] $y $text "left center" yellow 12
            set y [expr {$y - 4}]
        }
    }
    dict for {group box} $spare_groups {
        lassign $box x0 y0 x1 y1
        gui::add_label [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] \
            "\u25a0" center magenta 9
    }
    if {[dict size $spare_groups]} {
        gui::add_label [expr {$die_width - 4}] -8.5 "\u25a0 [dict size $spare_groups] spare groups" "right center" magenta 12
    }
    gui::add_ruler 4 -8.5 24 -8.5 "scale (um)" scale
    # The die with room for the markers, captions and scale, 1,000 pixels across.
    set area [list -3 -11 [expr {$die_width + 25}] [expr {$die_height + 3}]]
    save_image -area $area -resolution [expr {($die_width + 28) / 1000.0}] $::env(PICTURE).png
} false
