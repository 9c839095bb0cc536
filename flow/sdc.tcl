# Hand-off constraints of hsc, one mode a session
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_views
read_db $build/final/$design.odb

# Resolve the budgets against the final tree, on extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $build/final/${design}_$corner.spef
}
set ::clock_tree_built 1
if {$mode eq "func" && [info exists ::env(FUNC_CONSTRAINTS)]} {
    read_constraints $::env(FUNC_CONSTRAINTS)
} else {
    read_constraints $root/constraints/$mode.sdc
}
set path $build/final/[expr {$mode eq "func" ? "$design.sdc" : "${design}_$mode.sdc"}]
write_sdc -digits 4 $path
puts "Wrote $path"
