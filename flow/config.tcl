# Flow settings for hsc

set design hsc
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$design"}]
set threads 8

# Platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavors; the first gives the flops, ties and clock buffers
set flavors {L SL}
set flavor_names {L LVT SL SLVT}
set slvt_max_fraction 0.32

# Corners by the kit's Liberty names
set corners {slow SS fast FF typical TT}

proc cell_libs {corner} {
    global flavors flavor_names lib_dir
    set dir $lib_dir
    set files {}
    foreach flavor $flavors {
        set vt [dict get $flavor_names $flavor]
        foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
            set name asap7sc7p5t_[format $group $vt $corner].lib
            lappend files [expr {[file exists $dir/$name] ? "$dir/$name" : "$dir/$name.gz"}]
        }
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc cell_lefs {} {
    global flavors lef_dir
    return [lmap flavor $flavors { string cat $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
}

# Macros, with typical views only
set macros {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128}
set macro_libs [lmap macro $macros { string cat $lib_dir/$macro.lib }]
set macro_lefs [lmap macro $macros { string cat $lef_dir/$macro.lef }]

# Synthesis
set synth_corner SS
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_load_ff 3.898
set clock_period_ps 1111

# Floorplan
set target_utilization 0.52
set utilization_tolerance 0.02
set aspect_ratio 1.4
set plan_core {193.0 138.0}

# Outline frozen with the RTL: the core of run f3 at 52% placed, and a die
# 1.4 times as wide as it is tall (4,032 sites by 72 rows)
set core_size {211.680 151.200}
set die_size {217.728 155.520}
set area_growth 1.04
set macro_halo 2.0
set bank_channel 20.0
set way_channel 20.0
set west_band 40.0
set east_band 18.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_halo {2 2}

# Pins
set pin_layers_vertical_edges {M4 M6}
set pin_layers_horizontal_edges {M5 M7}
set pin_min_distance 2

# Power grid
set supply_pin_layer M9
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Scan
set scan_chains 8
set scan_excluded {u_reset_sync.*}

# Placement and repair
set place_density 0.62
set resize_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set setup_margin_ps 20
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set routing_adjustment 0.25
set clock_wire_layer M5
