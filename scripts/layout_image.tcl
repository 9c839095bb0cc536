# Picture of the routed layout of hsc, for the README and the run records.
# make layout-image writes it, then reduces it to runs/layout.png. With
# GRID_MACRO set, it draws only the supply grid around that macro.
source [file join [file dirname [info script]] .. flow common.tcl]

# Read the routed database, or the one that LAYOUT_ODB names
read_views {slow}
read_db [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$build/final/$design.odb"}]
set image $::env(IMAGE)

# Count the spares for SPARE_IMAGE=1, a picture of the cells alone with the
# spare clusters highlighted
set spare_image [expr {[info exists ::env(SPARE_IMAGE)] && $::env(SPARE_IMAGE) eq "1"}]
if {$spare_image} {
    set spares [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*]]
    if {!$spares} { error "no spare cells to show" }
    puts "Highlighting $spares spare cells"
}

# Read the spares and nets that a metal-only change used, for FIX_USED
# naming its list of spares: they are highlighted over the cells
set fix_cells {}
set fix_nets {}
if {[info exists ::env(FIX_USED)] && $::env(FIX_USED) ne ""} {
    foreach path [list $::env(FIX_USED) [file join [file dirname $::env(FIX_USED)] nets_changed.txt]] {
        set handle [open $path]
        set names [lmap line [split [string trim [read $handle]] \n] { expr {[string index $line 0] eq "#" ? [continue] : [lindex $line 0]} }]
        close $handle
        if {![llength $names]} { error "nothing listed in $path" }
        if {[string match *nets_changed* $path]} { set fix_nets $names } else { set fix_cells $names }
    }
    puts "Highlighting [llength $fix_cells] used spares and [llength $fix_nets] changed nets"
}

# Frame the named macro with 6 um around it
set area {}
if {[info exists ::env(GRID_MACRO)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $::env(GRID_MACRO)]
    if {$inst eq "NULL"} { error "no instance $::env(GRID_MACRO)" }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu) - 6}] [expr {[$box yMin] / double($dbu) - 6}] \
        [expr {[$box xMax] / double($dbu) + 6}] [expr {[$box yMax] / double($dbu) + 6}]]
}

gui::show [string map [list IMAGE $image AREA $area SPARES $spare_image FIXCELLS $fix_cells FIXNETS $fix_nets] {
    gui::fit
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[llength {AREA}]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Layers/*" visible false
        foreach layer {M4 V4 M5 V5 M6 V6 M7 V7 M8} { gui::set_display_controls "Layers/$layer" visible true }
        save_image -area {AREA} -width 700 IMAGE
    } elseif {[llength {FIXCELLS}]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        select -type Inst -name spare_* -highlight 1
        foreach name {FIXCELLS} { select -type Inst -name $name -highlight 2 }
        foreach name {FIXNETS} { select -type Net -name $name -highlight 3 }
        save_image -width 1200 IMAGE
    } elseif {SPARES} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Layers/*" visible false
        select -type Inst -name spare_* -highlight 2
        save_image -width 1200 IMAGE
    } else {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        save_image -width 900 IMAGE
    }
}] false
if {![file exists $image]} { error "no image written to $image" }
puts "Wrote $image"
