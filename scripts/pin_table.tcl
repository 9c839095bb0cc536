# Pin and macro tables of the plan

source [file join [file dirname [info script]] .. flow config.tcl]

# Read the final database, or the one that TABLE_ODB names
set odb [expr {[info exists ::env(TABLE_ODB)] ? $::env(TABLE_ODB) : "$build/final/$design.odb"}]
if {![file exists $odb]} { error "no database at $odb" }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts stderr "Tabulating pins and macros of $odb"

# Find the edge, layer and place along the edge of a pin
proc pin_place {bterm} {
    global die dbu
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box xMin] <= [$die xMin]} { return [list West $layer $y] }
            if {[$box xMax] >= [$die xMax]} { return [list East $layer $y] }
            if {[$box yMin] <= [$die yMin]} { return [list South $layer $x] }
            if {[$box yMax] >= [$die yMax]} { return [list North $layer $x] }
        }
    }
    error "pin [$bterm getName] is not on an edge"
}

# Group the signal pins by interface
set groups {
    {{req_* rsp_*} {``req_*`` and ``rsp_*``}}
    {{cpl_*} {``cpl_valid``, ``cpl_data``, ``cpl_credit``}}
    {{dsp_*} {``dsp_valid``, ``dsp_data``, ``dsp_ready``}}
    {{clk rst_n} {``clk``, ``rst_n``}}
    {{scan_*} {``scan_en``, ``scan_in``, ``scan_out``}}
}
set rows {}
foreach group $groups {
    lassign $group patterns label
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set found 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set found 1 } }
        if {!$found} continue
        lassign [pin_place $bterm] edge layer place
        dict lappend edges $edge [list $layer $place]
    }
    dict for {edge pins} $edges {
        set layers {}
        foreach pin $pins { dict incr layers [lindex $pin 0] }
        set places [lmap pin $pins { lindex $pin 1 }]
        set axis [expr {$edge in {West East} ? "y" : "x"}]
        set layer_text [join [lmap layer [lsort [dict keys $layers]] { string cat "$layer [dict get $layers $layer]" }] ", "]
        lappend rows [list $edge $label [llength $pins] $layer_text \
            [format "%s %.1f to %.1f" $axis [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]]
    }
}

# Print a reStructuredText table with the widths of its columns
proc print_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    puts $rule
    puts [string trimright [join [lmap width $widths cell $header { format "%-*s" $width $cell }] "  "]]
    puts $rule
    foreach row $rows {
        puts [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    puts $rule
}

print_table {Edge Pins Count Layers {Place (um)}} $rows
puts ""

# Tabulate the macros by instance name
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list "``[string map {\\ {}} [$inst getName]]``" [[$inst getMaster] getName] \
        [format "(%.3f, %.3f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] [$inst getOrient]]
}
print_table {Instance Master {Lower left (um)} Orientation} [lsort -index 0 $macros]
