# Global routing of hsc
source [file join [file dirname [info script]] common.tcl]

set stage_dir $build/grt
set reports $build/reports/grt
file mkdir $stage_dir $reports

# Read the design with its tree
read_views
read_db $build/cts/$design.odb
set scan_enable_free 1
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

# Leave the setup of scan enable to the shift mode, as placement does
set_false_path -setup -from [get_ports scan_en]
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $resize_dont_use

# Route; global_route stops on any overflow
global_route -verbose -congestion_report_file $reports/congestion.rpt
save routed

# Repair slew and capacitance on the routed wires, then reroute what moved
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

# Repair setup, then hold, on the routed wires
set hold_margin_ps 12
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
check_placement -verbose
global_connect
check_supplies

# Report the paths and congestion, to be read before detailed routing
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
save final
