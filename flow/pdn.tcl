# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and straps for the standard cells, main grid with block pins on M9
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Carry the supply from M6 to M8 on M7 straps, so that every via joins two
# straps that cross. Vias stacked from M5 to M8 left pads on M6 and M7 that
# broke the deck's width and enclosure rules (run f1: M6.W.2, V7.M7.EN.1).
# The straps stand 10.8 um apart on M7, M8 and M9: with 21.6 um on M8 and M9
# run f1 dropped 2.9% at the state-cache ways, against 2% allowed.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.205
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 5.0

# Space the cuts wider than pdngen's default arrays, which break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Give each register file a grid of its own down to its M4 supply stripes.
# With only the core's M5 straps over them (5.4 um apart, one or two over a
# macro 8.4 um wide), run f3 dropped 15.9 mV at a way, 8.8 mV of it in M5 and
# 5.1 mV in M6. Straps every 2.16 um on M5 and pairs every 4.32 um on M7, down
# from the M8 straps, feed each macro over its whole width. With no halo the
# core's straps run up to the macro's edge, as they do around the banks.
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
    -halo {0 0 0 0} -voltage_domains Core
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.256 -pitch 4.32 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch {0.078 0.078}

# Reach the banks' M4 stripes from the core's M5 straps, which cross each
# bank three times; f3 dropped 2 mV there
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo [lrepeat 4 $macro_halo] -voltage_domains Core
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
