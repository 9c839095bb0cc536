# Picture of the routed layout of hsc, for the README and the run records.
# make layout-image writes it, then reduces it to runs/layout.png.
source [file join [file dirname [info script]] .. flow common.tcl]

read_views {slow}
read_db $build/final/$design.odb
set image $::env(IMAGE)
gui::show [string map [list IMAGE $image] {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 IMAGE
}] false
if {![file exists $image]} { error "no image written to $image" }
puts "Wrote $image"
