# Clock arrival queries, on propagated clocks

# Keep registers at ports this close to the mean arrival
set port_skew_ps 30

# Return the clock pins of the registers that capture from an input port or
# launch to an output port, as sign-off finds them in the functional mode.
# The flow leaves scan enable free, so the scan ports are left out here.
proc port_register_pins {} {
    set inputs [lmap port [all_inputs -no_clocks] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
    set outputs [lmap port [all_outputs] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
    set found {}
    set ends [find_timing_paths -from $inputs -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {[$end is_path_delay] || ![$end is_check]} continue
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name $pin] 1
    }
    return [dict keys $found]
}

# Return {pin {corner ps}} for every register clock pin, macros included, and
# {corner ps} of the registers' mean, macros left out as sign-off does
proc clock_arrivals {clock} {
    set macros [::clock_arrival::macros]
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] [get_name [get_clocks $clock]]] {
        dict set arrivals [get_full_name $pin] [dict map {corner seconds} $corners { expr {$seconds * 1e12} }]
    }
    set sums {}
    dict for {pin corners} $arrivals {
        set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        if {$master in $macros} continue
        dict for {corner time} $corners { dict lappend sums $corner $time }
    }
    set means [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
    return [list $arrivals $means]
}

# Write the port registers' offsets from the mean arrival, worst first, and
# print the worst at each corner
proc report_port_skew {path} {
    lassign [clock_arrivals clk] arrivals means
    set macros [::clock_arrival::macros]
    set rows {}
    foreach pin [port_register_pins] {
        if {![dict exists $arrivals $pin]} continue
        if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $macros} continue
        set offsets [dict map {corner time} [dict get $arrivals $pin] { expr {$time - [dict get $means $corner]} }]
        set worst [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
        lappend rows [list $worst $pin $offsets]
    }
    set handle [open $path w]
    puts $handle [format "%-60s %s" "port register" [join [lmap {corner mean} $means { format "%s (mean %.1f)" $corner $mean }] "  "]]
    set over 0
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row worst pin offsets
        if {$worst > $::port_skew_ps} { incr over }
        puts $handle [format "%-60s %s" $pin [join [lmap value [dict values $offsets] { format "%+8.1f" $value }] "  "]]
    }
    close $handle
    puts [format "Port registers: %d, %d over %d ps from the mean; worst %.1f ps at %s" \
        [llength $rows] $over $::port_skew_ps {*}[lrange [lindex [lsort -real -decreasing -index 0 $rows] 0] 0 1]]
    return $over
}

# Tell whether a clock gate drives an instance's clock, through buffers
proc behind_gate {inst} {
    set net [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Return the mean arrival at the slow corner of the registers that a clock
# gate follows, and of the others, in ps
proc gated_means {} {
    lassign [clock_arrivals clk] arrivals means
    set macros [::clock_arrival::macros]
    set sums {gated 0.0 ungated 0.0}
    set counts {gated 0 ungated 0}
    dict for {pin corners} $arrivals {
        set inst [get_cells -of_objects [get_pins $pin]]
        if {[get_property $inst ref_name] in $macros} continue
        set group [expr {[behind_gate $inst] ? "gated" : "ungated"}]
        dict set sums $group [expr {[dict get $sums $group] + [dict get $corners slow]}]
        dict incr counts $group
    }
    return [list [expr {[dict get $sums gated] / [dict get $counts gated]}] [expr {[dict get $sums ungated] / [dict get $counts ungated]}]]
}
