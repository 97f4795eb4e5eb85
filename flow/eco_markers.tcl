# ECO ROUTE CHECK: NETS WITH MARKERS AGAINST THE POWER GRID
# The router's count after its last pass can miss a patch that it adds at a wire's end: in the tenth run a
# min-area patch on a clock root's M4 wire ended 1 nm inside the end-of-line keep-out of a VDD via pad, with
# the router's count at zero (runs/routed_tenth.rst). The ECO stage's database is therefore checked once more
# in a session of its own, and each net with a marker against VDD or VSS loses its wires and is routed again
# with every other wire in place. The database is written only if that route ends clean, so a route that stops
# leaves the stage's database as it was. Markers between signal shapes are left to the router's own count,
# since this check cuts the block into tiles and marks signal shapes at their edges.
#
# With the other wires in place, the router can stop on a pin of a net that it was not asked to route, which it
# finds without access point (DRT-1231): a trial on the tenth run's database stopped so on a slot register's
# scan enable far from the marker. Such a net is named in the stage's list of nets to route as well, and the
# session ends without writing; make then starts a new session, since the router's state does not survive a
# stop, and each session routes the nets with markers and every net of the list.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

proc supply_marker_nets {category file} {
    file delete $file
    drt::check_drc -output_file $file -marker_name $category
    set names {}
    set markers 0
    if {![file exists $file]} { close [open $file w] }
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[string match {violation type:*} $line]} { incr markers }
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
        }
        if {"VDD" ni $nets && "VSS" ni $nets} continue
        foreach name $nets {
            if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
        }
    }
    close $report
    set category [[ord::get_db_block] findMarkerCategory $category]
    set counted [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {$counted != $markers} { error "eco_markers: $markers markers read from $file, $counted counted" }
    return $names
}

set names [supply_marker_nets eco_check_before $::env(REPORTS_DIR)/6_0_eco_check_before.rpt]
puts "eco_markers: [llength $names] nets with markers against the supply nets: $names"
if {![llength $names]} {
    puts "eco_markers: the database stays as the ECO stage wrote it"
    exit 0
}
set list_file $::env(RESULTS_DIR)/6_0_eco_markers_nets.txt
set retry_file $::env(RESULTS_DIR)/6_0_eco_markers_retry.txt
file delete $retry_file
if {[file exists $list_file]} {
    set list [open $list_file]
    foreach name [split [string trim [read $list]] \n] {
        if {$name ni $names} { lappend names $name }
    }
    close $list
}
puts "eco_markers: [llength $names] nets to route again: $names"

foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco_markers: no net $name in the check's report" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set drc_file $::env(REPORTS_DIR)/6_0_eco_markers_drc.rpt
set route_args [list -output_drc $drc_file -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $flag $::env($variable) }
}
if {[catch {detailed_route {*}$route_args} message]} {
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set log [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    set added {}
    foreach {match pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco_markers: no cell of pin $pin in $log_file" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_markers: no net on pin $pin" }
        set name [[$iterm getNet] getName]
        if {$name ni $names && $name ni $added} { lappend added $name }
    }
    if {![llength $added]} {
        puts "eco_markers: the route stopped on $message; the database stays as the ECO stage wrote it"
        exit 0
    }
    set list [open $list_file a]
    foreach name $added { puts $list $name }
    close $list
    close [open $retry_file w]
    puts "eco_markers: the route stopped on $message at a pin of $added, which the next session routes as well"
    exit 0
}
if {![file exists $drc_file]} { error "eco_markers: the detailed route wrote no marker report $drc_file" }
set report [open $drc_file]
set markers [regexp -all {violation type:} [read $report]]
close $report
if {$markers || ![design_is_routed] || [check_antennas]} {
    puts "eco_markers: the route ended with $markers markers or open nets or antenna violations; the database stays as the ECO stage wrote it"
    exit 0
}

set left [supply_marker_nets eco_check_after $::env(REPORTS_DIR)/6_0_eco_check_after.rpt]
puts "eco_markers: after the route, [llength $left] nets with markers against the supply nets: $left"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
