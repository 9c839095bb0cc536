# Parasitics and timing view of hsc at one corner
source [file join [file dirname [info script]] common.tcl]

# Load one corner only, since with several the fast view takes the slow
# corner's clock-to-output
set corner $::env(CORNER)
read_views [list $corner]
read_db $build/final/$design.odb

# Extract and annotate
set spef $build/final/${design}_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "Wrote $spef"

# Read the constraints on the extracted tree, whose mean arrival the port
# budgets count from, without their outside driver
set ::clock_tree_built 1
set ::views_without_driver 1
read_constraints [expr {[info exists ::env(FUNC_CONSTRAINTS)] ? $::env(FUNC_CONSTRAINTS) : "$root/constraints/func.sdc"}]

# Leave the outside driver and the source latency out of the model, since
# the top adds its own; with them every arc grows by the driver's delay
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
set lib $build/final/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib
puts "Wrote $lib"
