# LATE PORT REGISTER
# The flop that drives hd_data[0] gets a chain of four buffers in front of its clock pin, which puts it
# about 90 ps behind the other port registers at the slow corner.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(CTS_DB)
set block [[$database getChip] getBlock]

set net [[$block findBTerm {hd_data[0]}] getNet]
set flop ""
while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no cell drives [$net getName]" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        set flop $driver
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
    } else {
        error "hd_data\[0\] is driven through $master"
    }
}

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "late_clock_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
odb::write_db $database $::env(BAD_DIR)/late_register.odb
set names [open $::env(BAD_DIR)/late_register.txt w]
puts $names [string map {\\ {}} [$flop getName]]
close $names
puts "[$flop getName] clocked through four more buffers"
