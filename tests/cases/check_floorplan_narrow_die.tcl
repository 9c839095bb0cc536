# Narrow die for check_floorplan

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Start from the placed database, or the one that CHECKED_ODB names
read_db [expr {[info exists ::env(CHECKED_ODB)] ? $::env(CHECKED_ODB) : "$build/place/$design.odb"}]
set block [ord::get_db_block]

# Shrink the die to run f3's 216.000 x 155.520 um around the same core, so
# that east-west is 1.389 times north-south; check_floorplan must fail on it
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set narrow [odb::Rect]
$narrow init [$die xMin] [$die yMin] [expr {[$die xMin] + round(216.000 * $dbu)}] [expr {[$die yMin] + round(155.520 * $dbu)}]
$block setDieArea $narrow
puts [format "Die now %.3f x %.3f um" [expr {double([$narrow dx]) / $dbu}] [expr {double([$narrow dy]) / $dbu}]]

file mkdir $build/cases
write_db $build/cases/check_floorplan_narrow_die.odb
puts "Wrote $build/cases/check_floorplan_narrow_die.odb"
