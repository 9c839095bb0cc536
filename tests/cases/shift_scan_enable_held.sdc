# Shift mode with scan enable held high
source [file join [file dirname [file normalize [info script]]] .. .. constraints shift.sdc]

# Hold scan enable high for the whole shift, which leaves its paths untimed
set_case_analysis 1 [get_ports scan_en]
