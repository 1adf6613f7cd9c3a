# Ready fan-out trees (trial of run 032, not part of the flow)

# Each channel's ready reaches about 260 port registers, and their select
# takes it at both polarities. Placement buffers the two polarities as it
# finds them, so one pin of a register can be three stages from the port and
# the other five. This replaces that buffering with two trees of equal depth
# over one clustering of the loads, the complement taken once at their root,
# so that every load sees ready through the same number of stages and
# nearly the same wire. The trial sourced it from the copy's pre_cts.tcl,
# after cts.tcl, with the PBUF_READY_* settings of its record.

set ::ready_block [ord::get_db_block]
set ::ready_db [ord::get_db]
set ready_leaf_size $::env(PBUF_READY_LEAF_SIZE)
set ready_branch_size $::env(PBUF_READY_BRANCH_SIZE)
set ready_root_cell $::env(PBUF_READY_ROOT_CELL)
set ready_branch_cell $::env(PBUF_READY_BRANCH_CELL)
set ready_leaf_cell $::env(PBUF_READY_LEAF_CELL)
set ready_inverters $::env(PBUF_READY_INVERTERS)

proc ready_is_buffer { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc ready_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Loads of a net through buffers and inverters, each with its polarity, and
# the buffers and inverters passed
proc ready_loads { net } {
  set loads {}
  set cells {}
  set queue [list $net 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [ready_is_buffer $inst] && ![$inst isDoNotTouch] } {
        lappend cells $inst
        set flip [string match INV* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet] [expr { $inverted ^ $flip }]
          }
        }
      } else {
        lappend loads [list $iterm $inverted]
      }
    }
    if { [llength [$net getBTerms]] > 0 && $inverted } {
      utl::error FLW 760 "Ready net [$net getName] reaches a port inverted."
    }
  }
  list $loads $cells
}

# Lloyd's k-means on {x y payload} items, seeded by items spread along a
# serpentine, so that the result repeats
proc ready_clusters { items count } {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $items]]
  set centres {}
  set step [expr { double([llength $sorted]) / $count }]
  for { set index 0 } { $index < $count } { incr index } {
    set item [lindex $sorted [expr { int(($index + 0.5) * $step) }]]
    lappend centres [lrange $item 0 1]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    set members [lrepeat $count {}]
    foreach item $items {
      lassign $item x y
      set best 0
      set best_distance 1e30
      set index 0
      foreach centre $centres {
        set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $item]]
    }
    set moved 0
    set next {}
    foreach group $members centre $centres {
      if { [llength $group] == 0 } {
        lappend next $centre
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set centre_new [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
      if { $centre_new != $centre } {
        set moved 1
      }
      lappend next $centre_new
    }
    set centres $next
    if { !$moved } {
      break
    }
  }
  set result {}
  foreach group $members centre $centres {
    if { [llength $group] > 0 } {
      lappend result [list {*}$centre $group]
    }
  }
  return $result
}

proc ready_cell { name master x y input output } {
  set inst [odb::dbInst_create $::ready_block [$::ready_db findMaster $master] $name]
  if { $inst == "NULL" } {
    utl::error FLW 761 "Could not create $name of $master."
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ready_net { name } {
  set net [odb::dbNet_create $::ready_block ${name}_net]
  if { $net == "NULL" } {
    utl::error FLW 762 "Could not create net $name."
  }
  return $net
}

set ready_roots {}
for { set channel 0 } { $channel < 4 } { incr channel } {
  set port "ch${channel}_ready"
  set bterm [$::ready_block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [ready_loads $port_net] loads cells

  # Take out the buffering that placement built
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        $iterm disconnect
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # Select cells clustered by place, leaves sized by the pins of the
  # busier polarity
  set by_inst [dict create]
  foreach load $loads {
    lassign $load iterm inverted
    dict lappend by_inst [[$iterm getInst] getName] [list $iterm $inverted]
  }
  set items {}
  dict for {name pins} $by_inst {
    lassign [ready_centre [[lindex $pins 0 0] getInst]] x y
    lappend items [list $x $y $pins]
  }
  set select_pins [llength $loads]
  set true_select [llength [lsearch -all -index 1 [concat {*}[dict values $by_inst]] 0]]
  set busier [expr { max($true_select, $select_pins - $true_select) }]
  set leaf_count [expr { max(1, int(ceil(double($busier) / $ready_leaf_size))) }]
  set leaves [ready_clusters $items $leaf_count]
  set branch_count [expr { max(1, int(ceil(double([llength $leaves]) / $ready_branch_size))) }]
  set branches [ready_clusters $leaves $branch_count]

  # Both roots at the pin, fed by the port
  set box [$bterm getBBox]
  set root_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set root_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set true_root [ready_net ${port}_tree_true]
  set complement_root [ready_net ${port}_tree_complement]
  ready_cell ${port}_tree_true $ready_root_cell $root_x $root_y $port_net $true_root
  set inverter [ready_cell ${port}_tree_complement [lindex $ready_inverters 0] $root_x $root_y $port_net $complement_root]
  lappend ready_roots [list $port $inverter]

  # Branches and leaves, one of each polarity side by side
  set branch_index 0
  set leaf_index 0
  foreach branch $branches {
    lassign $branch branch_x branch_y branch_leaves
    foreach polarity {0 1} root [list $true_root $complement_root] {
      set suffix [expr { $polarity ? "complement" : "true" }]
      set branch_net [ready_net ${port}_tree_b${branch_index}_$suffix]
      ready_cell ${port}_tree_b${branch_index}_$suffix $ready_branch_cell $branch_x $branch_y $root $branch_net
      set index $leaf_index
      foreach leaf $branch_leaves {
        lassign $leaf leaf_x leaf_y leaf_items
        set pins {}
        foreach item $leaf_items {
          foreach pin [lindex $item 2] {
            if { [lindex $pin 1] == $polarity } {
              lappend pins [lindex $pin 0]
            }
          }
        }
        if { [llength $pins] > 0 } {
          set leaf_net [ready_net ${port}_tree_l${index}_$suffix]
          ready_cell ${port}_tree_l${index}_$suffix $ready_leaf_cell $leaf_x $leaf_y $branch_net $leaf_net
          foreach pin $pins {
            $pin connect $leaf_net
          }
        }
        incr index
      }
    }
    set leaf_index [expr { $leaf_index + [llength $branch_leaves] }]
    incr branch_index
  }
  set true_pins [llength [lsearch -all -index 1 $loads 0]]
  puts [format "Ready tree: %s, %d cells removed, %d select cells, %d true and %d complement pins, %d branches, %d leaves" \
    $port [llength $cells] [llength $items] $true_pins [expr { [llength $loads] - $true_pins }] \
    [llength $branches] [llength $leaves]]
}
global_connect
detailed_placement

# Match the complement root to the true one: the inverter whose output
# arrival at the branches comes nearest the buffer's, latest and earliest
estimate_parasitics -placement
foreach entry $ready_roots {
  lassign $entry port inverter
  set best ""
  set best_gap 1e9
  foreach master $ready_inverters {
    $inverter swapMaster [$::ready_db findMaster $master]
    estimate_parasitics -placement
    set true_pin [get_pins ${port}_tree_b0_true/A]
    set complement_pin [get_pins ${port}_tree_b0_complement/A]
    set gap 0
    foreach kind {max min} {
      set true_time [tcl::mathfunc::$kind [get_property $true_pin arrival_${kind}_rise] \
        [get_property $true_pin arrival_${kind}_fall]]
      set complement_time [tcl::mathfunc::$kind [get_property $complement_pin arrival_${kind}_rise] \
        [get_property $complement_pin arrival_${kind}_fall]]
      set gap [expr { max($gap, abs($true_time - $complement_time)) }]
    }
    if { $gap < $best_gap } {
      set best_gap $gap
      set best $master
    }
  }
  $inverter swapMaster [$::ready_db findMaster $best]
  puts [format "Ready tree: %s complement root %s, %.1f ps from the true root at its branches" $port $best $best_gap]
}
detailed_placement
