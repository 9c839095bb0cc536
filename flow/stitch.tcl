# Scan stitching of hsc
source [file join [file dirname [info script]] common.tcl]
source $root/flow/chains.tcl

set stage_dir $build/scan
set reports $build/reports/scan
file mkdir $stage_dir $reports

# Read the globally placed design
read_views
read_db $build/place/global.odb

# Add the spare clusters, whose flops the chains take by location
source $root/flow/spares.tcl
insert_spares

# Stitch the chains by location, now that every flop has a place
stitch_scan_chains $scan_chains scan_in scan_out
write_scan_chains $reports/chains.txt $scan_chains scan_in scan_out

# Check that the new nets leave no endpoint unconstrained
set scan_enable_free 1
read_constraints $root/constraints/func.sdc
check_constraints
save final
