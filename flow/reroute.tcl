# Detailed routing of the nets that a repair on the routed database changed
source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# Read the repaired design from REROUTE_FROM, and save it in REROUTE_TO. A
# later pass starts from the database that the pass before it left.
set stage_dir $build/$::env(REROUTE_TO)
set reports $build/reports/$::env(REROUTE_TO)
set pass [expr {[info exists ::env(REROUTE_PASS)] ? $::env(REROUTE_PASS) : 1}]
file mkdir $stage_dir $reports
read_views
if {$pass == 1} {
    read_db $build/$::env(REROUTE_FROM)/$design.odb
} else {
    read_db $stage_dir/pass_[expr {$pass - 1}].odb
}

# Guides of the held nets that the pass before released, and of this
# stage's nets, from the guides that the first pass found (read_guides
# replaces every net's guides; held nets lose theirs below in any case)
set guides_file $stage_dir/guides_[expr {$pass - 1}].txt
if {$pass > 1 && [file exists $guides_file]} { read_guides $guides_file }
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the empty sites again before routing, as the base does, so that the
# router sees the decap cells' M1 obstructions
if {$pass == 1} {
    set fill_cells {}
    foreach flavor $flavors {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
    }
    filler_placement [lsort -unique $fill_cells]
    global_connect
}
check_placement -verbose

# Copy a net's wire into special wiring: each segment with its width and
# end extensions (half the width unless given), each via and each patch
set decoder [odb::dbWireDecoder]
proc copy_to_special {net} {
    global decoder
    set swire [odb::dbSWire_create $net ROUTED]
    set wire [$net getWire]
    $decoder begin $wire
    set previous {}
    set half 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set previous {}
                set half [expr {[$layer getWidth] / 2}]
            } $odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [expr {$opcode == $odb::dbWireDecoder_POINT ? "[$decoder getPoint] $half" : [$decoder getPoint_ext]}]
                if {[llength $previous]} {
                    lassign $previous x1 y1 e1
                    lassign $point x2 y2 e2
                    if {$x1 > $x2 || $y1 > $y2} { lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2 }
                    if {$y1 == $y2} {
                        odb::dbSBox_create $swire $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y2 + $half}] NONE
                    } else {
                        odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x2 + $half}] [expr {$y2 + $e2}] NONE
                    }
                }
                set previous $point
            } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                odb::dbSBox_create $swire $via [lindex $previous 0] [lindex $previous 1] NONE
                set half [expr {[$layer getWidth] / 2}]
                set previous [list [lindex $previous 0] [lindex $previous 1] $half]
            } $odb::dbWireDecoder_RECT {
                # getRect returns its corners through references, which Tcl
                # cannot take; the four operands follow the patch's opcode
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] dx1 dy1 dx2 dy2
                lassign $previous x y
                odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
            }
    }
}

# Note the nets that this stage routes, in the first pass
set routed_file $stage_dir/routed_nets.txt
if {$pass == 1} {
    set routed_here {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend routed_here [$net getName] }
    }
    set handle [open $routed_file w]
    puts $handle [join $routed_here \n]
    close $handle
    file delete $stage_dir/blockages.txt {*}[glob -nocomplain $stage_dir/guides_*.txt]
    write_guides $stage_dir/guides.txt
} else {
    set handle [open $routed_file]
    set routed_here [split [string trim [read $handle]] \n]
    close $handle
}
puts "Pass $pass: [llength $routed_here] nets are routed by this stage"

# Passes of this stage, the first included
set last_pass 8

# The blockages that earlier passes put over errors, as {layer x1 y1 x2 y2}
# and the held nets of each error
proc read_blockages {} {
    set path $::stage_dir/blockages.txt
    if {![file exists $path]} { return {} }
    set handle [open $path]
    set listed [split [string trim [read $handle]] \n]
    close $handle
    return [lmap line $listed { expr {$line eq "" ? [continue] : $line} }]
}

# Return the listed blockages on a layer that touch a box given in microns
proc blockages_at {listed layer_name x1 y1 x2 y2} {
    global dbu
    set hit {}
    foreach blockage $listed {
        lassign $blockage name bx1 by1 bx2 by2
        if {$name eq $layer_name && $bx1 <= round($x2 * $dbu) && round($x1 * $dbu) <= $bx2 && $by1 <= round($y2 * $dbu) && round($y1 * $dbu) <= $by2} {
            lappend hit $blockage
        }
    }
    return $hit
}

# Take listed blockages off the block, and stop unless each was found
proc remove_blockages {listed} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$key in [lmap blockage $listed { lrange $blockage 0 4 }]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [llength $listed]} { error "removed $removed of [llength $listed] blockages" }
}

# The nets that have guides from the first pass, which a later pass can
# route again. The ECO repair guides every routed net but the clock nets
# along its wire.
proc guided_nets {} {
    set handle [open $::stage_dir/guides.txt]
    set names {}
    while {[gets $handle line] >= 0} {
        if {$line ni {( )} && [string index $line 0] ne " " && [llength $line] == 1} { dict set names $line 1 }
    }
    close $handle
    return $names
}

# Take the wires off the nets to route again, and the held nets released
# with them; copy their guides from the first pass's for the next pass,
# note the released nets as routed by this stage, save the database and
# run the next pass in a session of its own
proc next_pass {reroute released} {
    global block pass stage_dir routed_file
    set rerouted [lsort -unique [concat $reroute $released]]
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name to route again" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set handle [open $stage_dir/guides.txt]
    set out [open $stage_dir/guides_$pass.txt w]
    set copied {}
    set copying 0
    while {[gets $handle line] >= 0} {
        if {!$copying && $line ni {( )} && [string index $line 0] ne " " && [llength $line] == 1 && $line in $rerouted} {
            set copying 1
            lappend copied $line
        }
        if {$copying} {
            puts $out $line
            if {$line eq ")"} { set copying 0 }
        }
    }
    close $handle
    close $out
    if {[llength $copied] != [llength $rerouted]} { error "found the guides of [llength $copied] of [llength $rerouted] nets in $stage_dir/guides.txt" }
    if {[llength $released]} {
        puts "Pass $pass: [llength $released] held nets released and routed again in the next pass"
        set handle [open $routed_file a]
        puts $handle [join $released \n]
        close $handle
    }
    write_db $stage_dir/pass_$pass.odb
    exec env REROUTE_PASS=[expr {$pass + 1}] [info nameofexecutable] -no_init -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
    exit
}

# Save at once when the repair changed no net, since the router stops on
# an empty set of guides (DRT-0626); every net then has its wire
if {![llength $routed_here]} {
    check_antennas -report_file $reports/antennas.rpt
    save final
    exit
}

# Hold every routed net as special wiring, its own wire detached and its
# pins free, so that the router routes around it and neither loads nor
# rewrites it. Held as regular nets with the base's guides, every net was
# routed again on top of its wires (run on f3's layout: a million violations
# a third of the way through the first pass, in 28 GB); kept regular without
# guides, the nets around the changes drew 75,000 violations. The router
# drops the regular wire of a special net, and pins of a special net stop it
# with DRT-0300.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    copy_to_special $net
    set wire [$net getWire]
    set iterms [$net getITerms]
    $wire detach
    foreach iterm $iterms { $iterm disconnect }
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $iterms]
}
puts "Nets held as special wiring: [llength $held]"

# Route the nets without wires
detailed_route -output_drc $reports/drc_$pass.rpt -droute_end_iter 40 -verbose 1
set handle [open $reports/drc_$pass.rpt]
set drc_text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type:} $drc_text]

# Give the held nets their own wires and pins back
foreach entry $held {
    lassign $entry net wire iterms
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
    foreach iterm $iterms { $iterm connect $net }
}

# A new cell's pin can lie under a held wire, which the router cannot move
# (run g6: a hold buffer's pin under a gated clock leaf's M2 wire, one short
# left after 40 iterations). Release each held net in a violation with a net
# routed here: its wire is taken off, and the next pass routes it with the
# nets of this stage and checks it with them. A wire of this stage can also
# touch a blockage that an earlier pass put over an error, since blockages
# are off the wires' grid (release run of 1.2: a 2 nm short on M2 between a
# completion net and its own blockage): such a blockage is taken off, and
# the held net of its error, when it has guides, is released too, since the
# net near its pin cannot keep away from the held wire otherwise (run n1's
# ECO: cpl_data[49] met the held wire and its blockage by turns, pass after
# pass). Stop on any other violation.
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
if {$violations} {
    set found [regexp -all -inline $pattern $drc_text]
    if {[llength $found] != 8 * $violations} { error "read [expr {[llength $found] / 8}] of $violations violations in $reports/drc_$pass.rpt" }
    set listed [read_blockages]
    set released {}
    set dropped {}
    set guided {}
    set unreleased 0
    foreach {all type sources ex1 ey1 ex2 ey2 layer_name} $found {
        set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        set mine [lmap name $names { expr {$name in $routed_here ? $name : [continue]} }]
        set others [lmap name $names { expr {$name in $routed_here ? [continue] : $name} }]
        if {[llength $mine] && ![llength $others] && [string match *obstruction* $sources]} {
            set hit [blockages_at $listed $layer_name $ex1 $ey1 $ex2 $ey2]
            if {[llength $hit]} {
                lappend dropped {*}$hit
                puts "Pass $pass: $type on $layer_name at $ex1 $ey1 between [join $mine {, }] and [llength $hit] blockages of an earlier pass, taken off"
                if {![llength $guided]} { set guided [guided_nets] }
                foreach blockage $hit {
                    foreach name [lrange $blockage 5 end] {
                        if {$name in $routed_here || ![dict exists $guided $name]} continue
                        lappend released $name
                        puts "Pass $pass: the held $name of that blockage's error released"
                    }
                }
                continue
            }
        }
        if {![llength $mine] || ![llength $others]} { incr unreleased; continue }
        lappend released {*}$others
        puts "Pass $pass: violation between [join $mine {, }] and the held [join $others {, }]"
    }
    if {$unreleased || $pass == $last_pass} {
        error "detailed routing left $violations violations, listed in $reports/drc_$pass.rpt"
    }
    set dropped [lsort -unique $dropped]
    if {[llength $dropped]} {
        remove_blockages $dropped
        set handle [open $stage_dir/blockages.txt w]
        foreach blockage $listed {
            if {$blockage ni $dropped} { puts $handle $blockage }
        }
        close $handle
    }
    next_pass $routed_here [lsort -unique $released]
}
puts "Pass $pass: detailed routing left no violation"

# Check the new wires against all others in a session of its own. The
# router keeps no corner spacing to special wiring and does not report it
# (run e1: 8 M2 and M3 corner-spacing errors between completion nets and
# held wires, none in the router's count), and its checker in this session
# still sees the held nets as special.
#
# Each net is checked in its own window, grown by 5 um and merged with those
# that it overlaps: one window over all of them spanned most of the die in
# run q1 (hold buffers far apart) and took the checker past 37 GB.
set margin [expr {5 * $dbu}]
set windows {}
foreach name $routed_here {
    set box [[$block findNet $name] getTermBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set merged 1
while {$merged} {
    set merged 0
    set joined {}
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        set index 0
        foreach other $joined {
            lassign $other a1 b1 a2 b2
            if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                lset joined $index [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                set merged 1
                break
            }
            incr index
        }
        if {$index == [llength $joined]} { lappend joined $window }
    }
    set windows $joined
}
puts "Pass $pass: checking [llength $routed_here] nets in [llength $windows] windows"
set check $reports/check_$pass.rpt
file delete $check
write_db $stage_dir/routed.odb
exec env CHECK_DB=$stage_dir/routed.odb CHECK_REPORT=$check CHECK_BOXES=$windows \
    [info nameofexecutable] -no_init -threads [thread_count] -exit [file join [file dirname [info script]] route_check.tcl] >@ stdout 2>@ stderr
file delete $stage_dir/routed.odb

# Read every error, and keep those on a net routed here
set handle [open $check]
set text [read $handle]
close $handle
set errors [regexp -all -inline $pattern $text]
set count [regexp -all -line {^violation type:} $text]
if {[llength $errors] != 8 * $count} { error "read [expr {[llength $errors] / 8}] of $count errors in $check" }
set reroute {}
set blockages {}
set listed [read_blockages]
foreach {all type sources ex1 ey1 ex2 ey2 layer_name} $errors {
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
    set mine [lmap name $names { expr {$name in $routed_here ? $name : [continue]} }]
    set others [lmap name $names { expr {$name in $routed_here ? [continue] : $name} }]
    if {![llength $mine]} continue

    # Skip an error against a blockage of an earlier pass, which comes off
    # before the database is saved (run n1's ECO database routed again: an
    # end-of-line keep-out on M2 between net9080 and one)
    if {![llength $others] && [string match *obstruction* $sources] && [llength [blockages_at $listed $layer_name $ex1 $ey1 $ex2 $ey2]]} {
        puts "Pass $pass: $type on $layer_name at $ex1 $ey1 between [join $mine {, }] and a blockage of an earlier pass, which comes off"
        continue
    }
    puts "Pass $pass: $type on $layer_name at $ex1 $ey1 between $sources"
    lappend reroute {*}$mine
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    lappend blockages [list $layer_name \
        [expr {round($ex1 * $dbu) - $pitch}] [expr {round($ey1 * $dbu) - $pitch}] \
        [expr {round($ex2 * $dbu) + $pitch}] [expr {round($ey2 * $dbu) + $pitch}] {*}$others]
}

# Route each net in such an error again, around a blockage over the error
# one track wider on every side, in a new session. The router keeps no
# corner spacing to special wiring, and routing the held net again as well
# only moved the errors onto its new neighbours (run n1's ECO, releasing
# every held net in an error: 10, 19, 10 and 6 errors in four passes). The
# other net keeps its wire, unless the net cannot keep away from the
# blockage.
if {[llength $reroute]} {
    if {$pass == $last_pass} { error "[llength $reroute] errors on nets routed here are left after $pass passes, listed in $check" }
    set handle [open $stage_dir/blockages.txt a]
    foreach blockage $blockages {
        lassign $blockage layer_name bx1 by1 bx2 by2
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $bx1 $by1 $bx2 $by2
        puts $handle $blockage
    }
    close $handle
    next_pass [lsort -unique $reroute] {}
}
puts "Pass $pass: no error on the nets routed here"

# Remove the blockages of earlier passes
set listed [read_blockages]
if {[llength $listed]} { remove_blockages $listed }
file delete {*}[glob -nocomplain $stage_dir/pass_*.odb]

# Stop on any net of two or more pins that has no wire
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
}
if {[llength $open]} { error "[llength $open] nets have no wire, first [lindex $open 0]" }
puts "Every net of two or more pins has a wire"

# The kit's LEFs give no antenna rules, so this finds nothing to repair
check_antennas -report_file $reports/antennas.rpt
save final
