# Cells that the ECO changed, against the base
source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

set share_limit 0.03

proc finish {passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}]: eco-count $message"
    exit [expr {!$passed}]
}

# Fill, taps and end caps are no instances of the design
proc counted {master} {
    set type [$master getType]
    return [expr {$type ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* $type]}]
}

proc run {} {
    global share_limit

    # Read the base as a second database beside the ECO's
    foreach name {BASE_ODB ECO_ODB} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name names no database" }
        if {![file exists $::env($name)]} { finish 0 "no database at $::env($name)" }
    }
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(BASE_ODB)
    set base [[$base_db getChip] getBlock]
    read_db $::env(ECO_ODB)
    set eco [ord::get_db_block]
    puts "eco-count: $::env(ECO_ODB) against $::env(BASE_ODB)"

    # Note the base's cells
    set base_cells {}
    foreach inst [$base getInsts] {
        if {[counted [$inst getMaster]]} {
            dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    set total [dict size $base_cells]
    if {!$total} { finish 0 "found no cells in the base" }

    # Sort the ECO's cells against them
    set changes [dict create added {} resized {} moved {} removed {}]
    set flops {}
    set present {}
    foreach inst [$eco getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} continue
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $base_cells $name]} {
            dict lappend changes added $name
            if {[$master isSequential]} { lappend flops $name }
            continue
        }
        lassign [dict get $base_cells $name] base_master location orient
        if {[$master getName] ne $base_master} {
            dict lappend changes resized $name
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $base_cells] {
        if {![dict exists $present $name]} { dict lappend changes removed $name }
    }

    # Report each kind with a few names
    set changed 0
    foreach kind {added resized moved removed} {
        set names [dict get $changes $kind]
        incr changed [llength $names]
        puts [format "eco-count: %-8s %6d %s" $kind [llength $names] [join [lrange $names 0 4] { }]]
    }
    set limit [expr {int($share_limit * $total)}]
    set share [format %.2f [expr {100.0 * $changed / $total}]]
    puts "eco-count: $changed of $total cells changed ($share%), at most $limit allowed"

    if {[llength $flops]} { finish 0 "[llength $flops] flops added, first [lindex $flops 0]" }
    if {$changed > $limit} { finish 0 "$changed cells changed, $share% of $total, over [expr {round(100 * $share_limit)}]%" }
    finish 1 "$changed cells changed, $share% of $total, within [expr {round(100 * $share_limit)}]%"
}

if {[catch run message]} {
    puts $::errorInfo
    finish 0 "stopped: $message"
}
