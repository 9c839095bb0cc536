# Placement of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/place
set reports $build/reports/place
file mkdir $stage_dir $reports

# Read the stitched design
read_views
read_db $build/scan/$design.odb
set scan_enable_free 1
read_constraints $root/constraints/func.sdc
check_constraints
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $resize_dont_use

# Hold the spares for the resizer, unlocked until legalized
source $root/flow/spares.tcl
hold_spares 0

# Time scan enable for setup in the shift mode alone, whose 10 ns period it
# switches in; at the functional period it would only draw buffers
set_false_path -setup -from [get_ports scan_en]

# Split a list of {iterm x y} in halves across its longer side until each
# part holds at most limit pins
proc split_by_place {pins limit} {
    if {[llength $pins] <= $limit} { return [list $pins] }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

# Clone the clock gates that drive many registers, one clone for each group
# of nearby registers, so that each gate drives its registers without a tree
# of its own. A gate with a tree below it is clocked that much earlier, and
# its enable loses the time.
set gate_load_limit 16
set block [ord::get_db_block]
set cloned 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend pins [list $iterm [$box xMin] [$box yMin]]
    }
    if {[llength $pins] <= $gate_load_limit} continue
    set groups [split_by_place $pins $gate_load_limit]
    set index 0
    foreach group $groups {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / double([llength $group]))}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
            [$copy findITerm GCLK] connect $net
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr cloned
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Cloned clock gates: $cloned added, at most $gate_load_limit registers each"

# Clock the gates early by the lead that they take on the built tree (mean
# at the slow corner), so that repair before the tree sees their enables'
# real setup
set gate_clock_lead_ps 60
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set_clock_latency -$gate_clock_lead_ps $gate_clock_pins
puts "Clocked [llength $gate_clock_pins] clock gates $gate_clock_lead_ps ps early"

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
save resized

# Legalize
detailed_placement
save detailed

# Repair setup at the slow corner, then legalize the new cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
limit_slvt $slvt_max_fraction
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells to the grid
global_connect
check_supplies
save final

# Estimate congestion with the global router, keeping the database unrouted
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
