# Hand-off constraints of the ECO revision, one mode a session
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

set mode $::env(MODE)
read_views
read_db $build/final/$design.odb

# Resolve the budgets against the final tree, on extracted parasitics read
# first, as sign-off reads them. The shift mode is the base's.
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/${design}_$corner.spef
}
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? "$root/eco/func.sdc" : "$root/constraints/$mode.sdc"}]
set path $build/final/[expr {$mode eq "func" ? "$design.sdc" : "${design}_$mode.sdc"}]
write_sdc -digits 4 $path
puts "Wrote $path"
