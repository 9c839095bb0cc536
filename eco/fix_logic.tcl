# Net queries of the error overflow change: what a net computes, and the
# layers of its wire

# Return {pins expression} of a plain gate's output, as a Tcl expression of
# its input pins, or nothing for any other master
proc gate_function {master} {
    set name [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
    set name [regsub {x[0-9p]+f?$} $name ""]
    set letters {A B C D E}
    if {[regexp {^(INV|BUF|HB[1-4])$} $name]} {
        return [list A [expr {$name eq "INV" ? {!$A} : {$A}}]]
    }
    if {[regexp {^(NAND|NOR|AND|OR)([2-5])$} $name - kind count]} {
        set pins [lrange $letters 0 [expr {$count - 1}]]
        set joined [join [lmap pin $pins { string cat {$} $pin }] [expr {$kind in {AND NAND} ? " && " : " || "}]]
        return [list $pins [expr {$kind in {NAND NOR} ? "!($joined)" : "($joined)"}]]
    }
    if {[regexp {^(XOR|XNOR)2$} $name - kind]} {
        return [list {A B} [expr {$kind eq "XOR" ? {($A ^ $B)} : {!($A ^ $B)}}]]
    }

    # AND-OR and OR-AND families: each digit is a group, A1 A2 ... or B alone
    if {[regexp {^(AO|OA)([1-3]+)(I?)$} $name - kind sizes invert]} {
        set pins {}
        set terms {}
        set index 0
        foreach size [split $sizes ""] {
            set letter [lindex $letters $index]
            set group [expr {$size == 1 ? [list $letter] : [lmap number [lrange {1 2 3} 0 [expr {$size - 1}]] { string cat $letter $number }]}]
            lappend pins {*}$group
            lappend terms "([join [lmap pin $group { string cat {$} $pin }] [expr {$kind eq "AO" ? " && " : " || "}]])"
            incr index
        }
        set joined "([join $terms [expr {$kind eq "AO" ? " || " : " && "}]])"
        return [list $pins [expr {$invert eq "I" ? "!$joined" : $joined}]]
    }
    return
}

# Return a net's cone as {leaves gates}. Leaves are nets that a register, a
# port or any cell other than a plain gate drives. Gates are {net pins
# expression input_nets}, inputs ahead of outputs, the net itself last.
# Return nothing past limit gates.
proc net_cone {net limit} {
    set leaves {}
    set gates {}
    set seen {}
    set order {}
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] current expanded
        set stack [lrange $stack 0 end-1]
        set name [$current getName]
        if {$expanded} {
            lappend order $name
            continue
        }
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set driver [$current getFirstOutput]
        if {$driver eq "NULL" || [llength [$current getBTerms]]} {
            dict set leaves $name 1
            continue
        }
        set inst [$driver getInst]
        set function [gate_function [[$inst getMaster] getName]]
        if {![llength $function]} {
            dict set leaves $name 1
            continue
        }
        lassign $function pins expression
        set inputs {}
        foreach pin $pins {
            set input [[$inst findITerm $pin] getNet]
            if {$input eq "NULL"} return
            lappend inputs $input
        }
        dict set gates $name [list $name $pins $expression [lmap input $inputs { $input getName }]]
        if {[dict size $gates] > $limit} return
        lappend stack [list $current 1]
        foreach input $inputs { lappend stack [list $input 0] }
    }
    return [list [lsort [dict keys $leaves]] [lmap name $order { expr {[dict exists $gates $name] ? [dict get $gates $name] : [continue]} }]]
}

# Return the cone's truth table over the leaf nets, one character for each
# assignment counted up from zero, the first leaf the lowest bit
proc truth_table {cone leaves} {
    lassign $cone - gates
    set table ""
    for {set assignment 0} {$assignment < (1 << [llength $leaves])} {incr assignment} {
        set values {}
        set bit 0
        foreach leaf $leaves {
            dict set values $leaf [expr {($assignment >> $bit) & 1}]
            incr bit
        }
        foreach gate $gates {
            lassign $gate output pins expression inputs
            foreach pin $pins input $inputs { set $pin [dict get $values $input] }
            dict set values $output [expr $expression]
        }
        append table [dict get $values [lindex $gates end 0]]
    }
    return $table
}

# Return the table of a Tcl expression over named variables, in the same order
proc expected_table {variables expression} {
    set table ""
    for {set assignment 0} {$assignment < (1 << [llength $variables])} {incr assignment} {
        set bit 0
        foreach variable $variables {
            set $variable [expr {($assignment >> $bit) & 1}]
            incr bit
        }
        append table [expr $expression]
    }
    return $table
}

# Return {net polarity} for each net among the candidates whose cone has
# exactly the given leaves and computes the expression (positive) or its
# inverse (negative), the one with a pin nearest the point {x y} in DBU
# first, where the change taps it
proc nets_computing {candidates leaves variables expression point} {
    set want [expected_table $variables $expression]
    set inverse [string map {0 1 1 0} $want]
    set found {}
    foreach net $candidates {
        set cone [net_cone $net 400]
        if {![llength $cone] || ![llength [lindex $cone 1]]} continue
        if {[lindex $cone 0] ne [lsort $leaves]} continue
        set table [truth_table $cone $leaves]
        set span {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend span [expr {abs([$box xMin] - [lindex $point 0]) + abs([$box yMin] - [lindex $point 1])}]
        }
        set span [tcl::mathfunc::min {*}$span]
        if {$table eq $want} {
            lappend found [list $net positive $span]
        } elseif {$table eq $inverse} {
            lappend found [list $net negative $span]
        }
    }
    return [lmap item [lsort -integer -index 2 $found] { lrange $item 0 1 }]
}

# Layers of a net's wire, vias by their metal and cut layers
set decoder [odb::dbWireDecoder]
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $::decoder begin $wire
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$::decoder getVia] : [$::decoder getTechVia]}]
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$::decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}
