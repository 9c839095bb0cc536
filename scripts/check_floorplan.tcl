# Floorplan and scan check of hsc

source [file join [file dirname [info script]] .. flow config.tcl]

# Check the flow's placed database, or the one that CHECKED_ODB names. With
# REVISION=eco, check the ECO's routed database, whose completion pins are on
# the north edge.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision ni {base eco}} { error "unknown revision $revision" }
set default_odb [expr {$revision eq "eco" ? "[file dirname $build]/${design}_eco/final/$design.odb" : "$build/place/$design.odb"}]
set odb [expr {[info exists ::env(CHECKED_ODB)] ? $::env(CHECKED_ODB) : $default_odb}]
if {![file exists $odb]} { error "no database at $odb" }
read_db $odb
puts "Checking $odb, $revision revision"

set failures 0
proc result {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} { incr ::failures }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_middle_x [expr {($core_left + $core_right) / 2}]
set core_middle_y [expr {($core_bottom + $core_top) / 2}]
set tolerance 0.01

# Check the outline: the die holds the aspect ratio within one site, and
# both die and core have the frozen sizes
puts "Outline"
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($die_width - $aspect_ratio * $die_height) <= $site_width + 1e-6}] \
    [format "die %.3f x %.3f um, east-west %.4f times north-south (%.2f within one site of %.3f um)" $die_width $die_height $ratio $aspect_ratio $site_width]
lassign $die_size frozen_width frozen_height
result [expr {abs($die_width - $frozen_width) < 1e-6 && abs($die_height - $frozen_height) < 1e-6}] \
    [format "die is the frozen %.3f x %.3f um" $frozen_width $frozen_height]
lassign $core_size frozen_width frozen_height
result [expr {abs($core_width - $frozen_width) < 1e-6 && abs($core_height - $frozen_height) < 1e-6}] \
    [format "core %.3f x %.3f um is the frozen %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]

# Check utilization
puts "Utilization"
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
result [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"

# The target holds for the placed design. A routed database (the ECO
# revision's, or a level made by a metal-only change, CHECKED_STAGE=final)
# also carries the tree, hold buffers and repair, so its figure is only shown.
set routed [expr {$revision eq "eco" || ([info exists ::env(CHECKED_STAGE)] && $::env(CHECKED_STAGE) eq "final")}]
if {!$routed} {
    result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
    puts [format "     utilization %.1f%% routed, fill left out (the target of %.0f%% is checked on the placed base)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Check macro places and orientations
puts "Macros"
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend found [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
        }
    }
    return [lsort -real -index 1 $found]
}

# Check that macros in x order alternate MY and R0, so that each pair faces
# across its channel, and that the channel has the planned width
proc check_facing_pairs {label macros channel} {
    for {set i 0} {$i < [llength $macros]} {incr i 2} {
        lassign [lindex $macros $i] west_name - - west_right - west_orient
        lassign [lindex $macros [expr {$i + 1}]] east_name east_left - - - east_orient
        set gap [expr {$east_left - $west_right}]
        result [expr {$west_orient eq "MY" && $east_orient eq "R0"}] "$label $west_name ($west_orient) and $east_name ($east_orient) face each other"
        result [expr {abs($gap - $channel) <= 0.1}] [format "$label channel of %.2f um, planned %.1f" $gap $channel]
    }
}

set banks [macros_of fakeram_256x128]
set ways [macros_of fakeregfile_64x64]
set payloads [macros_of fakeregfile_128x64]
result [expr {[llength $banks] == 4 && [llength $ways] == 4 && [llength $payloads] == 2}] \
    "4 banks, 4 ways and 2 payload macros ([llength $banks], [llength $ways], [llength $payloads])"

check_facing_pairs bank $banks $bank_channel
foreach bank $banks {
    lassign $bank name left bottom right top
    result [expr {abs($bottom - $core_bottom) <= $tolerance}] "bank $name is flush with the south edge"
}
set bank_west [lindex $banks 0 1]
set bank_east [lindex $banks end 3]
result [expr {$bank_east > $core_middle_x + 0.25 * $core_width && $bank_west < $core_middle_x}] \
    [format "banks span %.1f to %.1f um, from the centre eastward" $bank_west $bank_east]

check_facing_pairs way $ways $way_channel
set bank_top [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 4 }]]
foreach way $ways {
    lassign $way name left bottom right top
    result [expr {$bottom >= $bank_top + 2 * $macro_halo - $tolerance && $left >= $bank_west - $tolerance && $right <= $bank_east + $tolerance}] \
        "way $name lies north of the banks"
}

foreach payload $payloads {
    lassign $payload name left bottom right top orient
    result [expr {$orient eq "MY"}] "payload $name has its pins east ($orient)"
    result [expr {$left > $core_middle_x && $top > $core_middle_y}] "payload $name lies in the north-east"
}

# Check the halos
puts "Keep-outs"
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend halos [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            if {$intruders < 5} { puts "     [$inst getName] lies in the halo of $name" }
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "no cell within $macro_halo um of a macro ($intruders found)"

# Check that no two macros share a halo
set crowded 0
foreach first $halos {
    lassign $first first_name first_left first_bottom first_right first_top
    foreach second $halos {
        lassign $second second_name second_left second_bottom second_right second_top
        if {[string compare $first_name $second_name] >= 0} continue
        if {$first_left < $second_right && $first_right > $second_left && $first_bottom < $second_top && $first_top > $second_bottom} {
            puts "     $first_name and $second_name are less than [expr {2 * $macro_halo}] um apart"
            incr crowded
        }
    }
}
result [expr {$crowded == 0}] "every two macros at least [expr {2 * $macro_halo}] um apart ($crowded pairs closer)"

# Check pin edges and layers
puts "Pins"
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
            if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
            if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
            if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
        }
    }
    return {none none 0}
}
set completion_side [expr {$revision eq "eco" ? "north" : "east"}]
set rules [list {req_* west} {rsp_* west} {dsp_* east} [list cpl_* $completion_side] {clk south} {rst_n south} {scan_* south}]
set misplaced 0
set wrong_layer 0
set low_completions 0
set completion_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_side $bterm] side layer position
    set expected none
    foreach rule $rules {
        if {[string match [lindex $rule 0] $name]} { set expected [lindex $rule 1]; break }
    }
    if {$side ne $expected} {
        if {$misplaced < 5} { puts "     $name is on the $side edge, not $expected" }
        incr misplaced
    }
    set layers [expr {$side in {west east} ? $pin_layers_vertical_edges : $pin_layers_horizontal_edges}]
    if {$layer ni $layers} {
        if {$wrong_layer < 5} { puts "     $name is on $layer, not [join $layers /]" }
        incr wrong_layer
    }
    if {[string match cpl_* $name]} { lappend completion_pins [list $name [um $position] $side] }
    if {[string match cpl_* $name] && [um $position] < [um [$die yMax]] / 2} { incr low_completions }
}
result [expr {$misplaced == 0}] "every pin on its edge ($misplaced misplaced)"
result [expr {$wrong_layer == 0}] "pins on [join $pin_layers_vertical_edges /] east and west, [join $pin_layers_horizontal_edges /] north and south ($wrong_layer on other layers)"
if {$revision eq "base"} {
    result [expr {$low_completions == 0}] "completion pins in the upper half of the east edge ($low_completions below)"
} else {
    # Check the ECO's completion pins against the eastern third and the pin file
    set third_west [expr {[um [$die xMin]] + [um [$die dx]] * 2 / 3}]
    set outside 0
    foreach pin $completion_pins {
        lassign $pin - position side
        if {$side ne "north" || $position < $third_west} { incr outside }
    }
    result [expr {$outside == 0}] [format "completion pins east of x %.3f um, in the eastern third of the north edge (%d outside)" $third_west $outside]
    set handle [open $root/eco/completion_pins.txt]
    set order {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend order $line }
    }
    close $handle
    set placed [lmap pin [lsort -real -index 1 $completion_pins] { lindex $pin 0 }]
    set first_wrong none
    foreach found $placed listed $order {
        if {$found ne $listed} { set first_wrong "$found where $listed is listed"; break }
    }
    result [expr {$first_wrong eq "none"}] \
        "[llength $placed] completion pins west to east in the order of eco/completion_pins.txt, [llength $order] listed (first out of order: $first_wrong)"
}

# Check scan flops and chains
puts "Scan"
set plain 0
set scan {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { incr plain }
    if {[string match SDFH* $master]} { lappend scan $inst }
}
result [expr {$plain == 0}] "every plain flop is a scan flop ([llength $scan] scan, $plain plain)"
set floating 0
foreach inst $scan {
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr floating }
}
result [expr {$floating == 0}] "every scan input is driven ($floating floating)"

# Return the scan flops and ports that a net reaches, through repair buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
            }
        }
    }
    return $found
}

set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach load [scan_loads [$block findNet "scan_in\[$chain\]"]] {
        if {[lindex $load 0] eq "flop"} { set stitched 1 }
    }
}
if {!$stitched} {
    puts "     chains are not stitched yet: no scan input port reaches a scan flop"
} else {
    set chained {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [$block findNet "scan_in\[$chain\]"]
        set length 0
        set ends 0
        while {1} {
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            if {[lsearch -exact $loads [list port "scan_out\[$chain\]"]] >= 0} { set ends 1 }
            if {[llength $flops] != 1} break
            set next [lindex $flops 0 1]
            if {[dict exists $chained [$next getName]]} break
            dict set chained [$next getName] $chain
            incr length
            set net [[$next findITerm QN] getNet]
        }
        result [expr {$ends && $length > 0}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
        lappend lengths $length
    }
    result [expr {[dict size $chained] == [llength $scan]}] "every scan flop is on a chain ([dict size $chained] of [llength $scan])"
    result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains are balanced ([join $lengths {, }])"
}

# Check routing and supply layers
puts "Layers"
result [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] "signals are routed on $min_routing_layer to $max_routing_layer"
set high_signal 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > 7} { incr high_signal }
    }
}
result [expr {$high_signal == 0}] "no signal wire above M7 ($high_signal found)"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
    set straps [lsort [dict keys $layers]]
    # The plan's grid: straps on M5 to M9, M7 among them since run f2
    result [expr {$straps eq {M5 M6 M7 M8 M9}}] "$name straps on [join $straps {, }]"
    result [expr {[dict keys $pin_layers] eq $supply_pin_layer}] "$name block pins on [join [dict keys $pin_layers] {, }]"
}

# Check the spare clusters against the grid of flow/spares.tcl
puts "Spare cells"

source $root/flow/spares.tcl
set spare_contents [spare_contents]
set spare_cells {}
set spare_types {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict set spare_cells [$inst getName] $inst
    dict incr spare_types [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
}
if {[catch { spare_clusters } spare_grid]} {
    result 0 "spare grid laid out ($spare_grid)"
    set spare_grid {}
}

# Match each cluster's cells and masters, and measure its centre from its place
set spare_limit 5.0
set missing_clusters {}
set changed_clusters {}
set distant_clusters {}
set spare_offsets {}
set spare_spread {0.0 -}
set listed_spares {}
foreach cluster $spare_grid {
    lassign $cluster name grid_x grid_y x y
    set found {}
    set problems {}
    foreach {suffix master} $spare_contents {
        dict set listed_spares ${name}_$suffix 1
        if {![dict exists $spare_cells ${name}_$suffix]} {
            lappend problems "no $suffix"
            continue
        }
        set inst [dict get $spare_cells ${name}_$suffix]
        if {![spare_master_ok $suffix $master [[$inst getMaster] getName]]} { lappend problems "$suffix is [[$inst getMaster] getName], not $master" }
        lappend found $inst
    }
    if {![llength $found]} {
        lappend missing_clusters $name
        continue
    }
    if {[llength $problems]} { lappend changed_clusters "$name: [join $problems {, }]" }
    set centres [lmap inst $found {
        set box [$inst getBBox]
        list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
    set offset [expr {hypot($centre_x - $x, $centre_y - $y)}]
    lappend spare_offsets $offset
    if {$offset > $spare_limit} { lappend distant_clusters [format "%s %.2f um from (%.2f, %.2f)" $name $offset $x $y] }
    foreach centre $centres {
        set distance [expr {hypot([lindex $centre 0] - $centre_x, [lindex $centre 1] - $centre_y)}]
        if {$distance > [lindex $spare_spread 0]} { set spare_spread [list $distance $name] }
    }
}
set extra_spares [lmap name [dict keys $spare_cells] { expr {[dict exists $listed_spares $name] ? [continue] : $name} }]

foreach name [lrange $missing_clusters 0 4] { puts "     cluster $name is missing" }
result [expr {![llength $missing_clusters]}] "every one of the [llength $spare_grid] clusters of the spare grid present ([llength $missing_clusters] missing)"
foreach entry [lrange $changed_clusters 0 4] { puts "     cluster $entry" }
result [expr {![llength $changed_clusters]}] "each cluster holds exactly its [expr {[llength $spare_contents] / 2}] cells and masters ([llength $changed_clusters] changed)"
foreach name [lrange $extra_spares 0 4] { puts "     $name belongs to no cluster of the grid" }
result [expr {![llength $extra_spares]}] "no spare cell outside the grid's clusters ([llength $extra_spares] found)"
foreach entry [lrange $distant_clusters 0 4] { puts "     cluster $entry" }
result [expr {[llength $spare_offsets] && ![llength $distant_clusters]}] \
    "every cluster centred within $spare_limit um of its place ([llength $distant_clusters] farther)"

# Show the count, types and spread
puts "     [dict size $spare_cells] spare cells in [expr {[llength $spare_grid] - [llength $missing_clusters]}] clusters: [join [lmap type [lsort [dict keys $spare_types]] { string cat $type " " [dict get $spare_types $type] }] {, }]"
if {[llength $spare_offsets]} {
    puts [format "     cluster centres %.2f um from their places on average, at most %.2f; cells at most %.2f um from their cluster's centre (%s)" \
        [expr {[tcl::mathop::+ {*}$spare_offsets] / [llength $spare_offsets]}] [tcl::mathfunc::max {*}$spare_offsets] {*}$spare_spread]
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
