# Bad floorplan for check_floorplan

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Start from the placed database, or the one that CHECKED_ODB names
read_db [expr {[info exists ::env(CHECKED_ODB)] ? $::env(CHECKED_ODB) : "$build/place/$design.odb"}]
set block [ord::get_db_block]

# Mirror the westmost bank and turn the payload macros, so that their pins
# face away from their logic; check_floorplan must fail on the copy
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { lappend banks [list $inst [[$inst getBBox] xMin]] }
    if {$master eq "fakeregfile_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "Turned [$inst getName] to R0"
    }
}
set bank [lindex [lsort -integer -index 1 $banks] 0 0]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
puts "Mirrored [$bank getName] to R0"

file mkdir $build/cases
write_db $build/cases/check_floorplan_bad.odb
puts "Wrote $build/cases/check_floorplan_bad.odb"
