# Routed repair of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/repair
set reports $build/reports/repair
file mkdir $stage_dir $reports

# Read the routed design at both corners
read_views
read_db $build/route/$design.odb
set_wire_models
set block [ord::get_db_block]

# Annotate both corners with the routed wires' parasitics, extracted in a
# session of their own so that this database keeps its wires as routed
foreach corner {slow fast} { read_spef -corner $corner $stage_dir/routed.spef }

# Read the constraints on the extracted tree, since the port budgets count
# from its mean arrival
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

proc slack_summary {label} {
    set setup [sta::worst_slack -max -scene slow]
    set hold [sta::worst_slack -min -scene fast]
    set failing [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "%-8s setup WNS %7.1f ps at SS on %d endpoints, hold WNS %6.1f ps at FF" $label $setup $failing $hold]
    return [list $setup $hold]
}
lassign [slack_summary routed] setup_before hold_before
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $reports/setup_routed.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $reports/hold_routed.rpt

# Return the LVT logic cell of a data path pin that has an SLVT twin of the
# same footprint, or nothing. Registers, clock gates and clock buffers keep
# their cells, so the tree stays as built.
proc swappable {pin} {
    if {[$pin is_top_level_port]} return
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} return
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} return
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} return
    }
    set twin [string range $master 0 end-1]SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} return
    return [list $inst $twin]
}

# Swap LVT cells on the failing setup paths to SLVT, worst paths first. The
# twins share the layout of every metal and via, so the routed wires and the
# extracted parasitics stay valid and no net is routed again. Repairs that
# move or resize cells took wires off their nets here (runs f4 and f5).
set margin_ps 5
set swapped {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin_ps]
    if {![llength $ends]} break
    set count 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set found [swappable $pin]
            if {![llength $found]} continue
            lassign $found inst twin
            if {[dict exists $swapped [$inst getName]]} continue
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            replace_cell [$inst getName] $twin
            incr count
        }
    }
    puts [format "Pass %2d: %3d paths under %.0f ps, %4d cells swapped to SLVT, setup WNS %.1f ps" $pass \
        [llength $ends] $margin_ps $count [sta::worst_slack -max -scene slow]]
    if {!$count} break
}

# Undo any swap that a hold miss at the fast corner runs through
set ends [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -corner fast]
set restored 0
foreach end $ends {
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $swapped $name]} continue
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        incr restored
    }
}
puts "Swaps undone on hold paths: $restored"

# Record the swaps and the slack after them
set list [open $reports/swaps.txt w]
dict for {name master} $swapped { puts $list "$name $master [[[$block findInst $name] getMaster] getName]" }
close $list
puts "Cells swapped to SLVT: [dict size $swapped], listed in $reports/swaps.txt"
lassign [slack_summary repaired] setup_after hold_after
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -corner slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -corner fast > $reports/hold.rpt
save final
