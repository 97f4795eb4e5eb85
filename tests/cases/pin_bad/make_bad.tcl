# EAST PINS SWAPPED
# Two neighbouring east pins of the narrow outline trade places.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(NARROW_DB)
set block [[$database getChip] getBlock]
set shapes {}
foreach name {ahb_hsel {ahb_htrans[0]}} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no pin $name" }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend shapes [list $bterm $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach shape $shapes other [lreverse $shapes] {
    lassign $shape bterm pin
    lassign $other - - layer x0 y0 x1 y1
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
}
odb::write_db $database $::env(BAD_DIR)/east_swapped.odb
puts "swapped ahb_hsel and ahb_htrans\[0\] in the narrow outline"
