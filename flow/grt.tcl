# Global routing of hsc
source [file join [file dirname [info script]] common.tcl]
source $root/flow/clock.tcl

set stage_dir $build/grt
set reports $build/reports/grt
file mkdir $stage_dir $reports

# The stage runs in two sessions. The first (GRT_PHASE clock) routes the
# design with its tree and repairs clock slew on the routed wires; the
# second (repair) routes that again and repairs the design and its timing.
# In one session repair_design stopped on EST-0104 once clock cells had
# been changed on routed estimates.
set phase $::env(GRT_PHASE)
read_views
read_db [expr {$phase eq "clock" ? "$build/cts/$design.odb" : "$build/grt/clock.odb"}]
set_wire_models
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $resize_dont_use

# Hold the spares for the resizer, locked in place
source $root/flow/spares.tcl
hold_spares 1

# Route; global_route stops on any overflow
global_route -verbose -congestion_report_file $reports/congestion_$phase.rpt
estimate_parasitics -global_routing

# Read the constraints on the routed tree, as sign-off reads them on the
# extracted one, since the port budgets count from the register nearest the
# mean arrival. Read ahead of the parasitics, they take that register on
# unloaded wires; on f3's routed layout the ingress slack then read 28 ps
# apart from sign-off's.
set scan_enable_free 1
set ::clock_tree_built 1
read_constraints $root/constraints/func.sdc

# Time scan enable for setup in the shift mode alone, as placement does
set_false_path -setup -from [get_ports scan_en]

# Repair clock slew on the routed wires, routing again after each pass. The
# router takes the gates' outputs mostly on M2 and M3, whose slew the
# placement estimate misses (run f1: 71 ps at typical, limit 60). A whole
# global route takes under a minute here.
if {$phase eq "clock"} {
    for {set pass 0} {$pass < 3} {incr pass} {
        set drivers [slow_clock_drivers $clock_slew_target_ps]
        puts "Routed clock drivers over $clock_slew_target_ps ps at the slow corner: [llength $drivers]"
        if {![llength $drivers]} break
        fix_clock_drivers $drivers
        detailed_placement
        global_route -congestion_report_file $reports/congestion_clock_$pass.rpt
        estimate_parasitics -global_routing
    }
    puts "Routed clock drivers left over $clock_slew_target_ps ps at the slow corner: [llength [slow_clock_drivers $clock_slew_target_ps]]"
    save clock
    exit
}
save routed
estimate_parasitics -global_routing

# Repair slew and capacitance on the routed wires, then reroute what moved.
# The margins cover extraction, which read up to 6% more slew than these
# estimates on the enables of cloned clock gates (run f1) and at least 23%
# more on the scan enable net at those gates' test inputs (run f2).
repair_design -slew_margin 25 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt

# Repair setup, then hold, on the routed wires. Setup keeps a wider margin
# here, since 47 endpoints left within 20 ps lost up to 18 ps at extraction.
set hold_margin_ps 12
set routed_setup_margin_ps 30
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $routed_setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
check_placement -verbose
global_connect
check_supplies

# Report the paths and congestion, to be read before detailed routing
estimate_parasitics -global_routing
puts "Routed clock drivers left over $clock_slew_target_ps ps at the slow corner: [llength [slow_clock_drivers $clock_slew_target_ps]]"
foreach corner {slow fast} {
    puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
save final
