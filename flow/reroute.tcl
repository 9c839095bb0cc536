# Detailed routing of the nets that a repair on the routed database changed
source [file join [file dirname [info script]] common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

# Read the repaired design from REROUTE_FROM, and save it in REROUTE_TO
set stage_dir $build/$::env(REROUTE_TO)
set reports $build/reports/$::env(REROUTE_TO)
file mkdir $stage_dir $reports
read_views
read_db $build/$::env(REROUTE_FROM)/$design.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the empty sites again before routing, as the base does, so that the
# router sees the decap cells' M1 obstructions
set fill_cells {}
foreach flavor $flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement [lsort -unique $fill_cells]
global_connect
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

# Route the nets without wires, and stop on any violation left
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
set handle [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations} { error "detailed routing left $violations violations, listed in $reports/drc.rpt" }
puts "Detailed routing left no violation"

# Give the held nets their own wires and pins back
foreach entry $held {
    lassign $entry net wire iterms
    $net destroySWires
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
    foreach iterm $iterms { $iterm connect $net }
}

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
