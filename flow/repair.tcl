# Timing repair on the routed database of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/repair
set reports $build/reports/repair
file mkdir $stage_dir $reports

# Read the routed design at both corners
read_views
read_db $build/route/$design.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Extract the routed wires once and annotate both corners, as the hand-off
# views and sign-off do
proc annotate {name} {
    global stage_dir platform_dir
    set spef $stage_dir/$name.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
define_process_corner -ext_model_index 0 X
annotate routed

# Read the constraints on the extracted tree, since the port budgets count
# from its mean arrival
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

proc report_slack {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "%-8s setup WNS %7.1f ps at SS, hold WNS %6.1f ps" $label $setup $hold]
    return [list $setup $hold]
}
lassign [report_slack routed] setup hold
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $reports/setup_routed.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/hold_routed.rpt

# Repair only a database that misses these margins, so that a routed design
# that meets them passes through unchanged. Global routing judged the wires
# from estimates: run f3 lost 7 ps of hold at FF from there to the routed
# wires, and run f4 met setup at global routing by -2.5 ps.
set setup_target_ps 5
set hold_target_ps 5
if {$setup >= $setup_target_ps && $hold >= $hold_target_ps} {
    puts "Routed timing meets the margins; nothing to repair"
    save final
    exit
}

# Note each cell's master and place, so that the nets of changed cells can be found
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with data cells only, the clock tree kept, and place the changes
remove_fillers
global_route -start_incremental
if {$setup < $setup_target_ps} {
    repair_timing -setup -setup_margin [expr {$setup_target_ps + 5}]
}
if {$hold < $hold_target_ps} {
    repair_timing -hold -hold_margin [expr {$hold_target_ps + 5}] -max_buffer_percent 5
}
detailed_placement

# Take up the wires of every net on a new, resized or moved cell, so that
# the router routes them again
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Changed $changed cells; rerouting [dict size $nets] nets"
global_route -end_incremental

# Route the changed nets and fill again
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
set fill_cells {}
foreach flavor $flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement [lsort -unique $fill_cells]
global_connect
check_placement -verbose

# Judge the repaired wires as the routed ones
annotate repaired
report_slack repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $reports/setup_repaired.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/hold_repaired.rpt
save final
