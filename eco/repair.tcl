# ECO revision of hsc: completion pins and port repair
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set stage_dir $build/grt
set reports $build/reports/grt
file mkdir $stage_dir $reports

# Read the routed base design
set base_odb $::env(BASE_ODB)
read_views
read_db $base_odb
puts "Read $base_odb"
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $resize_dont_use

# Hold the spares for the resizer, locked in place
source $root/flow/spares.tcl
hold_spares 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# Report the worst setup slack at SS of each group of port paths
proc report_ports {label} {
    puts "Port paths at the slow corner, $label"
    foreach {name direction ports} [list \
        "ingress inputs" from [get_ports {req_valid req_data[*] rsp_valid rsp_data[*]}] \
        "ingress credits" to [get_ports {req_credit rsp_credit}] \
        "completion inputs" from [get_ports {cpl_valid cpl_data[*]}] \
        "completion credit" to [get_ports cpl_credit] \
        "dispatch ready" from [get_ports dsp_ready] \
        "dispatch outputs" to [get_ports {dsp_valid dsp_data[*]}]] {
        set path [lindex [find_timing_paths -$direction $ports -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
        puts [format "  %-18s %8.1f ps at %s" $name [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    }
}

# Take the fill out, so that new and resized cells find room
remove_fillers

# Note every cell, its place and each net's pins, to find what the ECO changes
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set base_nets [$net getName] [net_pins $net] }
}
puts "Base: [dict size $base_cells] instances without fill, [dict size $base_nets] signal nets"

# Time the base routing on the parasitics that its views extracted. The
# placement estimate comes first only to set up the estimator, which later
# estimates the nets that the ECO changes (without it,
# est::estimate_parasitic_net stopped on signal 11); the parasitics then
# replace it on every routed net. Extraction in this session would reorder
# every wire of the base.
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner [file rootname $base_odb]_$corner.spef }

# Read the ECO budgets on the annotated tree, since they count from its mean
# arrival. Read before the parasitics, they counted from a register 28 ps
# earlier, and the worst ingress path read +29.9 ps where sign-off read
# +1.9 ps (f3's layout).
set scan_enable_free 1
set ::clock_tree_built 1
read_constraints $root/eco/func.sdc
check_constraints

# Time scan enable for setup in the shift mode alone, as the base flow does
set_false_path -setup -from [get_ports scan_en]
report_ports "base pins"

# Read the completion pins' order, west to east
set handle [open $root/eco/completion_pins.txt]
set order {}
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend order $line }
}
close $handle
set completion {}
foreach bterm [$block getBTerms] {
    if {[string match cpl_* [$bterm getName]]} { lappend completion [$bterm getName] }
}
if {[lsort $order] ne [lsort $completion]} {
    error "eco/completion_pins.txt does not list exactly the [llength $completion] completion ports"
}

# Spread the pins over the north edge above the east band, from the
# north-east macros' halo to the core's east edge, where the completion
# queue is placed. That stretch must lie in the eastern third.
set die [$block getDieArea]
set core [$block getCoreArea]
set band_west [expr {[$die xMin] + 2 * [$die dx] / 3}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMax] > [$die yCenter]} {
        set band_west [expr {max($band_west, [$box xMax] + round($macro_halo * $dbu))}]
    }
}
set band_east [$core xMax]
set step [expr {double($band_east - $band_west) / [llength $order]}]
puts "Completion pins: [llength $order] over x [um $band_west] to [um $band_east] um, one each [um $step] um"

# Find each pin layer's tracks, the stretches that its supply straps block,
# and the pin shape of the base's pin placement: minimum width, and the depth
# that gives minimum area, here rounded to an even number of grid steps so
# that the pin's centre lies on the grid
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
foreach name $pin_layers_horizontal_edges {
    set layer [$tech findLayer $name]
    set tracks($name) [[$block findTrackGrid $layer] getGridX]
    set pitch($name) [expr {[lindex $tracks($name) 1] - [lindex $tracks($name) 0]}]
    set width($name) [$layer getWidth]
    set depth($name) [expr {int(ceil(double([$layer getArea]) * $dbu * $dbu / $width($name) / (2 * $grid))) * 2 * $grid}]
    set clearance [expr {[$layer getSpacing] + $width($name) / 2}]
    set blocked($name) {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend blocked($name) [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
proc is_blocked {name x} {
    foreach span $::blocked($name) {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}

# Watch the changes from here on, for the global router
global_route -start_incremental

# Place the pins in order on alternate layers, each on the first free track
# at or east of its share of the stretch, and at least the base's distance
# from the last pin on its layer
set previous [expr {$band_west - 1}]
foreach name $pin_layers_horizontal_edges { set last($name) -1000000 }
set index 0
foreach pin $order {
    set name [lindex $pin_layers_horizontal_edges [expr {$index % [llength $pin_layers_horizontal_edges]}]]
    set floor [expr {max(round($band_west + ($index + 0.5) * $step), $previous + 1, $last($name) + $pin_min_distance * $pitch($name))}]
    set x {}
    foreach track $tracks($name) {
        if {$track >= $floor && ![is_blocked $name $track]} { set x $track; break }
    }
    if {$x eq "" || $x > $band_east} { error "no free $name track for $pin east of [um $floor] um" }
    set y [expr {[$die yMax] - $depth($name) / 2}]
    place_pin -pin_name $pin -layer $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($width($name)) / $dbu}] [expr {double($depth($name)) / $dbu}]] -placed_status
    set previous $x
    set last($name) $x
    incr index
}

# Take up the moved pins' wires and estimate their nets from placement. Join
# each pin to its net again, since the global router does not take a pin
# move for a change of the net.
foreach pin $order {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $bterm disconnect
    $bterm connect $net
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}
report_ports "completion pins moved"

# Move the buffer that drives each moved output pin to the core's edge below
# its new place. Left at the old pin, cpl_credit's buffer drove 41 um of wire
# to the new one, and the Liberty views, which put the outside load at the
# buffer's output, left out that wire's resistance times the load: the slow
# view read cpl_credit's setup 2.03 ps better than flat timing (run q1).
set moved_buffers {}
foreach pin $order {
    set bterm [$block findBTerm $pin]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    set driver [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
        error "$pin is not driven by a port buffer alone"
    }
    set pin_box [$bterm getBBox]
    set master [$driver getMaster]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
    set y [expr {[$core yMax] - [$master getHeight]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend moved_buffers [$driver getName]
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
        }
    }
    puts "Moved $pin's buffer [$driver getName] to [um $x] [um $y] um"
}
report_ports "port buffers moved"

# Set the port budgets, tightened by a margin for repair
proc set_port_budgets {margin} {
    foreach {ports budget} [list $::ingress_inputs $::ingress_input $::dispatch_inputs $::dispatch_input $::completion_inputs $::completion_input] {
        set_input_delay {*}$::outside -max [expr {$budget + $margin}] $ports
    }
    foreach {ports budget} [list $::ingress_outputs $::ingress_output $::dispatch_outputs $::dispatch_output $::completion_outputs $::completion_output] {
        set_output_delay {*}$::outside -max [expr {$budget + $margin}] $ports
    }
}

# Find the clock tree: every net from the clock port through buffers,
# inverters and clock gates, and every cell with a pin on one
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
set clock_cells {}
foreach name [dict keys $clock_nets] {
    foreach iterm [[$block findNet $name] getITerms] { dict set clock_cells [[$iterm getInst] getName] 1 }
}
puts "Clock tree: [dict size $clock_nets] nets, [dict size $clock_cells] cells with a pin on one"

# Keep the tree as built: no clock cell or register is resized or moved,
# and no clock net is buffered
foreach name [dict keys $clock_nets] { [$block findNet $name] setDoNotTouch 1 }
foreach name [dict keys $clock_cells] { [$block findInst $name] setDoNotTouch 1 }

# Repair slew and capacitance. The base's margins are left out: on the
# extracted base they buffered 31 nets that the ECO does not touch (run on
# f3's layout), and sign-off judges the limits themselves.
repair_design

# Repair the port paths against budgets 20 ps tighter than the ECO's, to
# cover the placement estimate of the moved and changed nets. Inner paths
# keep the base's closure, so they get no setup margin. No buffer of the
# base is removed, so that every port keeps its buffer. Hold keeps the base
# repair's 2 ps at both corners loaded here: with none, release 1.0 kept
# +0.3 ps at FF.
set_port_budgets 20
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 2
set_port_budgets 0

# Legalize the new and resized cells alone, holding every other cell
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $base_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Sort the cells that the ECO added, resized, moved or removed
set changes [dict create added {} resized {} moved {} removed {}]
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
        dict lappend changes added $inst
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        dict lappend changes resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict lappend changes moved $inst
    }
}
foreach name [dict keys $base_cells] {
    if {![dict exists $present $name]} { dict lappend changes removed $name }
}

# Take up the wires of the moved pins' nets, of every net on a changed cell
# and of every net whose pins changed, then route them globally
set rerouted {}
foreach pin $order { dict set rerouted [[[$block findBTerm $pin] getNet] getName] 1 }
foreach kind {added resized moved} {
    foreach inst [dict get $changes $kind] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] 1 }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} { dict set rerouted $name 1 }
}
# Stop if the ECO touched the tree
set touched {}
foreach kind {added resized moved} {
    foreach inst [dict get $changes $kind] {
        if {[dict exists $clock_cells [$inst getName]]} { lappend touched [$inst getName] }
    }
}
foreach name [dict keys $rerouted] {
    if {[dict exists $clock_nets $name]} { lappend touched $name }
}
if {[llength $touched]} { error "the ECO changed [llength $touched] clock cells or nets, first [lindex $touched 0]" }
puts "Clock tree unchanged: no clock cell changed and no clock net rerouted"

# Clear the marks, which the database keeps and which would stop the
# reroute stage from detaching the held nets' pins (ODB-0370)
foreach name [dict keys $clock_nets] { [$block findNet $name] setDoNotTouch 0 }
foreach name [dict keys $clock_cells] { [$block findInst $name] setDoNotTouch 0 }

foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Guide every other routed net along its own wire. The route stage releases
# a held net that a new wire meets and routes it again from its guides, and
# the incremental global router guides only the nets whose pins changed
# (run n1: a held net beside cpl_data[22] had none, which stopped the
# stage). Clock nets get none, so that a clock net in such a violation
# stops the stage.
source $root/eco/wire_guides.tcl
set tech [ord::get_db_tech]
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    if {[llength [$net getGuides]]} continue
    foreach guide [wire_guides $net] {
        lassign $guide layer x1 y1 x2 y2
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    incr guided
}
puts "Routed nets guided along their wires: $guided"

# Connect the new cells to the grid
global_connect
check_supplies

# Report the changes and the slack, on extraction for unchanged nets
set listing [open $reports/changes.rpt w]
foreach kind {added resized moved removed} {
    puts [format "Cells %-8s %5d" $kind [llength [dict get $changes $kind]]]
    foreach item [dict get $changes $kind] {
        puts $listing "$kind [expr {$kind eq "removed" ? $item : [$item getName]}]"
    }
}
foreach name [lsort [dict keys $rerouted]] { puts $listing "rerouted $name" }
close $listing
puts "Nets to reroute: [dict size $rerouted]"
report_ports "after repair"
foreach corner {slow fast} {
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
save final
