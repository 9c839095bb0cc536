# Worst setup paths at the slow corner by class, for the run records
#
#   CLASS_ODB     database to time
#   CLASS_SPEF    extracted parasitics of the slow corner; else the wires are
#                 estimated from global routing where the database has it,
#                 else from placement
#   CLASS_PROPAGATED  1 once the clock tree is built (default 1 with a SPEF)
#   CLASS_REPORT  where to write the table; the worst path of each class
#                 goes beside it (.paths), and each endpoint counted with its
#                 slack and launching register (.ends)
#   CLASS_SLACK_PS    endpoints under this slack are counted (default 0)
#
# A class is matched on the launching register or port and on the endpoint,
# in the order below; an endpoint that no class takes is counted as other.
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

foreach name {CLASS_ODB CLASS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "path-classes: $name is not set" }
}
set odb $::env(CLASS_ODB)
set spef [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set propagated [expr {[info exists ::env(CLASS_PROPAGATED)] ? $::env(CLASS_PROPAGATED) : ($spef ne "")}]
set limit_ps [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 0}]

read_views {slow}
read_db $odb
set_wire_models
if {$spef ne ""} {
    read_spef -corner slow $spef
    set wires "extracted ($spef)"
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL" && ![catch { estimate_parasitics -global_routing }]} {
    set wires "global routing estimate"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set ::clock_tree_built $propagated
read_constraints $root/constraints/func.sdc

# {name start-pattern end-pattern}; patterns are regular expressions on the
# launching register's or port's name and on the endpoint pin. The busy
# stage's registers are the message's (busy_*) and the ways' read words and
# last writes, which its compare reads.
set busy {^(busy_|u_state_cache\.(last_|g_way\[\d+\]\.(last_|read_word)))}
set classes [list \
    [list "busy stage to the dispatch slots' gate enables" $busy {^u_dispatch\.g_slot\[\d+\]\.u_gate\.}] \
    [list "busy stage to other clock-gate enables" $busy {_gate\.u_cell}] \
    [list "busy stage to registers" $busy {.}] \
    {"dispatch read pointer to the gather registers" {^u_dispatch\.read_pointer} {^u_dispatch\.gather_}} \
    {"macro outputs" {u_macro$} {.}} \
    {"macro inputs" {.} {u_macro/}} \
    {"completion and parking lists to the state cache and next pointers" {^(u_completion\.|u_state_cache\.g_list)} {.}} \
    {"directory ECC and compare" {^u_directory\.} {^u_directory\.}} \
    {"queue reads and replays to issue, table and payload" {^(u_ingress\.|replay_)} {.}} \
    {"input ports" {^PORT:} {.}} \
    {"output ports" {.} {^PORT:}} \
    {"other" {.} {.}}]

# The launching register's instance, or PORT:name for an input port
proc path_start {path} {
    set pins [$path pins]
    for {set i [expr {[llength $pins] - 1}]} {$i >= 0} {incr i -1} {
        set pin [lindex $pins $i]
        if {[$pin is_top_level_port]} {
            if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "clk"} { return PORT:[get_full_name $pin] }
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(DFF|SDF|DHL|DLL|fake)} [get_property $cell ref_name]]} { return [get_full_name $cell] }
    }
    return unknown
}

proc end_name {end} {
    set pin [$end pin]
    if {[$pin is_top_level_port]} { return PORT:[get_full_name $pin] }
    return [get_full_name $pin]
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit_ps -corner slow]
set stats {}
set listing [open [file rootname $::env(CLASS_REPORT)].ends w]
foreach class $classes { dict set stats [lindex $class 0] {count 0 tns 0.0 worst {} lvt 0 cells 0} }
foreach end $ends {
    set path [$end path]
    set start [path_start $path]
    set finish [end_name $end]
    set slack [sta::time_sta_ui [$end slack]]
    puts $listing [format "%.1f %s %s" $slack $start $finish]
    foreach class $classes {
        lassign $class name start_re end_re
        if {![regexp $start_re $start] || ![regexp $end_re $finish]} continue
        dict with stats $name {
            incr count
            set tns [expr {$tns + $slack}]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $start $finish]
                set worst_end $end
            }
        }
        # Threshold flavour of the cells on the path
        set seen {}
        foreach pin [$path pins] {
            if {[$pin is_top_level_port]} continue
            set cell [get_cells -of_objects $pin]
            set cname [get_full_name $cell]
            if {[dict exists $seen $cname]} continue
            dict set seen $cname 1
            set ref [get_property $cell ref_name]
            if {![string match *_ASAP7_75t_* $ref]} continue
            dict with stats $name {
                incr cells
                if {[string match *_75t_L $ref]} { incr lvt }
            }
        }
        break
    }
}

close $listing
set handle [open $::env(CLASS_REPORT) w]
puts $handle "Setup at the slow corner by path class, endpoints under $limit_ps ps"
puts $handle "Database: $odb"
puts $handle "Wires: $wires; clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $handle [format "Design: WNS %.1f ps, TNS %.1f ps, %d endpoints counted" [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [llength $ends]]
puts $handle ""
puts $handle [format "%-66s %9s %6s %11s %6s  %s" class "worst ps" ends "sum ps" "LVT %" "worst path"]
dict for {name data} $stats {
    dict with data {
        if {!$count} {
            puts $handle [format "%-66s %9s %6d %11s %6s" $name - 0 - -]
            continue
        }
        puts $handle [format "%-66s %9.1f %6d %11.1f %6.1f  %s -> %s" $name [lindex $worst 0] $count $tns [expr {100.0 * $lvt / max(1, $cells)}] [lindex $worst 1] [lindex $worst 2]]
    }
}
close $handle
set paths [open [file rootname $::env(CLASS_REPORT)].paths w]
close $paths
dict for {name data} $stats {
    if {![dict get $data count]} continue
    set pin [lindex [dict get $data worst] 2]
    set pin [regsub {^PORT:} $pin {}]
    set handle [open [file rootname $::env(CLASS_REPORT)].paths a]
    puts $handle "=== $name"
    close $handle
    report_checks -path_delay max -to [get_pins -quiet $pin] -corner slow -format full_clock_expanded -digits 1 >> [file rootname $::env(CLASS_REPORT)].paths
}
puts "path-classes: wrote $::env(CLASS_REPORT)"
