set chain 3
set depth 100
set buffers 20

set database [odb::dbDatabase_create]
odb::read_db $database $::env(PLACED_DB)
set block [[$database getChip] getBlock]

# The scan flop that drives a net, through buffers.
proc previous_flop {net} {
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no cell drives [$net getName]" }
        if {[string match {SDF*} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

set flop [previous_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
for {set i 1} {$i < $depth} {incr i} {
    set flop [previous_flop [[$flop findITerm SI] getNet]]
}

# CLOCK BEHIND A BUFFER STRING
# The chain stays whole and must still pass, with one flop later on the clock than the flop before it.
set master [$database findMaster BUFx2_ASAP7_75t_R]
set previous [[$flop findITerm CLK] getNet]
for {set i 0} {$i < $buffers} {incr i} {
    set buffer [odb::dbInst_create $block $master deep_clock_buffer_$i]
    set net [odb::dbNet_create $block deep_clock_net_$i]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    set previous $net
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $previous
odb::write_db $database $::env(OUT_DIR)/deep_clock.odb
puts "chain $chain: clock of [$flop getName] behind $buffers buffers"
