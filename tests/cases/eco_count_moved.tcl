# Moved cells for eco-count

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Start from the base database
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Move every 25th standard cell one site east, 4% of them; eco-count must fail
set index 0
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[incr index] % 25} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site_width}] $y
    incr moved
}
puts "Moved $moved of $index standard cells one site east"

file mkdir $build/cases
write_db $build/cases/eco_count_moved.odb
puts "Wrote $build/cases/eco_count_moved.odb"
