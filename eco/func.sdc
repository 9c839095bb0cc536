# hsc functional mode, ECO revision
# Times in ps.

# Tighten the ingress input and dispatch output budgets, then read the base
# constraints, which take a budget that is already set
set ::ingress_input 580
set ::dispatch_output 610
source [file join [file dirname [file normalize [info script]]] .. constraints func.sdc]
