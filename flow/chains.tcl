# Scan chains
source [file join [file dirname [info script]] scan.tcl]

# Return the scan flops with their centres and clock nets, as {name x y clock}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[kept_out_of_chains [$inst getName]]} { error "[$inst getName] is a scan flop but must stay out of the chains" }
        set box [$inst getBBox]
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} { error "[$inst getName] has no clock net" }
        lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$clock getName]]
    }
    return $flops
}

# Order points {... x y ...} (x and y at the given indices) as a serpentine
# over upright strips of the given width: up the first strip, down the next
proc serpentine {points width {x_index 1} {y_index 2}} {
    set keyed {}
    foreach point $points {
        set strip [expr {int([lindex $point $x_index] / $width)}]
        set y [lindex $point $y_index]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $point]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Order the scan flops for stitching. The flops behind one clock net (a clock
# gate's output, or the free clock before the tree) follow each other, as a
# serpentine over 5 um strips, entered from its end nearer the last group's
# end. The groups follow each other as a serpentine of their centres over
# strips of a sixteenth of the core. A shift path then crosses between two
# branches of the tree only where a group ends: run f1, stitched by place
# alone, needed about 11,000 hold buffers, most of them between registers
# behind different gates. On the placement of run f1 this order crossed 577
# times for 8,802, with 48.3 mm of chain for 41.7 (taken point to point).
proc scan_order {flops} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set groups {}
    foreach flop $flops { dict lappend groups [lindex $flop 3] $flop }
    set centres {}
    dict for {clock members} $groups {
        set x 0
        set y 0
        foreach flop $members {
            incr x [lindex $flop 1]
            incr y [lindex $flop 2]
        }
        set n [llength $members]
        lappend centres [list $clock [expr {$x / $n - [$core xMin]}] [expr {$y / $n}]]
    }
    set group_strip [expr {max(1, ([$core xMax] - [$core xMin]) / 16)}]
    set order {}
    foreach centre [serpentine $centres $group_strip] {
        set part [serpentine [dict get $groups [lindex $centre 0]] [expr {5 * $dbu}]]
        if {[llength $order]} {
            lassign [lindex $order end] - x y
            lassign [lindex $part 0] - first_x first_y
            lassign [lindex $part end] - last_x last_y
            if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
                set part [lreverse $part]
            }
        }
        lappend order {*}$part
    }
    puts "Scan order: [llength $order] flops in [dict size $groups] clock groups"
    return $order
}

# Stitch placed scan flops into chains, cutting the scan order into equal
# parts, so that each chain crosses between clock groups as seldom as the
# order does
proc stitch_scan_chains {count in_port out_port} {
    set block [ord::get_db_block]
    set flops [scan_order [scan_flops]]
    set total [llength $flops]
    if {$total < $count} { error "only $total scan flops for $count chains" }

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set order [lrange $flops $first $last]

        set net [$block findNet "${in_port}\[$chain\]"]
        if {$net eq "NULL"} { error "no net for ${in_port}\[$chain\]" }
        foreach flop $order {
            set inst [$block findInst [lindex $flop 0]]
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $net
            set net [pin_net $inst QN]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[lindex $flop 0]"]
                [$inst findITerm QN] connect $net
            }
        }

        # Drive the scan output from the chain's last flop
        set port [$block findBTerm "${out_port}\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL"} { remove_unloaded_driver $old }
        set clocks [llength [lsort -unique [lmap flop $order { lindex $flop 3 }]]]
        puts "Chain $chain: [llength $order] flops behind $clocks clock nets from ${in_port}\[$chain\] to ${out_port}\[$chain\]"
    }
}

# Remove a tie or buffer whose output net no longer has a load
proc remove_unloaded_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} { remove_unloaded_driver $input }
    }
}

# Follow a net through buffers to the scan inputs and ports that it reaches,
# as {flop INST} and {port NAME}. Inverters are not followed, so a chain with
# one breaks the trace, since the order report assumes that only flops invert.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
            }
        }
    }
    return $found
}

# Trace each chain in the netlist from scan_in[n] to scan_out[n] and return
# the chains as lists of instance names, first flop first
proc trace_scan_chains {count in_port out_port} {
    set block [ord::get_db_block]
    set chains {}
    set seen {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [[$block findBTerm "${in_port}\[$chain\]"] getNet]
        set order {}
        while {1} {
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            set ports [lsearch -all -inline -index 0 $loads port]
            if {[llength $flops] == 0 && $ports eq [list [list port "${out_port}\[$chain\]"]]} break
            if {[llength $flops] != 1 || [llength $ports]} {
                error "chain $chain breaks after [llength $order] flops at net [$net getName]: [llength $flops] scan inputs, ports {[lmap port $ports { lindex $port 1 }]}"
            }
            set inst [lindex $flops 0 1]
            set name [$inst getName]
            if {[dict exists $seen $name]} { error "chain $chain loops back to $name" }
            if {[kept_out_of_chains $name]} { error "chain $chain includes $name, which must stay out of the chains" }
            dict set seen $name $chain
            lappend order $name
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { error "chain $chain ends at $name, whose QN is open" }
        }
        lappend chains $order
    }

    # Every scan flop must be on exactly one chain
    set total [llength [scan_flops]]
    if {[dict size $seen] != $total} { error "the chains hold [dict size $seen] of $total scan flops" }
    return $chains
}

# Write the chains' order for the shift simulation, one flop a line
proc write_scan_chains {path count in_port out_port} {
    set chains [trace_scan_chains $count $in_port $out_port]
    set handle [open $path w]
    puts $handle "# Scan chains of hsc, traced from the netlist"
    puts $handle "# Position 0 is the flop whose SI is driven from ${in_port}\[chain\], and the last drives ${out_port}\[chain\]."
    puts $handle "# Each flop's SI takes the previous flop's QN, so the chain inverts at every flop."
    puts $handle "# Instances are named as in the Verilog netlist, where each is one escaped identifier."
    puts $handle "# chain position instance"
    set chain 0
    foreach order $chains {
        set position 0
        foreach name $order {
            puts $handle "$chain $position [string map {\\ {}} $name]"
            incr position
        }
        puts "Chain $chain: [llength $order] flops from ${in_port}\[$chain\] to ${out_port}\[$chain\]"
        incr chain
    }
    close $handle
    puts "Wrote $path"
    return $chains
}
