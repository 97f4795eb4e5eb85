set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

# DATABASE
set db_file [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : ""}]
if {$db_file eq "" || ![file exists $db_file]} {
    puts "VT SHARE FAIL: no database '$db_file' (VT_DB)"
    exit 1
}
set database [odb::dbDatabase_create]
odb::read_db $database $db_file
set block [[$database getChip] getBlock]

# CELL COUNT BY THRESHOLD
# Fill and decap cells (CORE_SPACER), taps (CORE_WELLTAP) and macros carry no logic and are left out. Tie
# cells are counted. Any other class is refused, so that a new kind of cell is looked at before it counts.
set counts [dict create SL 0 L 0 R 0]
set left_out [dict create fill 0 tap 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} { dict incr left_out macro; continue }
    if {$type eq "CORE_SPACER"} { dict incr left_out fill; continue }
    if {$type eq "CORE_WELLTAP"} { dict incr left_out tap; continue }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        fail "[$inst getName] is a $type cell ([$master getName])"
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        fail "[$inst getName]: no threshold in the master name [$master getName]"
        continue
    }
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# SHARES
puts "database $db_file"
puts [format "left out: %d fill and decap, %d taps, %d macros" \
    [dict get $left_out fill] [dict get $left_out tap] [dict get $left_out macro]]
if {$total == 0} {
    puts "VT SHARE FAIL: no standard cells found"
    exit 1
}
set limit 35.0
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "%-5s %7d cells %6.2f%%" $label [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "total %7d cells" $total]
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} { fail [format "SLVT share %.2f%% is over the limit of %.0f%%" $share $limit] }

if {$failures} {
    puts [format "VT SHARE FAIL: SLVT %.2f%% of %d cells, limit %.0f%%, %d problems" $share $total $limit $failures]
    exit 1
}
puts [format "VT SHARE PASS: SLVT %.2f%% of %d cells, limit %.0f%%" $share $total $limit]
