# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find ports by name patterns
proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { error "no port matches $args" }
    return $names
}

# Find the west edge of a macro's halo, and the east edge, by master
proc macro_edges {master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lappend edges [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
    }
    return [lsort -real -index 0 $edges]
}

# Ingress on the west edge
set_io_pin_constraint -region left:* -pin_names [ports_matching req_* rsp_*]

# Completions in the upper quarter of the east edge, near the completion queue
set completion_floor [expr {0.75 * $die_height}]
set_io_pin_constraint -region right:$completion_floor-$die_height -pin_names [ports_matching cpl_*]

# Dispatch on the rest of the east edge
set_io_pin_constraint -region right:0-$completion_floor -pin_names [ports_matching dsp_*]

# Clock and reset on the south edge in the first bank channel, near the middle
lassign [macro_edges fakeram_256x128] first_bank second_bank
set channel_west [expr {[lindex $first_bank 1] + $macro_halo + 1}]
set channel_east [expr {[lindex $second_bank 0] - $macro_halo - 1}]
set_io_pin_constraint -region bottom:$channel_west-$channel_east -pin_names [ports_matching clk rst_n]

# Scan on the south edge, west of the banks
set scan_east [expr {[lindex $first_bank 0] - $macro_halo - 1}]
set_io_pin_constraint -region bottom:5-$scan_east -pin_names [ports_matching scan_*]

place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges \
    -min_distance $pin_min_distance -min_distance_in_tracks
