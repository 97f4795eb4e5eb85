set failures 0

proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc refuse {message} {
    puts "CLOCK REPORT FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# LIBERTY BY CORNER
set corners [setting CORNERS]
foreach corner {slow fast} {
    if {$corner ni $corners} { refuse "corner $corner is not in CORNERS ($corners)" }
}
define_corners {*}$corners
foreach corner $corners {
    set files [setting [string toupper $corner]_LIB_FILES]
    if {![llength $files]} { refuse "no Liberty files for the $corner corner" }
    foreach file $files {
        if {![file exists $file]} { refuse "missing Liberty file $file" }
        read_liberty -corner $corner $file
    }
}

# DESIGN AND CONSTRAINTS
set db_file [setting CLOCK_DB]
if {$db_file eq "" || ![file exists $db_file]} { refuse "no database '$db_file' (CLOCK_DB)" }
read_db $db_file
source [setting PLATFORM_DIR]/setRC.tcl
if {[setting CLOCK_WIRE_LAYER] ne ""} { set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER] }
unset -nocomplain ::env(TILE_CACHE_SCAN_FREE)
set sdc [setting CLOCK_SDC]
if {$sdc eq "" || ![file exists $sdc]} { refuse "no constraints '$sdc' (CLOCK_SDC)" }
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
set spef [setting SPEF]
if {$spef ne ""} {
    if {![file exists $spef]} { refuse "missing SPEF $spef" }
    foreach corner $corners { read_spef -corner $corner $spef }
    set parasitics "SPEF $spef"
} else {
    set parasitics [setting PARASITICS placement]
    switch $parasitics {
        placement { estimate_parasitics -placement }
        global_route {
            if {![grt::have_routes]} { refuse "PARASITICS=global_route, but $db_file holds no global route" }
            estimate_parasitics -global_routing
        }
        default { refuse "PARASITICS is '$parasitics', not placement or global_route" }
    }
    set parasitics "estimated from $parasitics"
}
puts "database $db_file, parasitics $parasitics, clock wires [setting CLOCK_WIRE_LAYER {of the platform}], corners $corners"
set block [ord::get_db_block]

# CLOCK TREE
# Before the tree is built the clock port drives the registers and clock gates itself. Propagated
# arrivals on that net are meaningless, so the report stops.
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { refuse "clock $name has [llength $sources] sources" }
    set bterm [$block findBTerm [get_name [lindex $sources 0]]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { refuse "clock $name has no port net" }
    set direct 0
    set buffers 0
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { incr buffers } else { incr direct }
    }
    if {$direct || !$buffers} {
        refuse "no clock tree on $name: its port net drives $direct cell pins other than buffers and $buffers buffers"
    }
}
if {[lsort $clocks] ne {clk hclk}} { refuse "the constraints define the clocks $clocks, not clk and hclk" }

# CLOCK ARRIVALS
# The insertion delay at a pin is the rising clock's arrival, halfway between its early and late values,
# so that the symmetric derates cancel. Arrivals are in ps, as {clock {corner ps}}. The tags are OpenSTA's
# own text: if their form changes, a pin is left without an arrival and the report stops.
sta::find_timing
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $clock $corner $side]
            if {![dict exists $found $key]} {
                dict set found $key $time
            } else {
                dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
            }
        }
        $paths finish
    }
    set result {}
    dict for {key time} $found {
        lassign $key clock corner side
        if {$side ne "min" || ![dict exists $found [list $clock $corner max]]} continue
        dict set result $clock $corner [expr {($time + [dict get $found [list $clock $corner max]]) / 2.0}]
    }
    return $result
}

proc pin_arrival {pin clock corner} {
    set times [arrivals $pin]
    if {![dict exists $times $clock $corner]} { refuse "no $clock arrival at [get_full_name $pin] at the $corner corner" }
    return [dict get $times $clock $corner]
}

# The clock of an input port's delay, from the tags of its arrivals.
proc port_clock {port} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } [$path tag] -> clock]} { lappend found $clock }
        }
        $paths finish
    }
    return [lsort -unique $found]
}

# REGISTERS BY CLOCK
# Macros are registers to the timer, but their clock pins are reported apart.
set registers {}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match fakeram* [[[$pin instance] cell] name]]} continue
        dict set registers $clock [get_full_name [$pin instance]] $pin
    }
    if {![dict exists $registers $clock]} { refuse "no registers on $clock" }
}

# PORT REGISTERS
# Inputs are traced forward to register data pins, and outputs back to register clock pins, through the
# arcs that the constraints leave enabled. The held test pins reach nothing.
set clock_ports [lmap clock $clocks { get_name [lindex [get_property [get_clocks $clock] sources] 0] }]
set port_registers [dict create]
set port_of [dict create]
set crossings 0

proc add_port_registers {clock port pins} {
    foreach pin $pins {
        set inst [get_full_name [$pin instance]]
        if {[dict exists $::registers $clock $inst]} {
            dict set ::port_registers $clock $inst [dict get $::registers $clock $inst]
            if {![dict exists $::port_of $inst]} { dict set ::port_of $inst $port }
        } elseif {[dict exists $::registers [lsearch -inline -not $::clocks $clock] $inst]} {
            incr ::crossings
        }
    }
}

foreach port [all_inputs] {
    if {[get_name $port] in $clock_ports} continue
    set clock [port_clock $port]
    if {[llength $clock] != 1} continue
    set pins {}
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin lib_pin_name] in {D SI}} { lappend pins $pin }
    }
    add_port_registers $clock [get_name $port] $pins
}

foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_property $path endpoint]
    set clock [get_property [get_property $path endpoint_clock] name]
    add_port_registers $clock [get_full_name $port] [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
}

foreach clock $clocks {
    if {![dict exists $port_registers $clock]} { refuse "no port registers on $clock" }
}

# SRAM CLOCK PINS
set srams {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet [$inst getName]/clk]
    if {![llength $pin]} { refuse "[$inst getName] has no clk pin" }
    lappend srams [list [string map {\\ {}} [$inst getName]] $pin]
}
if {[llength $srams] != 11} { refuse "found [llength $srams] SRAM clock pins, not 11" }

# FIGURES BY CORNER AND CLOCK
set csv_file [setting CLOCK_CSV]
if {$csv_file eq ""} { refuse "CLOCK_CSV is not set" }
file mkdir [file dirname $csv_file]
set csv [open $csv_file w]
puts $csv "corner,clock,group,instance,pins,mean_ps,min_ps,max_ps,spread_ps,worst_from_mean_ps,offset_from_register_mean_ps,limit_ps,status"
set sram_limit 60.0
set register_means {}
foreach corner $corners {
    foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max(0.05 * $period, 30.0)}]
        foreach group {all_registers port_registers} {
            set pins [dict get [expr {$group eq "port_registers" ? $port_registers : $registers}] $clock]
            set times [dict map {inst pin} $pins { pin_arrival $pin $clock $corner }]
            set values [dict values $times]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set ranked [lsort -real -decreasing -index 1 [lmap {inst time} $times { list $inst [expr {abs($time - $mean)}] $time }]]
            lassign [lindex $ranked 0] worst_inst worst
            if {$group eq "all_registers"} {
                set register_mean $mean
                dict set register_means $clock $corner $mean
                set status info
                set limit_text ""
            } else {
                set status [expr {$worst <= $limit ? "pass" : "fail"}]
                set limit_text [format %.1f $limit]
            }
            set offset [expr {$mean - $register_mean}]
            puts [format "%-4s %-4s %-14s %5d pins  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f  worst from mean %5.1f ps%s" \
                $corner $clock $group [llength $values] $mean $low $high [expr {$high - $low}] $worst \
                [expr {$status eq "info" ? "" : [format " (limit %.1f, %s)" $limit $status]}]]
            if {$group eq "port_registers"} {
                puts [format "%-4s %-4s port registers' mean is %+.1f ps from all registers' mean" $corner $clock $offset]
                foreach entry [lrange $ranked 0 4] {
                    lassign $entry inst distance time
                    puts [format "%-4s %-4s   %-56s %-14s %6.1f ps, %+6.1f from the mean" $corner $clock $inst \
                        [dict get $port_of $inst] $time [expr {$time - $mean}]]
                }
            }
            if {$status eq "fail"} {
                fail [format "%s %s port register %s is %.1f ps from the port registers' mean, limit %.1f ps" \
                    $corner $clock $worst_inst $worst $limit]
            }
            puts $csv [join [list $corner $clock $group "" [llength $values] [format %.1f $mean] [format %.1f $low] \
                [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f $worst] [format %.1f $offset] \
                $limit_text $status] ,]
        }
    }

    # The SRAM target is a design target of the block, not a limit of the specification.
    foreach entry $srams {
        lassign $entry name pin
        set times [arrivals $pin]
        if {[dict size $times] != 1} { refuse "$name/clk is reached by [dict size $times] clocks" }
        set clock [lindex [dict keys $times] 0]
        if {![dict exists $times $clock $corner]} { refuse "no arrival at $name/clk at the $corner corner" }
        set arrival [dict get $times $clock $corner]
        set offset [expr {$arrival - [dict get $register_means $clock $corner]}]
        set status [expr {abs($offset) <= $sram_limit ? "pass" : "fail"}]
        puts [format "%-4s %-4s sram %-38s arrival %6.1f  offset %+6.1f ps (design target %.0f, %s)" \
            $corner $clock $name $arrival $offset $sram_limit $status]
        if {$status eq "fail"} {
            fail [format "%s %s/clk is %+.1f ps from the %s registers' mean, design target %.0f ps" \
                $corner $name $offset $clock $sram_limit]
        }
        puts $csv [join [list $corner $clock sram $name 1 [format %.1f $arrival] "" "" "" "" [format %.1f $offset] \
            [format %.1f $sram_limit] $status] ,]
    }
}
close $csv

puts "port registers: [join [lmap clock $clocks { format "%s %d" $clock [dict size [dict get $port_registers $clock]] }] {, }];\
    register pins reached from a port of the other clock: $crossings"
puts "limits: port registers within 5% of the period or 30 ps of their mean, whichever is more (specification);\
    SRAM clock pins within $sram_limit ps of all registers' mean (design target of the block)"
puts "figures: $csv_file"
if {$failures} {
    puts "CLOCK REPORT FAIL: $failures problems"
    exit 1
}
puts "CLOCK REPORT PASS: port registers and SRAM clock pins within their limits at [join $corners { and }]"
