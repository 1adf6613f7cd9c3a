# Trial of run 030, not part of the grade's flow: restitch each scan chain
# once the clock tree is built, ahead of the timing repair, so that chain
# neighbours share a clock leaf. Each chain keeps its members, its ports and
# its last flop off a synchronizer's first stage; the leaves follow a
# serpentine of their drivers' places, and the flops of a leaf a serpentine
# of their own. The run sourced it in the copy's flow/post_cts.tcl, just
# ahead of the line that sources modes.tcl, and read the chains from the
# stitch's report, scan_chains.rpt.

# Order {x y item} triples in a serpentine from north to south in bands of
# ten microns, as the stitch does
proc restitch_serpentine { items } {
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

proc restitch_chains { } {
  set block [ord::get_db_block]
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
  dict for {chain names} $chains {
    set members [lmap name $names { $block findInst $name }]
    if { [lsearch $members NULL] >= 0 } {
      utl::error FLW 792 "Chain $chain names a flop that the database lacks."
    }
    set in_net [[[lindex $members 0] findITerm SI] getNet]

    # The pin on the last flop's output that leads, through buffers, to the
    # chain's output port
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set load $bterm
    set net [$bterm getNet]
    while { $net != $last_net } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
    }
    if { [$load getNet] != $last_net } {
      utl::error FLW 790 "scan_out\[$chain\] is not fed from [[lindex $members end] getName]."
    }

    # Flops grouped by clock leaf, leaves and flops each in a serpentine
    set groups [dict create]
    foreach inst $members {
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set leaf_items {}
    dict for {leaf insts} $groups {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      set flop_items [lmap inst $insts { concat [$inst getLocation] [list $inst] }]
      lappend leaf_items [list $x $y [restitch_serpentine $flop_items]]
    }
    set ordered [concat {*}[restitch_serpentine $leaf_items]]
    for { set index [expr { [llength $ordered] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![string match *sync_stage1* [[lindex $ordered $index] getName]] } {
        set keep [lindex $ordered $index]
        set ordered [concat [lreplace $ordered $index $index] [list $keep]]
        break
      }
    }
    if { [llength $ordered] != [llength $members] } {
      utl::error FLW 791 "Chain $chain lost flops in the restitch."
    }

    set net $in_net
    set previous ""
    foreach inst $ordered {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $net
      if { $previous != "" } {
        incr hops
        if { [[$previous findITerm CLK] getNet] == [[$inst findITerm CLK] getNet] } {
          incr same
        }
      }
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    $load disconnect
    $load connect $net
    puts "Restitch: chain $chain, [llength $ordered] flops on [dict size $groups] leaves"
  }
  puts "Restitch: $same of $hops hops within one leaf"
}

restitch_chains
