# Routing check of windows, for the reroute stage
read_db $::env(CHECK_DB)

# Check each window, and gather the errors in one report
set report [open $::env(CHECK_REPORT) w]
set index 0
foreach box $::env(CHECK_BOXES) {
    set part $::env(CHECK_REPORT).$index
    file delete $part
    drt::check_drc -box $box -output_file $part -marker_name reroute_$index
    if {[file exists $part]} {
        set handle [open $part]
        puts -nonewline $report [read $handle]
        close $handle
        file delete $part
    }
    incr index
}
close $report
