# Port paths under the ECO budgets
source [file join [file dirname [info script]] .. flow common.tcl]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
set_thread_count $threads

proc finish {passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}]: eco-budgets $message"
    exit [expr {!$passed}]
}

proc run {} {
    global root threads

    # Pick the database and its stage
    if {![info exists ::env(ECO_ODB)] || $::env(ECO_ODB) eq ""} {
        finish 0 "found no database of the base design"
    }
    set odb $::env(ECO_ODB)
    if {![file exists $odb]} { finish 0 "no database at $odb" }
    set stage [file tail [file dirname $odb]]
    if {$stage ni {place cts route final}} { finish 0 "cannot tell the stage of $odb" }
    puts "eco-budgets: $odb, stage $stage, $threads threads"

    read_views
    read_db $odb

    # Set the ECO budgets before the SDC reads them
    set ::ingress_input 580
    set ::dispatch_output 610
    if {[info exists ::env(ECO_BUDGETS)] && $::env(ECO_BUDGETS) ne ""} {
        puts "eco-budgets: budgets from $::env(ECO_BUDGETS)"
        uplevel #0 [list source $::env(ECO_BUDGETS)]
    }
    # Extract routed wires, estimate placed ones
    set_wire_models
    if {$stage in {route final}} {
        set rules $::platform_dir/rcx_patterns.rules
        if {![file exists $rules]} { finish 0 "no extraction rules at $rules" }
        set spef $::build/checks/eco_budgets_$stage.spef
        file mkdir [file dirname $spef]
        file delete -force $spef
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        if {![file exists $spef]} { finish 0 "extraction wrote no parasitics" }
        read_spef -corner slow $spef
        puts "eco-budgets: parasitics extracted from the routing into $spef"
    } else {
        estimate_parasitics -placement
        puts "eco-budgets: parasitics estimated from placement"
    }

    # Read the constraints on those parasitics, as sign-off does, since the
    # port budgets count from the register nearest the mean arrival on them
    if {$stage ne "place"} { set ::clock_tree_built 1 }
    read_constraints $root/constraints/func.sdc
    puts "eco-budgets: ingress input $::ingress_input ps, dispatch output $::dispatch_output ps"

    # Find the worst setup slack at SS of each group of port paths. A group
    # marked 1 must have a path, and the scan ports have none until stitched.
    set groups [list \
        "ingress inputs" from [get_ports -quiet {req_valid req_data[*] rsp_valid rsp_data[*]}] 1 \
        "completion inputs" from [get_ports -quiet {cpl_valid cpl_data[*]}] 1 \
        "dispatch ready" from [get_ports -quiet dsp_ready] 1 \
        "scan inputs" from [get_ports -quiet {scan_en scan_in[*]}] 0 \
        "reset" from [get_ports -quiet rst_n] 0 \
        "dispatch outputs" to [get_ports -quiet {dsp_valid dsp_data[*]}] 1 \
        "credit outputs" to [get_ports -quiet {req_credit rsp_credit cpl_credit}] 1 \
        "scan outputs" to [get_ports -quiet {scan_out[*]}] 0]
    set failures {}
    foreach {name direction ports required} $groups {
        if {![llength $ports]} { finish 0 "no ports for $name" }
        set paths [find_timing_paths -$direction $ports -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            puts [format "eco-budgets: %-18s no constrained path" $name]
            if {$required} { lappend failures "$name have no path" }
            continue
        }
        set path [lindex $paths 0]
        set slack [sta::time_sta_ui [$path slack]]
        if {![string is double -strict $slack]} { finish 0 "unreadable slack '$slack' for $name" }
        set pin [get_full_name [$path pin]]
        set ends [llength [find_timing_paths -$direction $ports -path_delay max -scenes slow -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        puts [format "eco-budgets: %-18s worst setup slack %8.1f ps at %s, %d failing endpoints" \
            $name $slack $pin $ends]
        if {$slack < 0} { lappend failures "$name [format %.1f $slack] ps" }
    }

    if {[llength $failures]} { finish 0 "on $odb: [join $failures {, }]" }
    finish 1 "on $odb: no port path fails at SS"
}

if {[catch run message]} {
    puts $::errorInfo
    finish 0 "stopped: $message"
}
