# Changed spare clusters for check_floorplan

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Start from the placed database, or the one that CHECKED_ODB names
read_db [expr {[info exists ::env(CHECKED_ODB)] ? $::env(CHECKED_ODB) : "$build/place/$design.odb"}]
set block [ord::get_db_block]

# Take the first two clusters by name
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] - cluster]} { dict set clusters $cluster 1 }
}
lassign [lsort -dictionary [dict keys $clusters]] removed swapped
if {$swapped eq ""} { error "found [dict size $clusters] spare clusters, 2 needed" }

# Close the scan chain around the flop of the cluster to be removed. The
# chain stays whole, one flop short, which the balance check also reports.
set flop [$block findInst ${removed}_flop]
set chain_in [[$flop findITerm SI] getNet]
set chain_out [[$flop findITerm QN] getNet]
foreach iterm [$chain_out getITerms] {
    if {[$iterm getInst] eq $flop} continue
    $iterm disconnect
    $iterm connect $chain_in
}
foreach bterm [$chain_out getBTerms] {
    $bterm disconnect
    $bterm connect $chain_in
}
odb::dbNet_destroy $chain_out

# Remove one cluster with its tie net; check_floorplan must fail on the copy
set count 0
foreach inst [$block getInsts] {
    if {[string match ${removed}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr count
    }
}
odb::dbNet_destroy [$block findNet ${removed}_tie_net]
puts "Removed cluster $removed, $count cells"

# Swap one cell of another cluster to a different master
set inst [$block findInst ${swapped}_nor2_0]
$inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
puts "Swapped [$inst getName] to NAND2x1_ASAP7_75t_L"

file mkdir $build/cases
write_db $build/cases/check_floorplan_spares.odb
puts "Wrote $build/cases/check_floorplan_spares.odb"
