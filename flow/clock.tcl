# Clock arrival queries, on propagated clocks

# Keep registers at ports this close to the mean arrival
set port_skew_ps 30

# Tree cells. Sign-off allows 60 ps of clock slew at typical; the flow aims
# at 36 ps at the slow corner, after the tree and again on the routed wires.
# Extraction read up to 74 ps at the slow corner (71 at typical) where the
# routed estimate had been held to 45 (run f2), so the aim is 60 / 1.65.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew_target_ps 36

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

# Return the drivers of clock pins that see over the given slew at the slow
# corner, in ps
proc slow_clock_drivers {limit_ps} {
    set scene [list [sta::find_scene slow]]
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 3] < $limit_ps} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            # A pin on the clock port's own net has no cell to mend
            puts "  [get_full_name $pin]: [format %.1f [[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 3]] ps, driven by the port"
            continue
        }
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
    return [dict keys $drivers]
}

# Split the load of a clock buffer between it and a copy beside it, by
# location, so that each drives half the pins over half the span
proc split_clock_net {buffer} {
    set block [ord::get_db_block]
    set name [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {[$box xMin] + [$box yMin]}]]
    }
    set half [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    # A buffer split before has copies already: number the next one
    set index 0
    while {[$block findInst ${name}_split$index] ne "NULL" || [$block findNet [$net getName]_split$index] ne "NULL"} { incr index }
    set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_split$index]
    set copy_net [odb::dbNet_create $block [$net getName]_split$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $half {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}[$buffer getLocation]
    $copy setPlacementStatus PLACED
}

# Put a new clock buffer between a net and some of its loads, at their
# centre. The buffer is named with the prefix and the first free number.
proc insert_clock_buffer {master prefix feed loads} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst $prefix$index] ne "NULL" || [$block findNet $prefix${index}_net] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$index]
    set net [odb::dbNet_create $block $prefix${index}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    # Placed beside the first load, a clock gate's buffer in f5 stood 21 um
    # from some of its registers, which came 41 ps after the mean arrival
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Mend the drivers of slow clock edges: split a buffer with many loads,
# upsize another driver, and buffer the net of a clock gate already at the
# largest size
proc fix_clock_drivers {drivers} {
    set block [ord::get_db_block]
    set larger {
        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
        ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
        ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] && [llength [[[$driver findITerm Y] getNet] getITerms]] > 3} {
            split_clock_net $driver
        } elseif {[dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm GCLK] getNet]
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            insert_clock_buffer $::clock_root_buffer [$driver getName]_buffer $net $loads
            puts "  buffered [$net getName], [llength $loads] pins"
        }
    }
}

# Mend slow clock edges on the placement estimate, pass by pass. The caller
# estimates parasitics before. Return the count of drivers left over the limit.
proc repair_clock_slew {limit_ps} {
    for {set pass 0} {$pass < 8} {incr pass} {
        set drivers [slow_clock_drivers $limit_ps]
        puts "Clock drivers over $limit_ps ps at the slow corner: [llength $drivers]"
        if {![llength $drivers]} { return 0 }
        fix_clock_drivers $drivers
        estimate_parasitics -placement
    }
    set left [llength [slow_clock_drivers $limit_ps]]
    puts "Clock drivers still over $limit_ps ps at the slow corner: $left"
    return $left
}

