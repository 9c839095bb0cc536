# Floorplan of hsc
source [file join [file dirname [info script]] common.tcl]
source $root/flow/scan.tcl

set stage_dir $build/floorplan
set reports $build/reports/floorplan
file mkdir $stage_dir $reports

# Read the netlist
read_views
read_verilog $build/synth/$design.v
link_design $design

# Swap in scan flops before sizing, since they are a quarter larger
replace_scan_flops scan_en

# Give each constant input its own tie cell
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout [lindex [get_lib_pins */[join $tie /]] 0]
}

# Leave the new tie cells to the placer, since repair_tie_fanout puts them
# beside loads that have no place yet
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# Read the constraints with scan enable free
set scan_enable_free 1
read_constraints $root/constraints/func.sdc
check_constraints

# Compare the frozen core with the one that the cell area asks for
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / $tap_distance}]
set sized_area [expr {($cell_area * $area_growth + $macro_area) / ($target_utilization - $tap_share)}]
lassign $core_size core_width core_height
lassign $die_size die_width die_height
set sizing [open $reports/sizing.rpt w]
foreach line [list \
    [format "cell area         %9.1f um2 (scan flops in)" $cell_area] \
    [format "growth allowance  %9.2f" $area_growth] \
    [format "macro area        %9.1f um2" $macro_area] \
    [format "tap share         %9.4f" $tap_share] \
    [format "core for %2.0f%%     %9.0f um2" [expr {100 * $target_utilization}] $sized_area] \
    [format "frozen core       %9.3f x %.3f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]] \
    [format "die               %9.3f x %.3f um, east-west %.4f times north-south" $die_width $die_height [expr {$die_width / $die_height}]] \
    [format "plan estimate     %9.3f x %.3f um" {*}$plan_core]] {
    puts $line
    puts $sizing $line
}
close $sizing

# Lay out the die, rows and tracks, with the core centred
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y [expr {($die_height - $core_height) / 2}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins
source $root/flow/macros.tcl
source $root/flow/pins.tcl

# Insert taps and end caps by the platform's rules
set ::env(TAP_CELL_NAME) $tap_cell
lassign $tap_halo ::env(MACRO_ROWS_HALO_X) ::env(MACRO_ROWS_HALO_Y)
source $platform_dir/openRoad/tapcell.tcl
save tapped

# Build the power grid
source $root/flow/pdn.tcl

# Check the floorplan
check_macros
check_supplies
report_design_area
save final
