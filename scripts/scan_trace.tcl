set db_file $::env(SCAN_DB)
set out_dir $::env(SCAN_OUT)
if {![file exists $db_file]} {
    puts "SCAN FAIL: no database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

# The cell that drives a net, as {port NAME} or {cell ITERM}, or {} when nothing does.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {}
}

# CHAIN TRACE
# Each chain is followed back from scan_out through buffers and inverters to its scan_in. The length is the
# number of scan flops passed, the parity that of the flops and inverters, since a scan flop drives QN only.
# A chain that cannot be traced gets -1 for both.
# Spare flops (spare_ prefix) are not scanned: their scan pins are tied until a change puts them to use.
set scan_flops [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    if {[string match {spare_*} [$inst getName]]} {
        incr spare_flops
        continue
    }
    dict set scan_flops [$inst getName] 0
}
set step_limit [expr {[llength [$block getInsts]] + 1}]

set table [open $out_dir/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm $port]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set parity 0
    set problem ""
    set where $port
    set steps 0
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "$where is not connected"
            break
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            if {$driver ne "scan_in\[$chain\]"} { set problem "the chain reaches port $driver" }
            break
        }
        if {$kind eq ""} {
            set problem "net [$net getName] at $where has no driver"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[string match {SDF*} $master] && $pin eq "QN"} {
            if {![dict exists $scan_flops [$inst getName]]} {
                set problem "the chain passes the spare flop [$inst getName]"
                break
            }
            if {[dict get $scan_flops [$inst getName]] != 0} {
                set problem "[$inst getName] is passed twice"
                break
            }
            dict set scan_flops [$inst getName] [expr {$chain + 1}]
            incr length
            set parity [expr {1 - $parity}]
            set where "SI of [$inst getName]"
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set where "A of [$inst getName]"
            set net [[$inst findITerm A] getNet]
        } elseif {[string match {INV*} $master]} {
            set parity [expr {1 - $parity}]
            set where "A of [$inst getName]"
            set net [[$inst findITerm A] getNet]
        } else {
            set problem "the chain passes [$inst getName] ($master pin $pin)"
        }
        if {[incr steps] > $step_limit} { set problem "the chain loops" }
    }
    if {$problem eq ""} {
        puts $table "$chain $length $parity"
        puts "Scan trace: chain $chain has $length flops, parity $parity"
    } else {
        puts $table "$chain -1 -1"
        puts "SCAN FAIL chain $chain: $problem"
    }
}
close $table

# COVERAGE
set off_chain {}
dict for {name chain} $scan_flops {
    if {$chain == 0} { lappend off_chain $name }
}
puts "Scan trace: [dict size $scan_flops] scan flops, [llength $off_chain] on no chain, $spare_flops spare flops not scanned"
foreach name [lrange $off_chain 0 9] {
    puts "SCAN FAIL $name is on no chain"
}

# NETLIST
# Physical-only cells have no function and no model, so the netlist leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "Scan trace: netlist written without [join $physical {, }]"
