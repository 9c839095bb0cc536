# Scan flops and chains

# Return the net of an instance pin, or NULL
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Swap every DFFHQNx<n> for SDFHx<n>, keeping its name, nets and place. The
# swap is done in odb because scan_replace fails on ASAP7. Like DFFHQN, SDFH has
# QN only, and no scan flop has an asynchronous reset, so the reset
# synchronizer keeps its own flops.
proc replace_scan_flops {enable_port} {
    global scan_excluded
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} { error "no net for scan enable $enable_port" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
        set name [$inst getName]
        set excluded 0
        foreach pattern $scan_excluded {
            if {[string match $pattern $name]} { set excluded 1 }
        }
        if {$excluded} continue
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} { error "no scan twin for $master" }

        set nets [dict create]
        foreach pin {D CLK QN} { dict set nets $pin [pin_net $inst $pin] }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable

        # Until the chains are stitched, each flop shifts its own output, so
        # that every SI pin is driven and timed
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}_QN"]
            [$scan_inst findITerm QN] connect $output
        }
        [$scan_inst findITerm SI] connect $output
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }
    puts "Swapped $swapped flops for scan flops"
    return $swapped
}

# Return the scan flops with their centres, as {name x y}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
