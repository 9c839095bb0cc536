# Global placement of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/place
set reports $build/reports/place
file mkdir $stage_dir $reports

# Read the floorplan
read_views
read_db $build/floorplan/$design.odb
set scan_enable_free 1
read_constraints $root/constraints/func.sdc
check_constraints
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $resize_dont_use

# Place the cells, then the pins next to their logic, then the cells again
global_placement -skip_io -density $place_density
source $root/flow/pins.tcl
global_placement -timing_driven -density $place_density
global_connect

# Check what CI checks
check_constraints
check_macros
check_supplies -floorplanning
save global
