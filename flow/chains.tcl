# Scan chains
source [file join [file dirname [info script]] scan.tcl]

# Return the scan flops with their centres, as {name x y}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[kept_out_of_chains [$inst getName]]} { error "[$inst getName] is a scan flop but must stay out of the chains" }
        set box [$inst getBBox]
        lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Stitch placed scan flops into chains by location. Each chain takes a strip of
# the core from west to east, runs north on the strip's west half and back south
# on its east half, so that it starts and ends near the scan pins on the south edge.
proc stitch_scan_chains {count in_port out_port} {
    set block [ord::get_db_block]
    set flops [lsort -integer -index 1 [scan_flops]]
    set total [llength $flops]
    if {$total < $count} { error "only $total scan flops for $count chains" }

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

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
        puts "Chain $chain: [llength $order] flops from ${in_port}\[$chain\] to ${out_port}\[$chain\]"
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
