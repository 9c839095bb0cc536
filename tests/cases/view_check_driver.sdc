# Functional constraints with the outside driver on every input, as
# release 1.0's timing views were written
unset -nocomplain ::views_without_driver
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
