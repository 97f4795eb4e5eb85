set chain 3
set depth 100

proc load {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return $database
}

# The scan flop that drives a net, through buffers.
proc previous_flop {net} {
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no cell drives [$net getName]" }
        set master [[$driver getMaster] getName]
        if {[string match {SDF*} $master]} { return $driver }
        if {![regexp {^(BUF|HB)} $master]} { error "the chain passes $master" }
        set net [[$driver findITerm A] getNet]
    }
}

# The flop at the given depth from scan_out, counted in flops.
proc flop_at {block chain depth} {
    set flop [previous_flop [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    for {set i 1} {$i < $depth} {incr i} {
        set flop [previous_flop [[$flop findITerm SI] getNet]]
    }
    return $flop
}

# FLOP SKIPPED
set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set flop [flop_at $block $chain $depth]
set skipped [previous_flop [[$flop findITerm SI] getNet]]
set bypass [[$skipped findITerm SI] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $bypass
odb::write_db $database $::env(BAD_DIR)/flop_skipped.odb
puts "chain $chain: SI of [$flop getName] now skips [$skipped getName]"

# SCAN ENABLE OPEN
# The chain itself stays whole, so only the shift can find this one.
set database [load $::env(PLACED_DB)]
set block [[$database getChip] getBlock]
set flop [flop_at $block $chain $depth]
[$flop findITerm SE] disconnect
odb::write_db $database $::env(BAD_DIR)/enable_open.odb
puts "chain $chain: SE of [$flop getName] left open"
