# POCKET WEST OF THE CHAIN MEMORY
# The chain memory is narrower than the header column above it (flow/macros.tcl), so an 8.4 um wide pocket
# stays between the last data bank and the chain memory, 39.7 um deep and open only to the south. No SRAM pin
# faces it: the last bank's pins face west and the chain memory's east. In the eighth run the placer filled it,
# staging words among the cells, whose clock gate clones and tree buffers were legalized partly inside it and
# partly east of the column, 16 um away round the chain memory. Those leaves gave the eighth run's clock slew
# misses (up to 144.6 ps at SS) and its worst signal slew (472 ps behind a clone's output).
# The pocket's row segments are taken out with their tap and end cells after tap insertion, so that no cell
# can be placed there. A placement blockage in their place would leave the tap cells inside it, which the
# detailed placer's row check refuses.
set block [ord::get_db_block]

proc macros_of_master {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

set banks [macros_of_master $block fakeram_256x128]
set headers [macros_of_master $block fakeram7_128x64]
set chain [macros_of_master $block fakeram7_256x32]
if {[llength $banks] != 8 || [llength $headers] != 2 || [llength $chain] != 1} { error "pocket: unexpected macros" }
set last_bank [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] xMax] - [[$b getBBox] xMax]} }}} $banks] end]
set lower_header [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $headers] 0]
set west [[$last_bank getBBox] xMax]
set east [[[lindex $chain 0] getBBox] xMin]
set south [[$last_bank getBBox] yMin]
set north [[$lower_header getBBox] yMin]
if {$east <= $west || $north <= $south} { error "pocket: no pocket between [$last_bank getName] and the chain memory" }

set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $west || [$box xMax] > $east || [$box yMin] < $south || [$box yMax] > $north} continue
    odb::dbRow_destroy $row
    incr rows
}
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $west || [$box xMax] > $east || [$box yMin] < $south || [$box yMax] > $north} continue
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
        error "pocket: [$inst getName] ([[$inst getMaster] getName]) stands in the pocket"
    }
    odb::dbInst_destroy $inst
    incr cells
}
if {$rows == 0} { error "pocket: no row segment inside the pocket" }
puts [format "pocket: %d row segments and %d tap cells taken out of %.3f %.3f %.3f %.3f" $rows $cells \
    [ord::dbu_to_microns $west] [ord::dbu_to_microns $south] [ord::dbu_to_microns $east] [ord::dbu_to_microns $north]]
