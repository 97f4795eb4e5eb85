# SPARE CELL GROUPS
# Groups of spare cells for metal-only changes, placed on a grid after tap insertion and fixed, so that
# placement, the tree, repair, routing and the ECO stage leave them where they are. The plan and its figures
# are in the floorplan part of the specification.
set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# GROUP MIX
# Cell, master and the tie net of its inputs. NAND inputs are tied high and all others low, so that a gate
# with one input freed passes that input and the tied inputs keep their non-controlling values.
set vt _ASAP7_75t_L
set group_cells {
    flop0 SDFHx1 lo
    flop1 SDFHx1 lo
    flop2 SDFHx1 lo
    ao0 AO22x1 lo
    ao1 AO22x1 lo
    ao2 AO22x1 lo
    ao3 AO22x1 lo
    nand0 NAND2x1 hi
    nand1 NAND2x1 hi
    nor0 NOR2x1 lo
    nor1 NOR2x1 lo
    inv0 INVx1 lo
    buf0 BUFx2 lo
    drive0 BUFx12f lo
    tielo TIELOx1 {}
    tiehi TIEHIx1 {}
}
set group_rows 3

# GRID
# The control region east of the last bank pair's west edge holds the register block, the release path and
# the halo engine's control, and gets the finer pitch. Pin rows along the south and east edges, the bank
# channels and their mouths, and the east strip of the full outline are kept clear.
set control_pitch {16.2 10.8}
set band_pitch {27.0 14.04}
set pin_row_depth 10.8
set channel_mouth 5.4

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
set east_limit [expr {$core_east - $pin_row_depth}]
if {$::env(OUTLINE) eq "full"} {
    set east_limit [expr {min($east_limit, 0.95 * [um [[$block getDieArea] xMax]])}]
}
set south_limit [expr {$core_south + $pin_row_depth}]

set banks {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks [lindex $keepouts end] }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] != 8} { error "spare_cells: expected 8 data banks, found [llength $banks]" }
set bank_bottom [lindex [lindex $banks 0] 1]
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set west [lindex $left 2]
    set east [lindex $right 0]
    if {$east - $west < 1.0} continue
    lappend keepouts [list [expr {$west - $channel_mouth}] [expr {$bank_bottom - $channel_mouth}] \
        [expr {$east + $channel_mouth}] $core_north]
}
set control_west [lindex [lindex $banks 6] 0]

# Group footprint: the cells packed into rows, widest first, each into the shortest row so far.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set row_widths [lrepeat $group_rows 0.0]
set packing {}
set by_width {}
foreach {name master tie} $group_cells {
    set lib_master [$db findMaster $master$vt]
    if {$lib_master eq "NULL"} { error "spare_cells: no master $master$vt" }
    lappend by_width [list $name $lib_master $tie [um [$lib_master getWidth]]]
}
foreach cell [lsort -real -decreasing -index 3 $by_width] {
    set row 0
    for {set index 1} {$index < $group_rows} {incr index} {
        if {[lindex $row_widths $index] < [lindex $row_widths $row]} { set row $index }
    }
    lappend packing [list {*}$cell $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 3]}]
}
set group_width [expr {[tcl::mathfunc::max {*}$row_widths] + 2 * $site_width}]
set group_height [expr {$group_rows * $row_height}]

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# The rows that start at y, or {} where a row is missing or does not span the group.
proc group_rows_at {rows_by_y y x0 x1 count row_height} {
    set found {}
    for {set index 0} {$index < $count} {incr index} {
        set key [format %.3f [expr {$y + $index * $row_height}]]
        if {![dict exists $rows_by_y $key]} { return {} }
        set match ""
        foreach row [dict get $rows_by_y $key] {
            set box [$row getBBox]
            if {[um [$box xMin]] <= $x0 && [um [$box xMax]] >= $x1} { set match $row }
        }
        if {$match eq ""} { return {} }
        lappend found $match
    }
    return $found
}

set rows_by_y [dict create]
foreach row [$block getRows] {
    dict lappend rows_by_y [format %.3f [um [[$row getBBox] yMin]]] $row
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend fixed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Grid points, west band first, then the control region, each in rows from the south.
set points {}
foreach {zone_west zone_east pitch} [list $core_west $control_west $band_pitch $control_west $east_limit $control_pitch] {
    lassign $pitch pitch_x pitch_y
    set columns [expr {int(($zone_east - $zone_west) / $pitch_x)}]
    set rows [expr {int(($core_north - $south_limit) / $pitch_y)}]
    set offset_x [expr {($zone_east - $zone_west - $columns * $pitch_x) / 2.0}]
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend points [list [expr {$zone_west + $offset_x + ($i + 0.5) * $pitch_x - $group_width / 2.0}] \
                [expr {$south_limit + ($j + 0.5) * $pitch_y - $group_height / 2.0}]]
        }
    }
}

# Each point moves onto the site grid and a row start, then east a site at a time, up to 2.7 um, until the
# group's rows exist and hold no fixed cell.
set groups {}
foreach point $points {
    lassign $point x y
    set y [expr {$core_south + $row_height * round(($y - $core_south) / $row_height)}]
    set x [expr {$core_west + $site_width * ceil(($x - $core_west) / $site_width)}]
    set placed 0
    for {set step 0} {$step <= 50 && !$placed} {incr step} {
        set x0 [expr {$x + $step * $site_width}]
        set box [list $x0 $y [expr {$x0 + $group_width}] [expr {$y + $group_height}]]
        if {[lindex $box 0] < $core_west || [lindex $box 2] > $east_limit || $y < $south_limit} break
        if {[overlaps $box $keepouts] || [overlaps $box $fixed]} continue
        set rows [group_rows_at $rows_by_y $y $x0 [lindex $box 2] $group_rows $row_height]
        if {![llength $rows]} continue
        lappend groups [list $x0 $y $rows]
        lappend fixed $box
        set placed 1
    }
}

# INSERTION
# Flops hang on the clock port's net, so the tree gives each a leaf like any ungated register, and a flop
# put to use changes no skew. They stay free of dont_touch, which would stop the tree builder from moving
# them onto a leaf. Gates and tie cells are dont_touch, so that no repair removes or resizes them.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spare_cells: the clk port has no net" }

# Global connections skip dont_touch cells, so the supplies are connected here, on the nets that the grid
# script will use.
set supplies [dict create]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
    dict set supplies $type $net
}
set index 0
foreach group $groups {
    lassign $group x y rows
    set prefix [format spare_g%02d $index]
    set tie_nets [dict create lo [odb::dbNet_create $block ${prefix}_lo] hi [odb::dbNet_create $block ${prefix}_hi]]
    foreach cell $packing {
        lassign $cell name master tie width row offset
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set grid_row [lindex $rows $row]
        $inst setOrient [$grid_row getOrient]
        $inst setLocation [dbu [expr {$x + $site_width + $offset}]] [[$grid_row getBBox] yMin]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                $iterm connect [dict get $supplies [$iterm getSigType]]
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$name eq "tielo" && $pin eq "L"} {
                $iterm connect [dict get $tie_nets lo]
            } elseif {$name eq "tiehi" && $pin eq "H"} {
                $iterm connect [dict get $tie_nets hi]
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_nets $tie]
            }
        }
        if {$master ne [$db findMaster SDFHx1$vt]} { $inst setDoNotTouch 1 }
    }
    dict for {tie net} $tie_nets { $net setDoNotTouch 1 }
    incr index
}
set cell_count [expr {$index * [llength $packing]}]
set area [expr {$index * [tcl::mathop::+ {*}[lmap cell $packing {lindex $cell 3}]] * $row_height}]
puts [format "spare_cells: %d groups of %d cells, %d cells, %.1f um2, group %.3f x %.3f um, %d grid points" \
    $index [llength $packing] $cell_count $area $group_width $group_height [llength $points]]
if {$index == 0} { error "spare_cells: no group found room" }
