# Clock tree report of hsc

source [file join [file dirname [info script]] .. flow common.tcl]
source $root/flow/clock.tcl

# Read a stage's database at every corner
set stage $::env(STAGE)
set reports $build/reports/$stage
file mkdir $reports
read_views {slow typical fast}
read_db $build/$stage/$design.odb
puts "Read $build/$stage/$design.odb"

# Take the extracted parasitics of the final views, else estimate from placement
set_wire_models
set parasitics "placement estimates"
if {$stage eq "final"} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $build/final/${design}_$corner.spef
    }
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
}

# Time the functional mode as sign-off does, with scan enable low. The
# constraints come after the parasitics, as in sign-off, since the port
# budgets count from the register nearest the mean arrival on them.
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

set report [open $reports/clock.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}
line "Clock clk at stage $stage, $parasitics, times in ps"

# Gather arrivals at every register, then group them
lassign [clock_arrivals clk] arrivals means
set macros [::clock_arrival::macros]
set groups {registers {} ungated {} gated {} macros {}}
dict for {pin corners} $arrivals {
    set inst [get_cells -of_objects [get_pins $pin]]
    if {[get_property $inst ref_name] in $macros} {
        dict lappend groups macros $pin
        continue
    }
    dict lappend groups registers $pin
    dict lappend groups [expr {[behind_gate $inst] ? "gated" : "ungated"}] $pin
}

# Insertion delay and skew by group
line ""
line "Insertion delay and skew"
line [format "%-8s %-10s %7s %8s %8s %8s %8s" corner group pins min mean max skew]
foreach corner {slow typical fast} {
    foreach group {registers ungated gated macros} {
        set pins [dict get $groups $group]
        if {![llength $pins]} continue
        set times [lmap pin $pins { dict get $arrivals $pin $corner }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        line [format "%-8s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $pins] $low $mean $high [expr {$high - $low}]]
    }
}

# Registers at ports against the registers' mean arrival. The plan holds
# them within port_skew_ps of it; PORT_SKEW_PS replaces that bound for the
# check's bad case.
set port_limit [expr {[info exists ::env(PORT_SKEW_PS)] ? $::env(PORT_SKEW_PS) : $::port_skew_ps}]
set port_over 0
set port_pins {}
foreach pin [port_register_pins] {
    if {[dict exists $arrivals $pin] && $pin ni [dict get $groups macros]} { lappend port_pins $pin }
}
line ""
line "Port registers against the mean arrival (limit $port_limit ps)"
line [format "%-8s %7s %8s %10s %8s  %s" corner pins mean "worst off" over "worst pin"]
foreach corner {slow typical fast} {
    set mean [dict get $means $corner]
    set worst {0 -}
    set over 0
    foreach pin $port_pins {
        set off [expr {[dict get $arrivals $pin $corner] - $mean}]
        if {abs($off) > $port_limit} { incr over }
        if {abs($off) > abs([lindex $worst 0])} { set worst [list $off $pin] }
    }
    line [format "%-8s %7d %8.1f %+10.1f %8d  %s" $corner [llength $port_pins] $mean {*}[lrange $worst 0 0] $over [lindex $worst 1]]
    incr port_over $over
}

# Macro clock pins against the mean arrival
line ""
line "Macro clock pins against the mean arrival"
line [format "%-56s %8s %8s %8s" pin slow typical fast]
foreach pin [lsort [dict get $groups macros]] {
    set offsets [lmap corner {slow typical fast} { expr {[dict get $arrivals $pin $corner] - [dict get $means $corner]} }]
    line [format "%-56s %+8.1f %+8.1f %+8.1f" $pin {*}$offsets]
}

# Worst clock slew at the register and macro clock pins
line ""
line "Clock slew at the clock pins (limit 60 ps at typical)"
line [format "%-8s %-10s %8s  %s" corner group slew pin]
foreach corner {slow typical fast} {
    foreach group {registers macros} {
        set worst {0 -}
        foreach pin [dict get $groups $group] {
            set vertex [lindex [[get_pins $pin] vertices] 0]
            set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
            if {$slew > [lindex $worst 0]} { set worst [list $slew $pin] }
        }
        line [format "%-8s %-10s %8.1f  %s" $corner $group {*}$worst]
    }
}
close $report
puts "Wrote $reports/clock.txt"

# The verdict, on the routed tree only: no port register off the mean by
# more than the bound, and a port register found at all. Earlier stages
# report without one.
if {$stage ne "final"} exit
if {![llength $port_pins]} {
    puts "FAIL: clock-report found no port register"
    exit 1
}
if {$port_over} {
    puts "FAIL: clock-report $port_over port register pins over $port_limit ps from the mean arrival, counted over the three corners"
    exit 1
}
puts "PASS: clock-report [llength $port_pins] port registers within $port_limit ps of the mean arrival at every corner"
