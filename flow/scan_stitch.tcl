# Scan chains after global placement
source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]
stitch_chains
