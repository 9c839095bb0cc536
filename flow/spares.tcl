# Spare cells

# Cluster contents, all LVT. The flop's D and every gate input are held low
# by the cluster's tie cell, and gate outputs stay open.
set spare_gates {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv_0 INVx1 inv_1 INVx1
    buf BUFx2 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
}
set spare_flop {flop SDFHx1}
set spare_tie {tie TIELOx1}
set spare_pitch 15.8
set spare_gap 8.0

# Return the cluster's cells as {suffix master}, gates first
proc spare_contents {} {
    global spare_gates spare_flop spare_tie
    set contents {}
    foreach {suffix cell} [concat $spare_gates $spare_flop $spare_tie] {
        lappend contents $suffix ${cell}_ASAP7_75t_L
    }
    return $contents
}

# Tell whether a master is right for a cluster's cell. The flop drives the
# next hop of its scan chain, so placement's repair may size it up like any
# chain flop (run q1: one of 81 to SDFHx2); every other cell keeps its size.
proc spare_master_ok {suffix expected found} {
    if {$suffix eq "flop"} { return [regexp {^SDFHx[1-4]_ASAP7_75t_L$} $found] }
    return [expr {$found eq $expected}]
}

# Return the keep-out boxes in um as {kind x1 y1 x2 y2}: each macro with its
# halo, the busy-stage channels between facing way macros, and the east band
# beside the payload macros, where the dispatch gather sits
proc spare_keepouts {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set boxes {}
    set ways {}
    set payloads {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }] x1 y1 x2 y2
        lappend boxes [list halo [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
        switch [[$inst getMaster] getName] {
            fakeregfile_64x64 { lappend ways [list [$inst getName] $x1 $y1 $x2 $y2] }
            fakeregfile_128x64 { lappend payloads [list $x1 $y1 $x2 $y2] }
        }
    }
    set core_top [expr {[$core yMax] / $dbu}]
    set core_right [expr {[$core xMax] / $dbu}]

    # Busy channels: way 0 faces way 1, way 2 faces way 3
    set ways [lmap way [lsort -dictionary -index 0 $ways] { lrange $way 1 end }]
    foreach {west east} {0 1 2 3} {
        lassign [lindex $ways $west] - y1 x1
        lassign [lindex $ways $east] x2
        lappend boxes [list busy_channel [expr {$x1 + $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 - $macro_halo}] $core_top]
    }

    # Dispatch gather rows, east of the payload column
    set south [tcl::mathfunc::min {*}[lmap box $payloads { lindex $box 1 }]]
    set east [tcl::mathfunc::max {*}[lmap box $payloads { lindex $box 2 }]]
    lappend boxes [list dispatch_gather [expr {$east + $macro_halo}] [expr {$south - $macro_halo}] $core_right $core_top]
    return $boxes
}

# Return the keep-out that a cluster at x y would touch, or nothing
proc spare_blocked {x y boxes} {
    set half_width 2.5
    set half_height 1.0
    foreach box $boxes {
        lassign $box kind x1 y1 x2 y2
        if {$x + $half_width > $x1 && $x - $half_width < $x2 && $y + $half_height > $y1 && $y - $half_height < $y2} { return $kind }
    }
    return
}

# Return the clusters as {name grid_x grid_y x y}: one for each point of a
# regular grid over the core that lies outside the macro halos. A point in
# a busy channel or the dispatch gather rows moves to the nearest free place
# at least spare_gap from every other cluster.
proc spare_clusters {} {
    global spare_pitch spare_gap
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }] core_x1 core_y1 core_x2 core_y2
    set columns [expr {round(($core_x2 - $core_x1) / $spare_pitch)}]
    set rows [expr {round(($core_y2 - $core_y1) / $spare_pitch)}]
    set step_x [expr {($core_x2 - $core_x1) / $columns}]
    set step_y [expr {($core_y2 - $core_y1) / $rows}]
    set boxes [spare_keepouts]

    set placed {}
    set moved {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$core_x1 + ($column + 0.5) * $step_x}]
            set y [expr {$core_y1 + ($row + 0.5) * $step_y}]
            set kind [spare_blocked $x $y $boxes]
            if {$kind eq "halo"} continue
            set name spare_${column}_${row}
            if {$kind eq ""} {
                lappend placed [list $name $x $y $x $y]
            } else {
                lappend moved [list $name $x $y]
            }
        }
    }

    # Search a lattice of 0.54 um around each moved point, nearest first
    foreach point $moved {
        lassign $point name grid_x grid_y
        set best {}
        for {set dx -40.0} {$dx <= 40.0} {set dx [expr {$dx + 0.54}]} {
            for {set dy -40.0} {$dy <= 40.0} {set dy [expr {$dy + 0.54}]} {
                set distance [expr {hypot($dx, $dy)}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                set x [expr {$grid_x + $dx}]
                set y [expr {$grid_y + $dy}]
                if {$x - 2.5 < $core_x1 || $x + 2.5 > $core_x2 || $y - 1.0 < $core_y1 || $y + 1.0 > $core_y2} continue
                if {[spare_blocked $x $y $boxes] ne ""} continue
                set near 0
                foreach other $placed {
                    if {hypot([lindex $other 3] - $x, [lindex $other 4] - $y) < $spare_gap} { set near 1; break }
                }
                if {!$near} { set best [list $distance $x $y] }
            }
        }
        if {![llength $best]} { error "no free place within 40 um for $name" }
        lappend placed [list $name $grid_x $grid_y {*}[lrange $best 1 2]]
    }
    return [lsort -dictionary -index 0 $placed]
}

# Add the clusters at their places, two rows each, for detailed placement
# to legalize with the rest. The flop is clocked from clk and enabled from
# scan_en, and the chains take it by location.
proc insert_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set clock [[$block findBTerm clk] getNet]
    set enable [[$block findBTerm scan_en] getNet]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set count 0
    set clusters [spare_clusters]
    foreach cluster $clusters {
        lassign $cluster name grid_x grid_y x y
        set tie_net [odb::dbNet_create $block ${name}_tie_net]
        set left [expr {round(($x - 1.6) * $dbu)}]
        set bottom [expr {[$core yMin] + int((round($y * $dbu) - [$core yMin]) / $row_height) * $row_height}]
        set offsets [list $left $left]
        foreach {suffix cell} [spare_contents] {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} { error "no cell $cell" }
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            set line [expr {$suffix in {aoi22 oai22 xor2 flop} ? 1 : 0}]
            set inst_x [lindex $offsets $line]
            set inst_x [expr {[$core xMin] + (($inst_x - [$core xMin]) / $site_width) * $site_width}]
            $inst setLocation $inst_x [expr {$bottom + $line * $row_height}]
            $inst setPlacementStatus PLACED
            lset offsets $line [expr {$inst_x + [$master getWidth]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {$suffix eq "tie"} {
                    $iterm connect $tie_net
                } elseif {$suffix eq "flop"} {
                    switch $pin {
                        D { $iterm connect $tie_net }
                        CLK { $iterm connect $clock }
                        SE { $iterm connect $enable }
                    }
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            incr count
        }
    }
    global_connect
    puts "Spare cells: $count in [llength $clusters] clusters"
}

# Return the spare instances, gates and ties apart from flops
proc spare_instances {} {
    set gates {}
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst } else { lappend gates $inst }
    }
    return [list $gates $flops]
}

# Hold the spare gates and their tie nets dont_touch while the resizer
# works, and lock every spare in place once it is legal. A dont_touch
# instance stops the reroute stage's disconnects and a later metal change,
# so save releases them first. The flops stay free, since the tree builder
# connects them. global_connect skips a dont_touch cell with a warning
# each (ODB-0383), which is silenced, since insert_spares connects the
# spares' supplies and check_supplies finds any that it missed.
set spares_held 0
proc spare_touch_list {} {
    lassign [spare_instances] gates flops
    set cells [lmap inst $gates { $inst getName }]
    set nets {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
        }
    }
    return [list $cells $nets [concat $gates $flops]]
}

proc hold_spares {{lock 1}} {
    lassign [spare_touch_list] cells nets all
    suppress_message ODB 383
    if {[llength $cells]} { set_dont_touch [get_cells $cells] }
    if {[llength $nets]} { set_dont_touch [get_nets $nets] }
    if {$lock} {
        foreach inst $all { $inst setPlacementStatus LOCKED }
    }
    set ::spares_held 1
    set ::spares_locked $lock
    puts "Spares held: [llength $cells] gates and ties dont_touch, [expr {[llength $all] - [llength $cells]}] flops free[expr {$lock ? ", all locked in place" : ""}]"
}

proc release_spares {} {
    lassign [spare_touch_list] cells nets all
    if {[llength $cells]} { unset_dont_touch [get_cells $cells] }
    if {[llength $nets]} { unset_dont_touch [get_nets $nets] }
    foreach inst $all {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set ::spares_held 0
}

# Save with the spares released, and hold them again after
if {[llength [info procs save]] && ![llength [info procs save_database]]} {
    rename save save_database
    proc save {name} {
        set held $::spares_held
        if {$held} { release_spares }
        save_database $name
        if {$held} { hold_spares $::spares_locked }
    }
}
