# Scan flops and chains

set ::block [ord::get_db_block]
set ::db [ord::get_db]

# Chains per domain, in the order of the scan ports
set ::chain_domains [list \
  rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7 \
  hclk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk]
set ::clock_ports [dict create core_clk core_clk hclk hclk]
for { set lane 0 } { $lane < 8 } { incr lane } {
  dict set ::clock_ports "rx_clk\[$lane\]" rx_clk_$lane
}

# Keep the reset synchronizers' two stages as plain flops
set ::plain_patterns {*reset_stage1* *reset_stage2*}

proc is_plain_register { name } {
  foreach pattern $::plain_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 720 "The netlist has no port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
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
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master -> drive vt] } {
      continue
    }
    set name [$inst getName]
    if { [is_plain_register $name] } {
      incr kept
      continue
    }
    set scan_master [$::db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if { $scan_master == "NULL" } {
      utl::error FLW 723 "No scan flop SDFH${drive}_ASAP7_75t_$vt for $name."
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block $scan_master $name]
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

# Order flops in a serpentine from north to south in bands of ten microns
proc serpentine { flops } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { int([ord::dbu_to_microns $y] / 10.0) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -decreasing -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Move the last flop that is no synchronizer first stage to the end of the chain
proc end_on_ordinary_flop { chain } {
  for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match *sync_stage1* [[lindex $chain $index] getName]] } {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  utl::error FLW 724 "Chain of [llength $chain] flops holds only synchronizer first stages."
}

# Cut the tie from a scan output and remove the buffers and tie cell left driving nothing
proc free_port { name } {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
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
    if { ![string match BUF* $master] && ![string match TIE* $master] } {
      break
    }
    set input [$driver findITerm A]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch the chains by location, after global placement
proc stitch_chains { } {
  set ::domain_of_net [dict create]
  set flops [dict create]
  foreach inst [$::block getInsts] {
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
    set members [end_on_ordinary_flop [serpentine $members]]

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    free_port "scan_out\[$chain\]"
    [$::block findBTerm "scan_out\[$chain\]"] connect $net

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

# Swap before placement, stitch once the flops are placed
set plain_flops 0
set placed_flops 0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFFHQN* $master] && ![is_plain_register [$inst getName]] } {
    incr plain_flops
  }
  if { [string match SDF* $master] && [$inst isPlaced] } {
    incr placed_flops
  }
}
if { $plain_flops > 0 } {
  swap_flops
} elseif { $placed_flops > 0 } {
  stitch_chains
} else {
  utl::error FLW 727 "Neither plain flops to swap nor placed scan flops to stitch."
}
