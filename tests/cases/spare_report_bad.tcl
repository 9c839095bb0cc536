# Changed spares for spare-report

source [file join [file dirname [info script]] .. .. flow config.tcl]

# Start from the placed database
read_db $build/place/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take four clusters, one for each change
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] - cluster]} { dict set clusters $cluster 1 }
}
lassign [lsort -dictionary [dict keys $clusters]] moved resized removed connected
if {$connected eq ""} { error "found [dict size $clusters] spare clusters, 4 needed" }

# Move one gate 2 um east
set inst [$block findInst ${moved}_nand2_0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * $dbu}] $y
puts "Moved [$inst getName] 2 um east"

# Resize one gate
set inst [$block findInst ${resized}_nand2_1]
$inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
puts "Resized [$inst getName] to NAND2x2_ASAP7_75t_L"

# Remove one gate
odb::dbInst_destroy [$block findInst ${removed}_nor2_1]
puts "Removed ${removed}_nor2_1"

# Connect one gate output to the first design net that a cell drives
set net NULL
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            break
        }
    }
    if {$net ne "NULL"} break
}
[[$block findInst ${connected}_inv_0] findITerm Y] connect $net
puts "Connected ${connected}_inv_0/Y to [$net getName]"

file mkdir $build/cases
write_db $build/cases/spare_report_bad.odb
puts "Wrote $build/cases/spare_report_bad.odb"
