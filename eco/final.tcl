# Final database and hand-off files of the ECO revision
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
source $root/flow/chains.tcl

set stage_dir $build/final
set reports $build/reports/final
file mkdir $stage_dir $reports

# Read the routed ECO design
read_views
read_db $build/route/$design.odb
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

# Write the abstract, with the completion pins on the north edge
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

# Write the chains' order, which the ECO leaves as routed in the base
write_scan_chains $stage_dir/scan_chains.txt $scan_chains scan_in scan_out
foreach path [list $stage_dir/$design.def $stage_dir/$design.v $stage_dir/$design.lef] { puts "Wrote $path" }
