# Routing check of a window, for the reroute stage
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT) -marker_name reroute
