# Scan chain table of a routed database

source [file join [file dirname [file normalize [info script]]] .. scan_procs.tcl]
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
set block [ord::get_db_block]
set ::domain_of_net [dict create]
puts "Scan chains: reading [llength $::chain_domains] chains of $::env(REPORT_DB) from their scan inputs"

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set visited [dict create]
set rows {}
for { set chain 0 } { $chain < [llength $::chain_domains] } { incr chain } {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [port_net $scan_in]

  # Follow the chain from its scan input to its scan output
  set members {}
  while { 1 } {
    set next {}
    foreach load [chain_loads $net] {
      lassign $load kind object
      if { $kind == "port" && [string match scan_out* $object] } {
        lappend next $load
      } elseif { $kind == "pin" && [[$object getMTerm] getName] == "SI" } {
        lappend next $load
      }
    }
    set from [expr { [llength $members] ? [[lindex $members end] getName] : $scan_in }]
    if { [llength $next] == 0 } {
      utl::error FLW 793 "Chain $chain does not reach $scan_out: the scan path ends after $from."
    }
    if { [llength $next] > 1 } {
      set names [lmap load $next { lassign $load kind object; expr { $kind == "port" ? $object : [[$object getInst] getName] } }]
      utl::error FLW 794 "Chain $chain forks after $from into [join $names {, }]."
    }
    lassign [lindex $next 0] kind object
    if { $kind == "port" } {
      if { $object != $scan_out } {
        utl::error FLW 793 "Chain $chain does not reach $scan_out: $from drives $object."
      }
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if { [dict exists $visited $name] } {
      utl::error FLW 795 "Chain $chain visits $name twice, first in chain [dict get $visited $name]."
    }
    dict set visited $name $chain
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      utl::error FLW 793 "Chain $chain does not reach $scan_out: $name has no QN net."
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 793 "Chain $chain holds no flop between $scan_in and $scan_out."
  }

  # Count the leaves and the hops within one leaf
  set leaves [dict create]
  set domains {}
  set same 0
  set previous ""
  foreach inst $members {
    set leaf [clock_leaf $inst]
    dict incr leaves $leaf
    lappend domains [clock_domain $inst]
    if { $previous != "" && [clock_leaf $previous] == $leaf } {
      incr same
    }
    set previous $inst
  }
  set domain [join [lsort -unique $domains] ,]
  set hops [expr { [llength $members] - 1 }]
  lappend rows [list $chain $scan_in $scan_out $domain [llength $members] [dict size $leaves] $same $hops]
  puts "Scan chains: chain $chain, [llength $members] flops on [dict size $leaves] leaves"
}

# Write the table
set table [open $::env(REPORT_OUT) w]
set header [format "%-5s  %-12s  %-13s  %-9s  %5s  %6s  %-20s" Chain "Scan in" "Scan out" Domain Flops Leaves "Hops within one leaf"]
puts $table $header
puts $table [string repeat - [string length $header]]
set total_flops 0
set total_same 0
set total_hops 0
foreach row $rows {
  lassign $row chain scan_in scan_out domain flops leaves same hops
  puts $table [format "%-5d  %-12s  %-13s  %-9s  %5d  %6d  %5d of %5d" $chain $scan_in $scan_out $domain $flops $leaves $same $hops]
  incr total_flops $flops
  incr total_same $same
  incr total_hops $hops
}
puts $table [format "%-5s  %-12s  %-13s  %-9s  %5d  %6s  %5d of %5d" All "" "" "" $total_flops "" $total_same $total_hops]
close $table
puts "Scan chains: $total_flops of the $scan_flops scan flops on the chains, $total_same of $total_hops hops within one leaf"
puts "Scan chains: table in $::env(REPORT_OUT)"
