set block [ord::get_db_block]
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set north [ord::dbu_to_microns [$core yMax]]

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# Macros start on the placement site grid, at or east of the given x. Returns the macro's east edge.
proc place_on_sites {name x y orientation west} {
    set x [expr {$west + 0.054 * ceil(($x - $west) / 0.054 - 1e-6)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
}

# DATA BANK ROW
# Banks 0 to 7 run west to east along the north edge in facing pairs. MY puts the pins of the first bank of
# a pair on its east side, across a shared channel from the pins of the R0 bank.
set banks [macros_of $block fakeram_256x128]
if {[llength $banks] != 8} { error "expected 8 fakeram_256x128, found [llength $banks]" }
set bank_bottom [expr {$north - 84.0}]
set channel 7.0
set x $west
foreach {first second} $banks {
    set x [place_on_sites $first $x $bank_bottom MY $west]
    set x [place_on_sites $second [expr {$x + $channel}] $bank_bottom R0 $west]
}
set row_end $x

# HEADER AND CHAIN COLUMN
# The header banks and the chain memory stack at the east end of the row with their pins facing east,
# towards the control logic. The chain memory is narrower, so its pin edge is lined up with the others.
# Each macro's lowest pin (rd_out[0]) lies 48 nm above its edge, and its M4 wire then broke the spacing to
# the abutting macro below (two router markers at the column's pin edge): the macros stand 1.08 um apart.
set headers [macros_of $block fakeram7_128x64]
set chain [macros_of $block fakeram7_256x32]
if {[llength $headers] != 2 || [llength $chain] != 1} { error "expected 2 fakeram7_128x64 and 1 fakeram7_256x32" }
set stack_gap 1.08
set y [expr {$north + $stack_gap}]
foreach header $headers {
    set y [expr {$y - $stack_gap - 21.6}]
    set column_east [place_on_sites $header $row_end $y MY $west]
}
place_on_sites [lindex $chain 0] [expr {$column_east - 8.36}] [expr {$y - $stack_gap - 42.0}] MY $west
