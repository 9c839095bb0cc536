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

# Leave the setup of scan enable to the shift mode, as placement does
set_false_path -setup -from [get_ports scan_en]
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $resize_dont_use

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
set clock_buffer BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -clk_nets [$clock_net getName] -buf_list $clock_buffer -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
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
# counts port budgets from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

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

# Put a buffer between the clock port and the loads on one side of the tree
proc delay_branch {loads name} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

# Return the drivers of clock pins that see over 50 ps at the slow corner,
# which keeps them under the limit of 60 ps at typical with some room
proc slow_clock_drivers {} {
    set scene [list [sta::find_scene slow]]
    set drivers {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[lindex [$pin vertices] 0] slew_scenes_string rise $scene max 0 3] < 50.0} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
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
    set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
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

# Split the buffers with many loads behind slow clock edges, and upsize the
# other drivers
set larger {
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
for {set pass 0} {$pass < 5} {incr pass} {
    set drivers [slow_clock_drivers]
    puts "Clock drivers over 50 ps: [llength $drivers]"
    if {![llength $drivers]} break
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master] && [llength [[[$driver findITerm Y] getNet] getITerms]] > 3} {
            split_clock_net $driver
        } elseif {[dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        }
    }
    estimate_parasitics -placement
}

# Buffer the gated nets that the largest gate still drives too slowly
foreach driver [slow_clock_drivers] {
    if {![string match ICG* [[$driver getMaster] getName]]} continue
    set net [[$driver findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] [$driver getName]_buffer]
    set buffered [odb::dbNet_create $block [$net getName]_buffered]
    $buffered setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "  buffered [$net getName], [llength $loads] pins"
}
estimate_parasitics -placement
puts "Clock drivers still over 50 ps: [llength [slow_clock_drivers]]"

# Balance the tree of the clock gates against the register tree, which the
# tree builder leaves tens of ps apart. Each step delays the earlier side by
# one buffer at the clock port, until the free and the gated registers are
# clocked within half a step of each other.
for {set step 0} {$step < 6} {incr step} {
    lassign [gated_means] gated free
    puts [format "Gated registers at %.1f ps, free registers at %.1f ps (slow corner)" $gated $free]
    if {abs($free - $gated) < 8.0} break
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[leads_to_gates [$iterm getInst]] == ($gated < $free)} { lappend loads $iterm }
    }
    delay_branch $loads clkbuf_balance_$step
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
