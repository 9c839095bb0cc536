
# Flow settings of the 1.0 GHz speed grade, level hsc_1g. The grade's flow
# runs the base flow's scripts from a copy in build/hsc_1g/tree, whose
# flow/config.tcl is the base settings above followed by this file, so that
# a setting here overrides the base's and no input of the released levels
# changes (flow/hsc_1g/tree.sh).

# Synthesis maps for the grade's period at SS
set clock_period_ps 1000

# SLVT share left after placement's repair; the clock tree, global routing
# and the routed repair add their own swaps within the limit of 32%
set place_slvt_fraction 0.28

# Registers and clock gates clocked early, with their lead in ps at the
# slow corner. Each launches the worst paths at 1.0 ns and has time to
# spare at its own inputs. On release 1.0's routed layout timed at 1.0 ns
# (run r2), busy_line had +518 ps at its inputs and -92 ps at its outputs,
# the response queue's read pointer +197 and -85, the request queue's +262
# and -66, and the dispatch read pointer +388 and -94. On run g4's clock
# tree, the ways' write valid bits had +195 and -33 (clocked 51 ps after
# the mean), the replay index +192 and -5.5, and the clock gates of the
# ways' last write registers +41 at their enables while their registers
# (last_set_q, last_fields_q) had -31 and -20 at their outputs. The
# directory's third lookup stage (+546 and -60 in r2) sits behind the clock
# gate u_directory.u_gate_lookup_read, whose enable was not measured, and
# is left.
set early_clock_registers {
    busy_line* 100
    u_ingress.u_response_queue.read_pointer* 90
    u_ingress.u_request_queue.read_pointer* 70
    u_dispatch.read_pointer* 90
    u_state_cache.last_valid* 60
    replay_index* 30
    u_state_cache.g_way*.u_last_gate.u_cell* 30
}
