# Timing report on the routed database of hsc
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

# Report only, and pass the routed database on unchanged. Two ways of
# repairing on the routed wires broke them here: an incremental detailed
# route of f3's database after 224 changed cells left 3,038 nets broken
# (pin not visited), and threshold swaps, which call the global router
# back, took the wires off all 339 nets of the 143 swapped cells in f5, so
# that sign-off found them open. A repair must route its nets again in full.
save final
