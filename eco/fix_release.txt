# Held nets that the reroute stage of a level made by the error overflow
# change routes again with the changed nets: level, net, and the reason.
# Each was found where the stage's check reported a corner-spacing error
# between a changed net and this held wire in every pass, the blockage over
# it closing the changed net's only access.
hsc_fix_trial _26352_ M2 corner spacing against spare_12_5_tie_net at (210.44, 76.54) um in passes 1 and 3, the tie's access to spare_12_5_oai22
hsc_fix _26352_ the trial's conflict: the change uses spare cluster 12_5 as the trial does, on the same layout
hsc_eco_fix _26352_ the trial's conflict: the change uses spare cluster 12_5 as the trial does, on the base's layout there
hsc_1g_fix {error_count\[7\]} M2 corner spacing against net9763 (the keep term) at (209.22, 105.16) um in passes 1 and 3, the blockage over it shorting the keep term's access in pass 4
hsc_1g_fix _43024_ M2 corner spacing against spare_12_4_tie_net at (205.52, 69.82) um in pass 3, the blockage over it shorting the tie's access in pass 4
