# Layers that the error overflow change altered, from its changed nets
source [file join [file dirname [info script]] .. flow common.tcl]
source $root/eco/fix_logic.tcl

# Read the final database and the change's list of nets, each with the
# layers of its wire in the start database
read_db $build/final/$design.odb
set block [ord::get_db_block]
set handle [open $build/change/nets_changed.txt]
set changed {}
foreach line [split [string trim [read $handle]] \n] {
    if {[string index $line 0] eq "#"} continue

    # Split on spaces, since a net's name can hold escaped brackets
    set fields [regexp -all -inline {\S+} $line]
    dict set changed [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
if {![dict size $changed]} { error "no changed nets listed in $build/change/nets_changed.txt" }

# Each changed net's layers before and after. Every other net keeps its
# wire, which the reroute stage holds and gives back unchanged.
set report [open $build/reports/final/layers.rpt w]
puts $report [format "%-40s %-28s %s" net "start layers" "final layers"]
set all {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the final database" }
    set after [lsort -dictionary [wire_layers $net]]
    if {![llength $after] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { error "net $name has no wire" }
    foreach layer [concat [dict get $changed $name] $after] { dict set all $layer 1 }
    puts $report [format "%-40s %-28s %s" $name [join [dict get $changed $name] " "] [join $after " "]]
}
set order [lsort -dictionary [dict keys $all]]
set metals [lmap layer $order { expr {[string match M* $layer] ? $layer : [continue]} }]
set cuts [lmap layer $order { expr {[string match V* $layer] ? $layer : [continue]} }]
puts $report ""
puts $report "Layers that differ from the start: [join [concat $metals $cuts] { }]"
close $report
puts "Layers that differ from the start, on [dict size $changed] changed nets: [join [concat $metals $cuts] { }]"
