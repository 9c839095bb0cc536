# Pin order file of hsc

source [file join [file dirname [info script]] .. flow config.tcl]

# Read the final database named by PIN_ODB, and write PIN_FILE
set odb $::env(PIN_ODB)
set path $::env(PIN_FILE)
if {![file exists $odb]} { error "no database at $odb" }
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "Writing the pin order of $odb"

# Find the edge, layer and centre of each signal pin
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                continue
            }
            lappend pins [list $edge [$bterm getName] [[$box getTechLayer] getName] $x $y]
            set found 1
            break
        }
        if {$found} break
    }
    if {!$found} { error "pin [$bterm getName] is not on an edge" }
}

# Number the pins along each edge, south to north on the west and east
# edges and west to east on the north and south edges
set handle [open $path w]
puts $handle "# Pin order of $design, written by scripts/pin_order.tcl from [file tail $odb]"
puts $handle "# edge order pin layer x_um y_um"
set count 0
foreach edge {west north east south} {
    set axis [expr {$edge in {west east} ? 4 : 3}]
    set order 0
    foreach pin [lsort -integer -index $axis [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin - name layer x y
        puts $handle [format "%s %d %s %s %.3f %.3f" $edge [incr order] $name $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr count
    }
}
close $handle
if {$count != [llength $pins]} { error "wrote $count of [llength $pins] pins" }
puts "Wrote $count pins to $path"
