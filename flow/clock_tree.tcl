# CLOCK WIRE ESTIMATE
# The tree's wires are estimated on M5, where its trunks run, not with the platform's average clock wire.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own, balanced apart from the registers, which clocks them well
# ahead of the bank interface registers. Their clock pins are taken off the net here and hung on the register
# tree after it is built.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} { error "clock_tree: [$inst getName] has no clk pin" }
    set net [$pin getNet]
    if {$net eq "NULL"} { error "clock_tree: [$inst getName] has no clock net" }
    lappend sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
if {[llength $sram_clock_pins] != 11} { error "clock_tree: expected 11 SRAM clock pins, found [llength $sram_clock_pins]" }
puts "clock_tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree"
