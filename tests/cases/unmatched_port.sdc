# Functional constraints plus one that names a port the design does not have
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
set_input_delay -clock core_clk 100 [get_ports ch0_busy]
