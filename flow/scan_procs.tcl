# Scan flops and chains

# Chains per domain, in the order of the scan ports
set ::chain_domains [list \
  rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7 \
  hclk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk]
set ::clock_ports {
  core_clk core_clk hclk hclk
  rx_clk[0] rx_clk_0 rx_clk[1] rx_clk_1 rx_clk[2] rx_clk_2 rx_clk[3] rx_clk_3
  rx_clk[4] rx_clk_4 rx_clk[5] rx_clk_5 rx_clk[6] rx_clk_6 rx_clk[7] rx_clk_7
}

# Keep the reset synchronizers' two stages as plain flops
set ::plain_patterns {*reset_stage1* *reset_stage2*}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 720 "The netlist has no port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Follow a clock net back to its ports, through the clock input of a clock gate and every input of other cells
proc clock_ports_of { net } {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        lappend queue [[$inst findITerm CLK] getNet]
        continue
      }
      if { [string match *DFF* $master] || [string match SDF* $master] || [[$inst getMaster] isBlock] } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 721 "Scan flop [$inst getName] has no clock."
  }
  if { ![dict exists $::domain_of_net $net] } {
    set domains {}
    foreach port [clock_ports_of $net] {
      if { [dict exists $::clock_ports $port] } {
        lappend domains [dict get $::clock_ports $port]
      }
    }
    set domains [lsort -unique $domains]
    if { [llength $domains] != 1 } {
      utl::error FLW 722 "Clock of [$inst getName] comes from {$domains}, not one domain."
    }
    dict set ::domain_of_net $net [lindex $domains 0]
  }
  return [dict get $::domain_of_net $net]
}

# Swap every plain flop for the scan flop of the same drive, after the floorplan
proc swap_flops { } {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
      continue
    }
    set name [$inst getName]
    if { [matches_any $name $::plain_patterns] } {
      incr kept
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 723 "No scan flop SDFH${drive}_ASAP7_75t_$vt for $name."
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "Scan swap: $swapped flops swapped, $kept reset synchronizer flops kept."
}

# Order {x y item} triples in a serpentine from north to south in bands of
# ten microns
proc serpentine { items } {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr { int([ord::dbu_to_microns $y] / 10.0) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $payload]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -decreasing -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 2 }]
}

proc located { insts } {
  lmap inst $insts { concat [$inst getLocation] [list $inst] }
}

# First stages of the synchronizers, those of the reset status included
set ::first_stage_patterns {*sync_stage1* *reset_stage3*}

# Move the last flop that is no synchronizer first stage to the end of the chain
proc end_on_ordinary_flop { chain } {
  for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![matches_any [[lindex $chain $index] getName] $::first_stage_patterns] } {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  utl::error FLW 724 "Chain of [llength $chain] flops holds only synchronizer first stages."
}

# Remove the cells of the given masters that are left driving nothing, back
# from a net with no loads, and return their number
proc remove_unloaded { net masters } {
  set removed 0
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { ![matches_any $master $masters] } {
      break
    }
    set input [$driver findITerm A]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
    incr removed
  }
  return $removed
}

# Cut the tie from a scan output and remove the buffers and tie cell left driving nothing
proc free_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  remove_unloaded $net {BUF* TIE*}
}

# Stitch the chains by location, after global placement
proc stitch_chains { } {
  set block [ord::get_db_block]
  set ::domain_of_net [dict create]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      dict lappend flops [clock_domain $inst] $inst
    }
  }

  # Split the core flops into eight chains of equal length, west to east
  set keyed [lmap inst [dict get $flops core_clk] { list [lindex [$inst getLocation] 0] $inst }]
  set core_flops [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set core_chains [llength [lsearch -all $::chain_domains core_clk]]
  set per_chain [expr { double([llength $core_flops]) / $core_chains }]

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set core_index 0
  for { set chain 0 } { $chain < [llength $::chain_domains] } { incr chain } {
    set domain [lindex $::chain_domains $chain]
    if { $domain == "core_clk" } {
      set first [expr { int(round($core_index * $per_chain)) }]
      set last [expr { int(round(($core_index + 1) * $per_chain)) - 1 }]
      set members [lrange $core_flops $first $last]
      incr core_index
    } elseif { [dict exists $flops $domain] } {
      set members [dict get $flops $domain]
    } else {
      utl::error FLW 725 "Domain $domain has no scan flops for chain $chain."
    }
    set members [end_on_ordinary_flop [serpentine [located $members]]]

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    free_port "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $net

    puts $report "chain $chain $domain [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "Scan chain $chain: $domain, [llength $members] flops"
  }
  close $report
  dict for {domain members} $flops {
    if { [lsearch $::chain_domains $domain] < 0 } {
      utl::error FLW 726 "Scan flops of domain $domain have no chain."
    }
  }
}

proc is_buffer { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc clock_leaf { inst } {
  [$inst findITerm CLK] getNet
}

# Restitch each chain by clock leaf once the tree is built. A chain keeps the
# flops, ports and order rule of the stitch, its leaves follow a serpentine of
# their drivers' places and each leaf's flops a serpentine of their own.
proc restitch_chains { } {
  set block [ord::get_db_block]

  # Read the chains from the stitch's report
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt r]
  set chains [dict create]
  while { [gets $report line] >= 0 } {
    if { [regexp {^chain (\d+) (\S+) (\d+)} $line -> chain domain count] } {
      dict set chains $chain {}
    } elseif { [regexp {^  (\S+)} $line -> name] } {
      dict lappend chains $chain $name
    }
  }
  close $report

  set same 0
  set hops 0
  set removed 0
  dict for {chain names} $chains {
    set members [lmap name $names { $block findInst $name }]
    if { [lsearch $members NULL] >= 0 } {
      utl::error FLW 792 "Chain $chain names a flop that the database lacks."
    }
    set in_net [[[lindex $members 0] findITerm SI] getNet]

    # Find the path from the last flop, through buffers, to the chain's
    # output port, and the pin where the part that feeds the port alone
    # begins. Only that part moves to the new last flop: a buffer on the path
    # that also feeds logic keeps its input, or the logic would follow the
    # chain's new last flop.
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set load [$block findBTerm "scan_out\[$chain\]"]
    set move $load
    set net [$load getNet]
    set alone 1
    while { $net != $last_net } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
        set alone 0
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
        break
      }
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
      if { $alone } {
        set move $load
      }
    }
    if { [$load getNet] != $last_net } {
      utl::error FLW 790 "scan_out\[$chain\] is not fed from [[lindex $members end] getName]."
    }

    # Order the leaves, then the flops of each leaf
    set groups [dict create]
    foreach inst $members {
      dict lappend groups [clock_leaf $inst] $inst
    }
    set leaf_items {}
    dict for {leaf insts} $groups {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      lappend leaf_items [list $x $y [serpentine [located $insts]]]
    }
    set ordered [end_on_ordinary_flop [concat {*}[serpentine $leaf_items]]]
    if { [llength $ordered] != [llength $members] } {
      utl::error FLW 791 "Chain $chain lost flops in the restitch."
    }

    # Connect the chain in its new order
    set old_nets {}
    set net $in_net
    set previous ""
    foreach inst $ordered {
      set pin [$inst findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
      if { $previous != "" } {
        incr hops
        if { [clock_leaf $previous] == [clock_leaf $inst] } {
          incr same
        }
      }
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    $move disconnect
    $move connect $net

    # Remove the buffers of the old hops. The nets are found again by name,
    # since removing one buffer chain can remove a net listed further on.
    foreach name $old_nets {
      set old [$block findNet $name]
      if { $old != "NULL" } {
        incr removed [remove_unloaded $old {BUF* HB* INV*}]
      }
    }
    puts "Restitch: chain $chain, [llength $ordered] flops on [dict size $groups] leaves"
  }
  puts "Restitch: $same of $hops hops within one leaf"
  puts "Restitch: $removed buffers of the old hops removed"
}

# Walk back through buffers and inverters to the driver of a net: an input
# port, a cell or none, and the number of buffers passed
proc chain_root { net } {
  set count 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $count]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list none "" $count]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [list cell $inst $count]
    }
    set input [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
    set net [$input getNet]
    if { $net == "NULL" } {
      return [list none "" $count]
    }
    incr count
  }
}

# Walk forward to the first pins that are not buffers
proc chain_loads { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# Kind of the hop into a scan flop (same leaf, other leaf or port) and the
# number of buffers and inverters on it. A hop from anything but a scan flop
# or a port stops the caller.
proc scan_hop { inst } {
  set net [[$inst findITerm SI] getNet]
  if { $net == "NULL" } {
    utl::error FLW 780 "Scan flop [$inst getName] has no scan input."
  }
  lassign [chain_root $net] kind driver count
  if { $kind == "port" } {
    return [list port $count]
  }
  if { $kind == "none" } {
    utl::error FLW 781 "Scan input of [$inst getName] has no driver."
  }
  if { ![string match SDF* [[$driver getMaster] getName]] } {
    utl::error FLW 782 "Scan input of [$inst getName] comes from [$driver getName], no scan flop."
  }
  set kind [expr { [clock_leaf $driver] == [clock_leaf $inst] ? "same" : "other" }]
  return [list $kind $count]
}

# Clocks at a register's clock pin, from the timer
proc clock_of { inst } {
  set clocks {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {CLK clk} } {
      set clocks [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] { get_name $clock }]
    }
  }
  return [lsort $clocks]
}

# Class of a hold buffer, with the loads it delays: scan shift where it feeds
# a scan input, ports where its chain starts at an input port or ends at an
# output, crossings where it joins registers of different clocks, functional
# otherwise
proc hold_class { inst } {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { set input $iterm }
    if { [$iterm isOutputSignal] } { set output $iterm }
  }
  lassign [chain_root [$input getNet]] root_kind root
  set loads [chain_loads [$output getNet]]
  set scan 0
  set to_port 0
  set load_clocks {}
  foreach load $loads {
    lassign $load kind object
    if { $kind == "port" } {
      set to_port 1
    } elseif { [[$object getMTerm] getName] == "SI" } {
      set scan 1
    } else {
      lappend load_clocks {*}[clock_of [$object getInst]]
    }
  }
  set class functional
  if { $scan } {
    set class "scan shift"
  } elseif { $root_kind == "port" || $to_port } {
    set class ports
  } elseif { $root_kind == "cell" } {
    set root_clocks [clock_of $root]
    if { [llength $root_clocks] > 0 && [llength $load_clocks] > 0 && [lsort -unique $load_clocks] != $root_clocks } {
      set class crossings
    }
  }
  return [list $class $loads]
}
