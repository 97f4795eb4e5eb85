proc load {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return $database
}

# MACRO FLIPPED
set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set bank {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} { set bank $inst; break }
}
if {$bank eq ""} { error "no MY data bank to flip" }
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
odb::write_db $database $::env(BAD_DIR)/macro_flipped.odb
puts "flipped [$bank getName] to R0"

# PIN MOVED
set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set bterm [$block findBTerm {wr_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {50 * [[$database getTech] getDbUnitsPerMicron]}]
set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus PLACED
odb::write_db $database $::env(BAD_DIR)/pin_moved.odb
puts "moved wr_data\[0\] 50 um east"

# CHAIN FORKED
# A flop's scan output also feeds the scan input two flops down its chain.
proc next_on_chain {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[string match {SDF*} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} { return $load }
    }
    return ""
}

set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set first ""
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    set second [next_on_chain $inst]
    if {$second eq ""} continue
    set third [next_on_chain $second]
    if {$third ne ""} { set first $inst; break }
}
if {$first eq ""} { error "no three flops in a row on a chain" }
set scan_input [$third findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]
odb::write_db $database $::env(BAD_DIR)/chain_forked.odb
puts "[$third getName] takes its scan input from [$first getName]"

# SPARE GROUP REMOVED
set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set removed 0
foreach net {spare_g00_lo spare_g00_hi} {
    if {[$block findNet $net] ne "NULL"} { [$block findNet $net] setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match {spare_g00_*} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} { error "no spare group spare_g00 to remove" }
odb::write_db $database $::env(BAD_DIR)/spare_removed.odb
puts "removed the $removed cells of spare_g00"

# SPARE CELL UNFIXED
set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set inst [$block findInst spare_g01_flop0]
if {$inst eq "NULL"} { error "no spare cell spare_g01_flop0 to unfix" }
$inst setPlacementStatus PLACED
odb::write_db $database $::env(BAD_DIR)/spare_unfixed.odb
puts "spare_g01_flop0 is PLACED"
