# A damaged copy of a routed database, on which the scan chain table must
# fail: CHAIN_DAMAGE cut takes the scan input of chain 3's tenth flop off its
# chain, and fork also hangs chain 3's twentieth flop on the tenth one's
# output, so that the chain forks. Written as chain_<damage>.odb.

source [file join [file dirname [file normalize [info script]]] .. scan_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
set damage $::env(CHAIN_DAMAGE)

# The first twenty flops of chain 3, from its scan input
set net [port_net "scan_in\[3\]"]
set members {}
while { [llength $members] < 20 } {
  set next {}
  foreach load [chain_loads $net] {
    lassign $load kind object
    if { $kind == "pin" && [[$object getMTerm] getName] == "SI" } {
      lappend next $object
    }
  }
  if { [llength $next] != 1 } {
    utl::error FLW 796 "Chain 3 of the undamaged database has [llength $next] scan inputs after [llength $members] flops."
  }
  set inst [[lindex $next 0] getInst]
  lappend members $inst
  set net [[$inst findITerm QN] getNet]
}

set tenth [lindex $members 9]
set twentieth [lindex $members 19]
switch -- $damage {
  cut {
    [$tenth findITerm SI] disconnect
    puts "Chain damage: scan input of [$tenth getName] taken off chain 3"
  }
  fork {
    set si [$twentieth findITerm SI]
    $si disconnect
    $si connect [[$tenth findITerm QN] getNet]
    puts "Chain damage: [$twentieth getName] hung on the output of [$tenth getName]"
  }
  default {
    utl::error FLW 797 "Unknown chain damage $damage; give cut or fork."
  }
}
write_db $::env(RESULTS_DIR)/chain_$damage.odb
