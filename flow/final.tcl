# Final database and hand-off files of hsc
source [file join [file dirname [info script]] common.tcl]
source $root/flow/chains.tcl

set stage_dir $build/final
set reports $build/reports/final
file mkdir $stage_dir $reports

# Read the routed and repaired design, or the ECO's routed design
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "reroute"}]
read_views
read_db $build/$source_stage/$design.odb
global_connect
check_supplies
save final

# Write the DEF for streaming and the netlist without fill, taps and decaps
write_def $stage_dir/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $stage_dir/$design.v

# Write the abstract for integration
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# Write the chains' order as routed
write_scan_chains $stage_dir/scan_chains.txt $scan_chains scan_in scan_out
foreach path [list $stage_dir/$design.def $stage_dir/$design.v $stage_dir/$design.lef] { puts "Wrote $path" }
