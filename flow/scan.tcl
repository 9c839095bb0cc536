# Scan flops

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
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet $enable_port]
    if {$enable eq "NULL"} { error "no net for scan enable $enable_port" }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} continue
        set name [$inst getName]
        if {[kept_out_of_chains $name]} continue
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

# Tell whether an instance is kept out of the chains
proc kept_out_of_chains {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
