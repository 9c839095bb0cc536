# Timing of the error overflow change before routing
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set stage $::env(FIX_STAGE)
set reports $build/reports/$stage
file mkdir $reports

# Read the changed database, the start's extraction for the nets that kept
# their wires, and estimates from placement for the changed nets. The
# estimate comes first only to set up the estimator.
set start $::env(FIX_START)
read_views {slow typical fast}
read_db $build/$stage/$design.odb
set_wire_models
estimate_parasitics -placement
foreach corner {slow typical fast} { read_spef -corner $corner [file rootname $start]_$corner.spef }
set handle [open $build/change/nets_changed.txt]
set changed [lmap line [split [string trim [read $handle]] \n] { expr {[string index $line 0] eq "#" ? [continue] : [lindex $line 0]} }]
close $handle
foreach name $changed { est::estimate_parasitic_net [sta::find_net $name] }
set ::clock_tree_built 1
read_constraints $::env(FUNC_CONSTRAINTS)

# The change's own cells, from the list that the change wrote
set handle [open $build/change/spares_used.txt]
set cells [lmap line [split [string trim [read $handle]] \n] { expr {[string index $line 0] eq "#" ? [continue] : [lindex $line 0]} }]
close $handle
set outputs {}
foreach name $cells {
    foreach pin {QN Y} {
        if {[llength [get_pins -quiet $name/$pin]]} { lappend outputs $name/$pin }
    }
}

# Worst paths of the design and through the change, by corner
set report [open $reports/timing.rpt w]
proc line {text} {
    puts $text
    puts $::report $text
}
line "Functional mode, start's extraction with the [llength $changed] changed nets estimated from placement, ps"
line [format "%-8s %10s %10s %10s %10s  %s" corner setup hold "fix setup" "fix hold" "fix worst endpoints (setup, hold)"]
# Read each path's figures at once, since the next search frees its path ends
proc worst_through {pins delay corner} {
    set path [lindex [find_timing_paths -through [get_pins $pins] -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    if {![llength $path]} { return {- -} }
    return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]]
}
foreach corner {slow typical fast} {
    lassign [worst_through $outputs max $corner] setup setup_end
    lassign [worst_through $outputs min $corner] hold hold_end
    line [format "%-8s %10.1f %10.1f %10s %10s  %s, %s" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] $setup $hold $setup_end $hold_end]
}

# Each new cell's output: worst setup and hold through it at SS and FF
line ""
line [format "%-22s %10s %10s %10s" pin "setup SS" "hold SS" "hold FF"]
foreach pin $outputs {
    set values {}
    foreach {delay corner} {max slow min slow min fast} { lappend values [lindex [worst_through $pin $delay $corner] 0] }
    line [format "%-22s %10s %10s %10s" $pin {*}$values]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
        report_checks -through [get_pins $outputs] -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} > $reports/${name}_$corner.rpt
    }
}
