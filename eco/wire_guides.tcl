# Guides along a routed net's wire

set decoder [odb::dbWireDecoder]
set gcell_grid [[ord::get_db_block] getGCellGrid]
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]

# Return the gcell lines that bound low to high on one axis. The lines are
# evenly spaced but for the last gcell, which may be wider.
proc gcell_span {lines low high} {
    set first [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $first}]
    set top [expr {[llength $lines] - 1}]
    set from [expr {min($top, max(0, ($low - $first) / $step))}]
    set to [expr {min($top, max(0, (max($low, $high - 1) - $first) / $step))}]
    set last [lindex $lines $to]
    set end [expr {$to < $top ? [lindex $lines [expr {$to + 1}]] : $last + $step}]
    return [list [lindex $lines $from] $end]
}

proc guide_box {layer x1 y1 x2 y2} {
    lassign [gcell_span $::grid_x [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] gx1 gx2
    lassign [gcell_span $::grid_y [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] gy1 gy2
    return [list $layer $gx1 $gy1 $gx2 $gy2]
}

# Return a wire's segments and vias as guides {layer x1 y1 x2 y2}, on whole gcells
proc wire_guides {net} {
    set guides {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $::decoder begin $wire
    set previous {}
    set layer {}
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set previous {}
                set layer [[$::decoder getLayer] getName]
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$::decoder getPoint] : [$::decoder getPoint_ext]}] 0 1]
                if {[llength $previous]} { lappend guides [guide_box $layer {*}$previous {*}$point] }
                lappend guides [guide_box $layer {*}$point {*}$point]
                set previous $point
            } $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
                foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend guides [guide_box [$side getName] {*}$previous {*}$previous]
                }
                set layer [[$via getTopLayer] getName]
            }
    }
    return [lsort -unique $guides]
}
