# SLVT share of the standard cells
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]

proc finish {passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}]: slvt-share $message"
    exit [expr {!$passed}]
}

proc run {} {
    global tech_lef macro_lefs design slvt_max_fraction

    # Read a database, or a netlist over the LEF views
    set source $::env(SLVT_SOURCE)
    if {![file exists $source]} { finish 0 "no design at $source" }
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        set top [expr {[info exists ::env(SLVT_TOP)] ? $::env(SLVT_TOP) : $design}]
        read_lef $tech_lef
        foreach lef [cell_lefs] { read_lef $lef }
        foreach lef $macro_lefs { read_lef $lef }
        suppress_message ORD 2011
        read_verilog $source
        link_design $top
    }

    # Count cells by master, as the flow's own Vt swap counts them
    lassign [count_slvt] cells fast
    set total [llength $cells]
    set slvt [llength $fast]
    if {$total == 0} { finish 0 "found no standard cells in $source" }
    set share [expr {double($slvt) / $total}]
    set line [format "%s: %d of %d standard cells are SLVT (%.1f%%, limit %.0f%%)" \
        $source $slvt $total [expr {100.0 * $share}] [expr {100.0 * $slvt_max_fraction}]]
    finish [expr {$share <= $slvt_max_fraction}] $line
}

if {[catch run message]} {
    puts $::errorInfo
    finish 0 "stopped: $message"
}
