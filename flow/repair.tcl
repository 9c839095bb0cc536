# Routed repair of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/repair
set reports $build/reports/repair
file mkdir $stage_dir $reports

# Read the routed design at every corner
set repair_corners {slow typical fast}
read_views $repair_corners
read_db $build/route/$design.odb
set_wire_models
set block [ord::get_db_block]

# Hold the spares for the swaps and buffers, locked in place
source $root/flow/spares.tcl
hold_spares 1

# Annotate every corner with the routed wires' parasitics, extracted in a
# session of their own so that this database keeps its wires as routed. The
# placement estimate comes first only to set up the estimator for the nets
# that a hold buffer makes.
estimate_parasitics -placement
foreach corner $repair_corners { read_spef -corner $corner $stage_dir/routed.spef }

# Read the constraints on the extracted tree, since the port budgets count
# from its mean arrival. Scan enable stays free, so that its hold, the same
# here as in the shift mode, is repaired on the routed wires too.
set scan_enable_free 1
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

# Time scan enable for setup in the shift mode alone, whose 10 ns period it
# switches in; at the functional period it would only draw buffers
set_false_path -setup -from [get_ports scan_en]

proc slack_summary {label} {
    set setup [sta::worst_slack -max -scene slow]
    set failing [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set holds [lmap corner $::repair_corners { format "%.1f" [sta::worst_slack -min -scene $corner] }]
    puts [format "%-8s setup WNS %7.1f ps at SS on %d endpoints, hold WNS %s ps at SS, TT and FF" $label $setup $failing [join $holds ", "]]
    return [list $setup [tcl::mathfunc::min {*}$holds]]
}
lassign [slack_summary routed] setup_before hold_before
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $reports/setup_routed.rpt
foreach corner $repair_corners {
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner $corner > $reports/hold_routed_$corner.rpt
}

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

# Undo any swap that a hold miss at any corner runs through
set ends [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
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

# Note each cell and each net's pins, to find what the hold repair changes
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set routed_cells {}
foreach inst [$block getInsts] { dict set routed_cells [$inst getName] 1 }
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set routed_nets [$net getName] [net_pins $net] }
}

# Mend the hold misses left on the routed wires with buffers. Only the nets
# that they change lose their wires, and the reroute stage routes those
# alone. Run f6 left the first flops of two chains 3.9 and 2.7 ps short at
# FF, whose branches the routed tree had made 22 ps later than the mean.
# A buffer goes in front of each endpoint under the margin at any corner,
# pass by pass. The resizer's hold repair and insert_buffer both stopped
# here on the parasitics read from the SPEF (EST-0104), so the buffers are
# made in the database and their nets are estimated one by one. The margin
# of 2 ps covers the difference between this extraction and sign-off's,
# which read up to 1.6 ps apart on f6; run g6, with the margin at FF only,
# kept +1.6 ps at SS on a scan input.
set hold_margin_ps 2
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
remove_fillers
global_route -start_incremental

# Put a buffer between a net and some of its loads, at x y, and estimate
# the two nets it leaves
proc add_buffer {net loads master prefix x y} {
    global block
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach name [list [$net getName] [$output getName]] { est::estimate_parasitic_net [sta::find_net $name] }
    return ${prefix}_$index
}

# Buffer a long net of few loads on each path that still misses setup, at
# its driver. Swaps cannot mend a weak driver on a long wire: run q1's grade had a
# NAND2x1 driving 47 um, 132 ps at SS, on a path that was SLVT already.
set setup_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set setup_tried {}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} break
    set count 0
    foreach end $ends {
        set longest {}
        set launched 0
        foreach pin [lreverse [[$end path] pins]] {
            if {[$pin is_top_level_port]} {
                set launched [expr {[get_full_name $pin] ni $clock_ports}]
                continue
            }
            if {![$pin is_driver]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [$inst getMaster]
            if {!$launched} {
                set launched [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
                continue
            }
            set iterm [$inst findITerm [sta::get_name [$pin port]]]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $setup_tried [$net getName]] || [llength [$net getITerms]] > 5} continue
            set box [$net getTermBBox]
            set length [expr {double([$box dx] + [$box dy]) / $dbu}]
            if {$length > 20 && (![llength $longest] || $length > [lindex $longest 1])} { set longest [list $iterm $length] }
        }
        if {![llength $longest]} continue
        lassign $longest iterm length
        set net [$iterm getNet]
        dict set setup_tried [$net getName] 1
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        set name [add_buffer $net $loads $setup_master setup_routed {*}[[$iterm getInst] getLocation]]
        incr count
        puts [format "  %s: %.1f ps, %s of %.1f um buffered at its driver by %s" [get_full_name [$end pin]] \
            [sta::time_sta_ui [$end slack]] [$net getName] $length $name]
    }
    puts [format "Setup pass %d: %d endpoints under 0 ps, %d nets buffered, setup WNS now %.1f ps" $pass [llength $ends] $count \
        [sta::worst_slack -max -scene slow]]
    if {!$count} break
}

# Buffer the loads over their slew limit halfway from the driver, since
# the wire's resistance sets their slew. Run q1's base had 12 head
# registers 29 um from a BUFx24, at 336 ps at FF against a limit of 320.
set slew_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set report [sta::with_output_to_variable text { report_check_types -max_slew -violators }]
set over {}
foreach {all pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} { error "slew repair: cannot take $pin_name" }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [sta::get_name [$pin port]]]
    if {![$iterm isInputSignal]} { error "slew repair: $pin_name over its limit is no load" }
    dict lappend over [[$iterm getNet] getName] $iterm
}
dict for {net_name loads} $over {
    set net [$block findNet $net_name]
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {![llength $driver]} { error "slew repair: $net_name has no driver" }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set x 0
    set y 0
    foreach iterm [lsort -unique $loads] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set n [llength [lsort -unique $loads]]
    set name [add_buffer $net [lsort -unique $loads] $slew_master slew_routed [expr {($driver_x + $x / $n) / 2.0}] [expr {($driver_y + $y / $n) / 2.0}]]
    puts "  $net_name: $n loads over their slew limit, buffered halfway by $name"
}
puts "Slew repair: [dict size $over] nets buffered, [sta::max_slew_violation_count] pins over their limit now"

# Mend the hold misses, pass by pass
for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin_ps]
    if {![llength $ends]} break
    foreach end $ends {
        set pin [$end pin]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [sta::get_name [$pin port]]]
        set name [add_buffer [$iterm getNet] [list $iterm] $hold_master hold_routed {*}[$inst getLocation]]
        puts [format "  %s: %.1f ps, buffered by %s" [get_full_name $pin] [sta::time_sta_ui [$end slack]] $name]
    }
    puts [format "Hold pass %d: %d endpoints under %d ps, hold WNS now %s ps at SS, TT and FF" $pass [llength $ends] $hold_margin_ps \
        [join [lmap corner $repair_corners { format "%.1f" [sta::worst_slack -min -scene $corner] }] ", "]]
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
set added [lmap inst [$block getInsts] { if {[dict exists $routed_cells [$inst getName]]} continue; $inst getName }]
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $routed_nets $name] && [dict get $routed_nets $name] eq [net_pins $net]} continue
    lappend changed $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
global_connect
check_supplies
puts "Hold buffers added: [llength $added], nets to route again: [llength $changed]"

# Record the swaps and buffers, and the slack after them
set list [open $reports/changes.txt w]
dict for {name master} $swapped { puts $list "swapped $name $master [[[$block findInst $name] getMaster] getName]" }
foreach name $added { puts $list "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name $changed { puts $list "rerouted $name" }
close $list
puts "Cells swapped to SLVT: [dict size $swapped], listed in $reports/changes.txt"
lassign [slack_summary repaired] setup_after hold_after
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -corner slow > $reports/setup.rpt
foreach corner $repair_corners {
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -corner $corner > $reports/hold_$corner.rpt
}
save final
