# Detailed routing of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/route
set reports $build/reports/route
file mkdir $stage_dir $reports

# Read the globally routed design
read_views
read_db $build/grt/$design.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Fill every empty site before routing, so that the router sees the decap
# cells' M1 obstructions; added after routing, they can break spacing to wires
set fill_cells {}
foreach flavor $flavors {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavor }
}
filler_placement [lsort -unique $fill_cells]
global_connect
check_placement -verbose

# Route the wires on the layers set above; pins on M1 are reached from M2
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1

# The kit's LEFs give no antenna rules, so this finds nothing to repair
check_antennas -report_file $reports/antennas.rpt
save final
