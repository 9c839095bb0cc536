# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Find the macros by master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Place one macro at lower-left x y. Every macro pin is on M4 at the west edge
# of the abstract, so R0 faces the pins west and MY faces them east. Only these
# two keep the pins on the M4 tracks, given a y origin on the 2.16 um grid that
# the rows and the M4 tracks share; x is snapped to the site.
proc put_macro {inst x y orient} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "  %-40s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set banks [macros_of fakeram_256x128]
set ways [macros_of fakeregfile_64x64]
set payloads [macros_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $ways] != 4 || [llength $payloads] != 2} {
    error "expected 4 banks, 4 ways and 2 payload macros, found [llength $banks], [llength $ways] and [llength $payloads]"
}
lassign [macro_size fakeram_256x128] bank_width bank_height
lassign [macro_size fakeregfile_64x64] way_width way_height
lassign [macro_size fakeregfile_128x64] payload_width payload_height

# Payload macros: stacked in the north-east corner, pins east toward the
# dispatch gather and output registers in the east band
puts "Payload macros"
set payload_x [expr {$core_right - $east_band - $payload_width}]
set payload_y [expr {floor(($core_top - $payload_height) / 2.16 + 1e-6) * 2.16}]
put_macro [lindex $payloads 1] $payload_x $payload_y MY
put_macro [lindex $payloads 0] $payload_x [expr {$payload_y - $payload_height - 2 * $macro_halo}] MY

# Directory banks: flush with the south edge, west of the payload column and
# back to back with it, in two facing pairs around the ECC and compare channels
puts "Directory banks"
set bank_span [expr {4 * $bank_width + 2 * $bank_channel + 2 * $macro_halo}]
set bank_x [expr {$payload_x - 2 * $macro_halo - $bank_span}]
if {$bank_x - $core_x < $west_band} {
    error [format "core is too narrow: banks start %.1f um from the west edge, the ingress band needs %.1f" [expr {$bank_x - $core_x}] $west_band]
}
set x $bank_x
foreach inst $banks orient {MY R0 MY R0} step [list [expr {$bank_width + $bank_channel}] [expr {$bank_width + 2 * $macro_halo}] [expr {$bank_width + $bank_channel}] 0] {
    put_macro $inst $x $core_y $orient
    set x [expr {$x + $step}]
}

# Way macros: north of the banks, centred over them, in two facing pairs
# around the busy-stage channels
puts "Way macros"
set way_span [expr {4 * $way_width + 2 * $way_channel + 2 * $macro_halo}]
set way_y [expr {floor(($core_top - $way_height) / 2.16 + 1e-6) * 2.16}]
set gap [expr {$way_y - $macro_halo - ($core_y + $bank_height + $macro_halo)}]
if {$gap < 0} {
    error [format "core is too short: the way halos overlap the bank halos by %.1f um" [expr {-$gap}]]
}
set x [expr {$bank_x + ($bank_span - $way_span) / 2}]
foreach inst $ways orient {MY R0 MY R0} step [list [expr {$way_width + $way_channel}] [expr {$way_width + 2 * $macro_halo}] [expr {$way_width + $way_channel}] 0] {
    put_macro $inst $x $way_y $orient
    set x [expr {$x + $step}]
}
