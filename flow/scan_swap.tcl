# Scan swap after the power grid
source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]
swap_flops
