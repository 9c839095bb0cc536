# Parasitics and timing view of hsc at one corner
source [file join [file dirname [info script]] common.tcl]

# Load one corner only, since with several the fast view takes the slow
# corner's clock-to-output
set corner $::env(CORNER)
set side [expr {[info exists ::env(VIEW_SIDE)] ? $::env(VIEW_SIDE) : "late"}]
if {$side ni {late early}} { error "VIEW_SIDE is $side, not late or early" }
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set early_script [file join [file dirname [info script]] early_view.py]
set spef $build/final/${design}_$corner.spef

# Time the early view on run-time copies of the cells with every pin
# capacitance range at its low end. write_timing_model writes only the late
# path of each output, and early analysis takes the low end of ASAP7's
# ranges, 7 to 21 ps shorter from clock to output.
if {$side eq "early"} {
    set copies $build/lib/early
    file mkdir $copies
    foreach lib [cell_libs [dict get $corners $corner]] {
        exec $python $early_script collapse $lib $copies/[regsub {\.gz$} [file tail $lib] {}] >@ stdout 2>@ stderr
    }
    set lib_dir $copies
}
read_views [list $corner]
read_db $build/final/$design.odb

# Extract and annotate, or annotate the late view's extraction
if {$side eq "late"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    puts "Wrote $spef"
}
read_spef $spef

# Read the constraints on the extracted tree, whose mean arrival the port
# budgets count from, without their outside driver
set ::clock_tree_built 1
set ::views_without_driver 1
read_constraints [expr {[info exists ::env(FUNC_CONSTRAINTS)] ? $::env(FUNC_CONSTRAINTS) : "$root/constraints/func.sdc"}]

# Leave the outside driver and the source latency out of the model, since
# the top adds its own; with them every arc grows by the driver's delay
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# Leave the outside load out as well, since the top adds its own. Zero it
# and read the parasitics again, because each net keeps the load it was
# first timed with and write_timing_model would count that load twice.
set_load 0 [all_outputs]
read_spef $spef

set lib $build/final/${design}_$corner.lib
if {$side eq "late"} {
    write_timing_model -library_name ${design}_$corner $lib
    puts "Wrote $lib"
} else {
    # Splice only the model's clock-to-output arcs into a copy of the late
    # view. The input constraints stay late, since input hold needs the late
    # clock tree.
    set model $build/lib/early/${design}_${corner}_model.lib
    write_timing_model -library_name ${design}_$corner $model
    puts "Wrote $model"
    set clocks [all_clocks]
    if {[llength $clocks] != 1} { error "the constraints make [llength $clocks] clocks; the early view handles one" }
    set clock [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]
    exec $python $early_script splice $lib $model $build/final/${design}_${corner}_early.lib $clock >@ stdout 2>@ stderr
}
