# Scan enable paths of hsc

source [file join [file dirname [info script]] .. flow common.tcl]

# Read the final database with the extracted parasitics of its views
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$build/reports/final"}]
file mkdir $reports
set report_corners {slow typical fast}
read_views $report_corners
read_db $build/final/$design.odb
puts "Read $build/final/$design.odb"
set_wire_models
foreach corner $report_corners { read_spef -corner $corner $build/final/${design}_$corner.spef }

# Read the shift mode after the parasitics, as sign-off does. A test case
# may name other constraints.
set constraints [expr {[info exists ::env(SHIFT_CONSTRAINTS)] ? $::env(SHIFT_CONSTRAINTS) : "$root/constraints/shift.sdc"}]
set ::clock_tree_built 1
read_constraints $constraints

set report [open $reports/scan_enable.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}
line "Paths from scan_en in the shift mode, final database, extracted parasitics, times in ps"

# Name the kind of load that a path ends on
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}
proc load_kind {pin} {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {$master in $::macros} { return "macro pins" }
    if {[string match ICG* $master]} { return "clock gates" }
    if {[string match SDF* $master] && [sta::get_name [$pin port]] eq "SE"} { return "scan flop SE" }
    return "other registers"
}

# Every endpoint that scan enable reaches, worst slack by kind, each corner
set kinds {"scan flop SE" "clock gates" "macro pins" "other registers"}
set untimed {}
line [format "%-8s %-6s %-16s %9s %9s" corner check kind endpoints worst]
foreach corner $report_corners {
    foreach {check delay} {setup max hold min} {
        set ends [sta::find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1]
        set counts [dict create]
        set worst [dict create]
        foreach end $ends {
            set kind [load_kind [$end pin]]
            dict incr counts $kind
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
        }
        if {![llength $ends]} { lappend untimed "$check at $corner" }
        foreach kind $kinds {
            if {![dict exists $counts $kind]} continue
            line [format "%-8s %-6s %-16s %9d %9.1f" $corner $check $kind [dict get $counts $kind] [dict get $worst $kind]]
        }
    }
}
close $report

# Write the worst paths in full beside the summary
foreach corner $report_corners {
    report_checks -from [get_ports scan_en] -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
        > $reports/scan_enable_setup_$corner.rpt
    report_checks -from [get_ports scan_en] -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
        > $reports/scan_enable_hold_$corner.rpt
}

# A mode that leaves scan enable untimed has nothing to report
if {[llength $untimed]} {
    puts "FAIL: scan-enable-report no path from scan_en is timed for [join $untimed {, }]"
    exit 1
}
puts "PASS: scan-enable-report paths from scan_en are timed for setup and hold at every corner, in $reports/scan_enable.txt"
