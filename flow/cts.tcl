# Clock tree of hsc
source [file join [file dirname [info script]] common.tcl]
source $root/flow/clock.tcl

set stage_dir $build/cts
set reports $build/reports/cts
file mkdir $stage_dir $reports

# Read the placed design
read_views
read_db $build/place/$design.odb
set scan_enable_free 1
read_constraints $root/constraints/func.sdc

# Time scan enable for setup in the shift mode alone, as placement does
set_false_path -setup -from [get_ports scan_en]
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $resize_dont_use

# Hold the spares for the resizer, locked in place
source $root/flow/spares.tcl
hold_spares 1

# Take the macros' clock pins off the clock net. The tree builder would give
# them a tree of their own, clocked well before their registers; they are hung
# on the register tree below instead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_clock_pins [list $inst [$iterm getMTerm]]
}
foreach pin $macro_clock_pins {
    lassign $pin inst mterm
    [$inst findITerm [$mterm getName]] disconnect
}
puts "Took [llength $macro_clock_pins] macro clock pins off the tree"

# Build the tree on the clock net only. The clock gates then drive their
# registers unbuffered, so that they are clocked only their own delay ahead
# of the registers, and their enables keep the time that placement gave them.
clock_tree_synthesis -clk_nets [$clock_net getName] -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 12 \
    -macro_clustering_size 8 -macro_clustering_max_diameter 40 -repair_clock_nets

# Return the leaf buffers of the tree that no clock gate follows, as
# {buffer x y}
proc ungated_leaf_buffers {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                incr registers
            }
        }
        if {!$registers} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                lassign [$driver getLocation] x y
                lappend leaves [list $driver $x $y]
            }
        }
    }
    return $leaves
}

# Give each macro a clock buffer of its own beside its clock pins, fed from
# the net that feeds the nearest leaf buffer of the register tree. The macro
# is then clocked with the registers around it, with a sharp edge.
set leaves [ungated_leaf_buffers $clock_net]
puts "Register tree: [llength $leaves] ungated leaf buffers"
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
set macros {}
foreach pin $macro_clock_pins {
    lassign $pin inst mterm
    dict lappend macros $inst [$mterm getName]
}
set count 0
dict for {inst pins} $macros {
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set macro_box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax] ? [$macro_box xMin] - $halo : [$macro_box xMax] + $halo}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} { set best [list $driver $distance] }
    }
    set feed [[[lindex $best 0] findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach name $pins { [$inst findITerm $name] connect $net }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "  %-40s %s from %s" [$inst getName] [join $pins /] [$feed getName]]
    incr count
}

# Legalize the tree's buffers
detailed_placement
save tree

# Time on the built tree. Sourced again, the SDC propagates the clock and
# counts port budgets from the registers' mean arrival, on the estimates
# read first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc
set_false_path -setup -from [get_ports scan_en]

# Tell whether a clock buffer drives clock gates, through other buffers
proc leads_to_gates {inst} {
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} { return 1 }
            if {[string match BUF* $master]} { lappend pending [$iterm getInst] }
        }
    }
    return 0
}

# Repair clock slew on the placement estimate, which takes clock wires on
# M5. The router took the gates' outputs mostly on M2 and M3, and in run f1
# they read up to 71 ps at typical where this estimate had given under 50 at
# slow; global routing repairs them again on its own wires.
repair_clock_slew $clock_slew_target_ps
estimate_parasitics -placement

# Balance the tree of the clock gates against the register tree, which the
# tree builder leaves tens of ps apart. Each step delays the earlier side by
# one buffer at the clock port, about 25 ps at the slow corner. It stops
# within 16 ps, or once a step has turned the order of the sides: with a
# bound of 8 ps the sides overtook each other six times and the tree grew by
# 70 ps (cts of f2).
set last_sign 0
for {set step 0} {$step < 6} {incr step} {
    lassign [gated_means] gated free
    puts [format "Gated registers at %.1f ps, free registers at %.1f ps (slow corner)" $gated $free]
    set sign [expr {$gated < $free ? 1 : -1}]
    if {abs($free - $gated) < 16.0 || ($last_sign && $sign != $last_sign)} break
    set last_sign $sign
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[leads_to_gates [$iterm getInst]] == ($gated < $free)} { lappend loads $iterm }
    }
    insert_clock_buffer BUFx4_ASAP7_75t_L clkbuf_balance_ $clock_net $loads
    estimate_parasitics -placement
}
detailed_placement
report_port_skew $reports/port_skew_tree.rpt

# Repair setup at the slow corner, then hold at the fast corner. The margin
# covers the difference between placement estimates and extraction.
set hold_margin_ps 12
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
detailed_placement
check_placement -verbose

# Connect the new cells to the grid
global_connect
check_supplies
estimate_parasitics -placement
report_port_skew $reports/port_skew.rpt
foreach corner {slow fast} {
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/hold.rpt
save final
