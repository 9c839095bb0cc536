# Parasitics of the routed hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/repair
file mkdir $stage_dir

# Extract the routed wires into a SPEF, and save no database. Extraction
# rewrites each net's wire and drops the router's patches (111,204 in run
# f5), which the deck then flags as V1 enclosure and M2/M3 spacing errors.
read_db $build/route/$design.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/routed.spef
puts "Wrote $stage_dir/routed.spef"
