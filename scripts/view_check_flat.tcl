# Flat port timing for view-check, one corner a session
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
    puts "FAIL: view-check $message"
    exit 1
}

# Port groups of the budgets, each timed from or to its ports
set groups {
    "ingress inputs" from {req_valid req_data[*] rsp_valid rsp_data[*]}
    "ingress outputs" to {req_credit rsp_credit}
    "dispatch inputs" from {dsp_ready}
    "dispatch outputs" to {dsp_valid dsp_data[*]}
    "completion inputs" from {cpl_valid cpl_data[*]}
    "completion outputs" to {cpl_credit}
    "scan inputs" from {scan_en scan_in[*]}
    "scan outputs" to {scan_out[*]}
    "reset" from {rst_n}
}

# Take a port's worst slack, or "none" where no path meets the port. Read
# the port pin's slack, since a path search from every input would take
# minutes. A port held constant or left unconnected still has a pin slack
# in openroad, from no path that it reports, so give it none.
proc port_slack {port side} {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} { return none }
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { return none }
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return none }
    return $slack
}

proc run {} {
    global groups

    # Find the database, its parasitics at the corner and the constraints
    set corner $::env(CORNER)
    set odb $::env(VIEW_ODB)
    set spef [file rootname $odb]_$corner.spef
    set sdc $::env(VIEW_SDC)
    set times $::env(VIEW_TIMES)
    foreach file [list $odb $spef $sdc] {
        if {![file exists $file]} { fail "no file $file" }
    }
    puts "view-check: flat timing of $odb at $corner, with $spef and $sdc"

    read_views [list $corner]
    read_db $odb
    read_spef $spef

    # Time the block as sign-off does, less the outside driver, which is the
    # top's (view_check.tcl tells why), and as views.tcl writes its view
    set ::clock_tree_built 1
    set ::views_without_driver 1
    read_constraints $sdc
    set_drive 0 [all_inputs]
    set_clock_latency -source 0 [all_clocks]

    # Time rst_n as the plain recovery check that the view's arc holds. Its
    # bound of one period ignores clock latency, which an arc counted from
    # the block's clock pin cannot; view_check.tcl drops it too.
    set plain_ports {rst_n}
    unset_path_exceptions -setup -from [get_ports $plain_ports]

    set clocks [all_clocks]
    if {[llength $clocks] != 1} { fail "$sdc makes [llength $clocks] clocks; the check handles one" }
    set clock [get_name [lindex $clocks 0]]
    set clock_ports [lmap pin [get_property [lindex $clocks 0] sources] { get_full_name $pin }]

    # Take the register that the budgets count from, as the constraints chose it
    set words [at_mean_arrival $clock]
    if {"-reference_pin" ni $words} { fail "the budgets of $sdc count from no register" }
    set reference [lindex $words end]

    # Every port but the clock belongs to one group
    set grouped {}
    foreach {name direction patterns} $groups {
        foreach port [get_ports $patterns] {
            if {[get_full_name $port] in $grouped} { fail "port [get_full_name $port] is in two groups" }
            lappend grouped [get_full_name $port]
        }
    }
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        if {[get_full_name $port] ni $grouped} { fail "port [get_full_name $port] is in no group" }
    }
    foreach port [all_outputs] {
        if {[get_full_name $port] ni $grouped} { fail "port [get_full_name $port] is in no group" }
    }

    set out [open $times w]
    puts $out [list corner $corner]
    puts $out [list constraints [file normalize $sdc]]
    puts $out [list clock $clock [get_property [get_clocks $clock] period]]
    puts $out [list plain $plain_ports]
    foreach {name direction patterns} $groups {
        puts $out [list group $name $direction $patterns [llength [get_ports $patterns]]]
    }

    # Record the reference latency, the clock insertion and each port's
    # worst slack, with the derates and then without them
    foreach derates {derated underated} {
        if {$derates eq "underated"} { unset_timing_derate }
        puts $out [list reference $derates [get_full_name $reference] \
            [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]

        set earliest {}
        set latest {}
        set clock_arrivals {}
        foreach pin [all_registers -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} continue
            dict set clock_arrivals [get_full_name [$pin instance]] [list $early $late]
            if {$earliest eq "" || $early < $earliest} { set earliest $early }
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
        if {$earliest eq ""} { fail "no register has a clock arrival" }
        puts $out [list insertion $derates $earliest $latest]

        foreach {name direction patterns} $groups {
            foreach port [get_ports $patterns] {
                foreach {check side} {setup max hold min} {
                    puts $out [list slack [get_full_name $port] $check $derates [port_slack $port $side]]
                }
            }
        }
        puts "view-check: $corner, $derates: port slacks recorded"
    }

    # Record each output's earliest path and the latest path to the same
    # edge, without derates, with the clock arrival at each launching
    # register and whether both paths pass the same pins. Ask no pin's
    # arrival or slack from here on: asked between path searches, it made
    # later searches miss paths, and openroad then crashed.
    foreach port [all_outputs] {
        set ends [find_timing_paths -to $port -path_delay min -group_path_count 1]
        if {![llength $ends]} continue
        set edge [expr {[[[lindex $ends 0] path] edge] eq "^" ? "rise" : "fall"}]
        set record [list launch [get_full_name $port] $edge]
        set routes {}
        foreach {side index} {min 0 max 1} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
            if {![llength $ends]} { fail "[get_full_name $port] has no $side path to its $edge" }
            set end [lindex $ends 0]
            set start_pin [get_property $end startpoint]
            set instance [get_full_name [$start_pin instance]]
            set clock_arrival none
            if {[dict exists $clock_arrivals $instance]} {
                set clock_arrival [lindex [dict get $clock_arrivals $instance] $index]
            }
            lappend routes [lmap pin [[$end path] pins] { get_full_name $pin }]
            lappend record [get_full_name $start_pin] $clock_arrival [sta::time_sta_ui [$end data_arrival_time]]
        }
        puts $out [linsert $record 3 [expr {[lindex $routes 0] eq [lindex $routes 1] ? "same" : "different"}]]
    }
    close $out
    puts "view-check: wrote $times"
}

if {[catch run message]} {
    puts $::errorInfo
    fail "stopped: $message"
}
