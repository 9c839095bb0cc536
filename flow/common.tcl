# Common steps of the OpenROAD stages
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# Read the technology, cells and macros, with the slow and fast corners
# unless others are named
proc read_views {{names {slow fast}}} {
    global tech_lef macro_lefs macro_libs corners
    read_lef $tech_lef
    foreach lef [cell_lefs] { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }

    # Silence the kit's known Liberty warnings and the macro views read once a corner
    suppress_message STA 1212
    suppress_message STA 1140

    define_corners {*}$names
    foreach corner $names {
        foreach lib [concat [cell_libs [dict get $corners $corner]] $macro_libs] { read_liberty -corner $corner $lib }
    }
}

# Estimate wires for timing before routing
proc set_wire_models {} {
    global platform_dir clock_wire_layer top_layer_rc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    foreach {layer resistance} $top_layer_rc { set_layer_rc -layer $layer -resistance $resistance }
}

# Read an SDC and stop on any query that matches nothing
proc read_constraints {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::unchecked_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch { uplevel #0 [list source $path] } message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$status} { error "$path: $message" }
    puts "Read $path"
}

# Stop on unconstrained endpoints and other gaps in the constraints
proc check_constraints {} {
    set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
    foreach problem $problems {
        puts "Error: [lindex $problem 0]"
        foreach item [lrange $problem 1 20] { puts "  $item" }
    }
    if {[llength $problems]} { error "check_setup found [llength $problems] kinds of problem" }
    puts "Constraints cover every endpoint"
}

# Stop on a macro outside the core, off the grid or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    set errors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "Error: macro $name is [$inst getPlacementStatus], not fixed"
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Error: macro $name lies outside the core"
            incr errors
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "Error: macro $name is off the manufacturing grid"
            incr errors
        }
        foreach {other other_box} $placed {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "Error: macro $name overlaps $other"
                incr errors
            }
        }
        lappend placed $name $box
    }
    if {$errors} { error "$errors macro placement errors" }
    puts "Macros are legal: [expr {[llength $placed] / 2}] placed"
}

# Stop on any supply pin that is not on its net, or a grid that misses an
# instance. Before legalization, cells sit off the rails, so only the grid
# itself is checked then (-floorplanning).
proc check_supplies {args} {
    set errors 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {$errors < 20} { puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
                incr errors
            }
        }
    }
    if {$errors} { error "$errors supply pins unconnected" }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net {*}$args -error_file [file join $::reports ${net}_grid.rpt] } message]} {
            error "the $net grid does not reach every instance: $message"
        }
    }
    puts "Every supply pin is on its grid"
}

# Count the standard cells and those of SLVT, taps and end caps aside
proc count_slvt {} {
    set cells {}
    set fast {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        lappend cells $inst
        if {[string match *_ASAP7_75t_SL [$master getName]]} { lappend fast $inst }
    }
    return [list $cells $fast]
}

# Swap the SLVT cells with the most slack back to LVT until at most the given
# share of the cells is SLVT
proc limit_slvt {max_fraction} {
    lassign [count_slvt] cells fast
    set excess [expr {[llength $fast] - int($max_fraction * [llength $cells])}]
    puts [format "SLVT cells: %d of %d (%.1f%%)" [llength $fast] [llength $cells] [expr {100.0 * [llength $fast] / [llength $cells]}]]
    if {$excess <= 0} return

    set ranked {}
    foreach inst $fast {
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $inst $slack]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
        set inst [lindex $entry 0]
        set slow [regsub {_SL$} [[$inst getMaster] getName] {_L}]
        replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$slow] 0]
    }
    lassign [count_slvt] cells fast
    puts [format "SLVT cells after the swap: %d of %d (%.1f%%)" [llength $fast] [llength $cells] [expr {100.0 * [llength $fast] / [llength $cells]}]]
}

# Write a checkpoint of the current stage
proc save {name} {
    global stage_dir design
    set path [expr {$name eq "final" ? "$stage_dir/$design.odb" : "$stage_dir/$name.odb"}]
    write_db $path
    puts "Wrote $path"
}
