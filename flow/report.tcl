# Timing, area and layout reports of a stage
source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set reports $build/reports/$stage
file mkdir $reports
read_views
read_db $build/$stage/$design.odb

# Apply the ECO revision's port budgets on request
set budgets base
if {[info exists ::env(BUDGETS)] && $::env(BUDGETS) eq "eco"} {
    set budgets eco
    set ingress_input 580
    set dispatch_output 610
}

# Time the functional mode as sign-off does, with scan enable low
read_constraints $root/constraints/func.sdc
set_wire_models
estimate_parasitics -placement

set summary [open $reports/summary_$budgets.txt w]
proc note {line} {
    puts $line
    puts $::summary $line
}
note "stage $stage, $budgets port budgets, ideal clocks, placement parasitics"

# Slack at each corner
foreach corner {slow fast} {
    note [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}

# Slack of the port paths, which the ECO budgets tighten
foreach {name from to} [list \
    "ingress inputs" [get_ports {req_valid req_data[*] rsp_valid rsp_data[*]}] {} \
    "completion inputs" [get_ports {cpl_valid cpl_data[*]}] {} \
    "dispatch outputs" {} [get_ports {dsp_valid dsp_data[*]}] \
    "credit outputs" {} [get_ports {req_credit rsp_credit cpl_credit}]] {
    set selection [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
    set path [lindex [find_timing_paths {*}$selection -path_delay max -sort_by_slack -group_path_count 1] 0]
    note [format "%-18s worst setup slack %8.1f ps at %s" $name [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} \
    -digits 1 > $reports/setup_$budgets.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} \
    -digits 1 > $reports/hold_$budgets.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/setup_ends_$budgets.rpt
if {$budgets eq "eco"} {
    close $summary
    exit
}

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set handle [open $reports/electrical.rpt]
set violations [regexp -all -nocase {VIOLATED} [read $handle]]
close $handle
note "electrical violations (slew, capacitance, fanout): $violations"

# Area, utilization and threshold mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind [expr {[$master isBlock] ? "macros" : ([$master getType] eq "CORE" ? "cells" : "taps")}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
note [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
note [format "area: cells %.1f um2, taps and end caps %.1f um2, macros %.1f um2" \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
note [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
lassign [count_slvt] cells fast
note [format "cells %d, SLVT %d (%.1f%%)" [llength $cells] [llength $fast] [expr {100.0 * [llength $fast] / [llength $cells]}]]
report_cell_usage -verbose -file $reports/cell_usage.rpt

# Overflow from the placement logs
proc read_log {name} {
    set log $::build/logs/$name.log
    if {![file exists $log]} { error "no log of the $name stage at $log" }
    set handle [open $log]
    set text [read $handle]
    close $handle
    return $text
}
set rows [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} [read_log global]]
if {![llength $rows]} { error "no global placement overflow in the global stage's log" }
note "final global placement overflow [lindex $rows end]"
if {![regexp {Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [read_log $stage] -> usage horizontal vertical overflow]} {
    error "no global routing congestion report in the $stage stage's log"
}
note "global routing estimate: usage $usage%, overflow $overflow (largest $horizontal horizontal, $vertical vertical)"
close $summary

# Draw the placed design without its supply nets
set image $reports/$design.png
gui::show [string map [list IMAGE $image] {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 IMAGE
}] false
puts "Wrote $image"
