# Timing repair on the routed database of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/repair
set reports $build/reports/repair
file mkdir $stage_dir $reports

# Read the routed design at both corners
read_views
read_db $build/route/$design.odb
set_wire_models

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

# Repair setup by threshold swaps alone, which keep every cell's footprint
# and pins, so that the routed wires stay as they are. Hold repair needs new
# buffers and so new wires: an incremental detailed route of f3's database
# left 3,038 nets broken ("pin not visited"), so this stage leaves hold to
# the routed result and only reports it. The margin covers the difference
# between this extraction and sign-off's, which was nil on f3.
set setup_target_ps 5
if {$setup >= $setup_target_ps} {
    puts "Routed setup meets its margin; nothing to repair"
    save final
    exit
}

# Note each cell's master, footprint and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$master getName] [$master getWidth] [$inst getLocation]]
}

# Start an incremental global route only so that the router follows the
# swaps, which crash it otherwise; it is never ended, so the guides stay
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_route -start_incremental
# Leave out pin swaps and the last sizing pass, which move pins under the wires
repair_timing -setup -setup_margin [expr {$setup_target_ps + 5}] -sequence vt_swap -match_cell_footprint \
    -skip_pin_swap -skip_last_gasp

# Stop if any cell was added, moved or changed its footprint
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "repair added $name" }
    lassign [dict get $before $name] master width location
    if {[[$inst getMaster] getWidth] != $width || [$inst getLocation] ne $location} {
        error "repair moved or resized $name"
    }
    if {[[$inst getMaster] getName] ne $master} { incr swapped }
}
if {[dict size $before] != [llength [$block getInsts]]} { error "repair removed cells" }
puts "Swapped the threshold flavor of $swapped cells; no wire changed"

report_slack repaired
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $reports/setup_repaired.rpt
save final
