# ECO on the routed grade

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_input $::env(PBUF_ECO_INPUT)
set eco_output $::env(PBUF_ECO_OUTPUT)
read_db $::env(RESULTS_DIR)/$eco_input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
source $::env(PBUF_PORT_BUFFER_TCL)
set db [ord::get_db]
set block [ord::get_db_block]

# Time the routed wires as the flow extracted them, or as the sign-off
# extracted them at each corner, then the constraints, so that port budgets
# count from the mean arrival on those wires
if { [env_var_exists_and_non_empty PBUF_ECO_SPEF_SLOW] } {
  read_spef -corner slow $::env(PBUF_ECO_SPEF_SLOW)
  read_spef -corner fast $::env(PBUF_ECO_SPEF_FAST)
} else {
  read_spef $::env(RESULTS_DIR)/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc $::env(PBUF_SDC_FILE)
set_propagated_clock [all_clocks]

# Targets in ps. On the flow's wires they are the sign-off's 5 ps less the
# least gap by which the sign-off read hold above the flow on the ready
# paths of the first routed grade, and setup keeps its own floor. On the
# sign-off's wires every end is held to the sign-off's figures with a small
# margin, and no delay cell may take setup below that floor.
if { [env_var_exists_and_non_empty PBUF_ECO_SPEF_SLOW] } {
  set margin_target $::env(PBUF_SIGNOFF_ECO_HOLD)
  set ::hold_target [dict create fast $margin_target slow $margin_target]
  set setup_floor $::env(PBUF_SIGNOFF_ECO_SETUP_FLOOR)
  set rescue_floor $setup_floor
} else {
  set ::hold_target [dict create fast $::env(PBUF_WINDOW_HOLD_FAST) slow $::env(PBUF_WINDOW_HOLD_SLOW)]
  set setup_floor $::env(PBUF_WINDOW_SETUP_FLOOR)
  set rescue_floor $::env(PBUF_WINDOW_RESCUE_FLOOR)
}
set delay_cells $::env(PBUF_WINDOW_DELAY_CELLS)
set swap_limit $::env(PBUF_WINDOW_SWAP_LIMIT)
report_worst_slack -min
report_worst_slack -max

# Slack as this session times it, moved by the end's offset to the
# sign-off's own figure where one was read
set ::slack_offset [dict create]

proc offset { kind pin } {
  set key [list $kind [get_full_name [get_pins $pin]]]
  expr { [dict exists $::slack_offset $key] ? [dict get $::slack_offset $key] : 0.0 }
}

proc hold_slack { pin corner } {
  set paths [find_timing_paths -path_delay min -corner $corner -to $pin]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  expr { [get_property [lindex $paths 0] slack] + [offset $corner $pin] }
}

proc setup_slack_through { through pin } {
  set paths [find_timing_paths -path_delay max -corner slow -through $through -to $pin]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  expr { [get_property [lindex $paths 0] slack] + [offset setup $pin] }
}

proc setup_slack_to { pin } {
  set paths [find_timing_paths -path_delay max -corner slow -to $pin]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  expr { [get_property [lindex $paths 0] slack] + [offset setup $pin] }
}

# Worst setup of the ends behind the driver of a net, so that the load of a
# new cell on a shared ready net counts for every end that the net feeds
proc setup_slack_driven { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return 1e9
  }
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -through [sta::db_to_sta_pin $driver] \
      -group_path_count 1000 -endpoint_path_count 1] {
    set slack [expr { [get_property $path slack] + [offset setup [get_full_name [get_property $path endpoint]]] }]
    set worst [expr { min($worst, $slack) }]
  }
  return $worst
}

# Setup left by a new delay cell: through its pin to the end, and at every
# end behind the driver that it loads
proc cell_setup { pin endpoint buffer } {
  expr { min([setup_slack_through $pin $endpoint], [setup_slack_driven [[$buffer findITerm A] getNet]]) }
}

# Move an end's slacks to the sign-off's figures where the sign-off read
# them and no offset is set yet, and return how many were set
proc move_offsets { name signoff_slack } {
  set count 0
  foreach kind {setup slow fast} {
    set key [list $kind $name]
    if { ![dict exists $signoff_slack $key] || [dict exists $::slack_offset $key] } {
      continue
    }
    set own [expr { $kind == "setup" ? [setup_slack_to $name] : [hold_slack $name $kind] }]
    dict set ::slack_offset $key [expr { [dict get $signoff_slack $key] - $own }]
    incr count
  }
  return $count
}

# Take a delay cell out: its loads go back on its input net, and the cell
# and its output net are destroyed. Returns the loads.
proc take_out_cell { cell } {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm Y] getNet]
  set loads {}
  foreach load [$output_net getITerms] {
    if { [$load isInputSignal] } {
      lappend loads $load
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
  return $loads
}

proc path_pins { path } {
  lmap point [get_property $path points] { get_full_name [get_property $point pin] }
}

# The load pin where the shortest path leaves the longest one, nearest the
# register: a delay there lengthens the short path alone
proc split_pin { endpoint corner } {
  set short [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint] 0]
  set long [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0]
  set long_pins [path_pins $long]
  set candidate ""
  foreach name [lreverse [path_pins $short]] {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 || [get_property $pin direction] != "input" } {
      continue
    }
    if { [lsearch -exact $long_pins $name] < 0 } {
      return $name
    }
    if { $candidate == "" } {
      set candidate $name
    }
  }
  return $candidate
}

# Lock every placed cell, with the fillers taken out
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set touched [dict create]

# Slew of the test controls. Their trees are constant under the case
# analysis, so the flow's repair never saw their slew, while the sign-off
# checks it. A driver over the limit is sized up, and one that is already
# the strongest of its kind gets a buffer for the half of its loads farthest
# from it.
unset_case_analysis [get_ports {scan_clk scan_en scan_mode}]
set slew_report $::env(REPORTS_DIR)/${eco_output}_slew_before.rpt
report_check_types -max_slew -violators > $slew_report
set drivers [dict create]
set file [open $slew_report]
foreach line [split [read $file] "\n"] {
  if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
close $file
puts "ECO: [dict size $drivers] drivers of nets over the slew limit"
set split 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set drive 0
  regexp {x(\d+)f?_ASAP7} $master -> drive
  set stronger ""
  foreach size {4 8 11 13 16} {
    set candidate [regsub {x[0-9p]+(f?_ASAP7)} $master "x$size\\1"]
    if { $size > $drive && [$db findMaster $candidate] != "NULL" } {
      set stronger $candidate
      break
    }
  }
  set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
  set net [$output getNet]
  dict set touched [$net getName] 1
  if { $stronger != "" } {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name $stronger
    $inst setDoNotTouch $held
    $inst setPlacementStatus PLACED
    puts "ECO: $name sized from $master to $stronger"
    continue
  }
  lassign [list [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 }] \
    [expr { ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 }]] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }] $iterm]
    }
  }
  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr { [llength $loads] / 2 - 1 }]]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set box [[[lindex $entry 1] getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set count [llength $far]
  set buffer "eco_slew_$split"
  insert_buffer -load_pins [lmap entry $far { sta::db_to_sta_pin [lindex $entry 1] }] \
    -buffer_cell $::env(PBUF_ECO_SPLIT_CELL) \
    -location [list [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]]] \
    -buffer_name $buffer -net_name ${buffer}_net
  dict set touched ${buffer}_net 1
  puts "ECO: $name ($master) keeps [expr { [llength $loads] - $count }] loads, $buffer takes the $count farthest"
  incr split
}
set_case_analysis 0 [get_ports {scan_clk scan_en scan_mode}]

# Buffer every output port whose net also feeds logic. The buffer takes the
# port alone, and the other loads stay on the driving net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set logic_pins [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $logic_pins] == 0 } {
    continue
  }
  place_port_buffer $bterm BUFx4_ASAP7_75t_R
  set driven [$bterm getNet]
  set buffer_inst [[$driven getFirstOutput] getInst]
  set driver_net [[$buffer_inst findITerm A] getNet]
  foreach iterm $logic_pins {
    $iterm disconnect
    $iterm connect $driver_net
  }
  dict set touched [$driver_net getName] 1
  dict set touched [$driven getName] 1
  puts "ECO: port [$bterm getName] buffered by [$buffer_inst getName], [llength $logic_pins] logic loads kept on [$driver_net getName]"
}

# Collect the hold ends under target at either corner
set ends [dict create]
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max [dict get $::hold_target $corner]] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
}

# On the sign-off's wires, the sign-off's own slack of every end under its
# target, and the offset between it and this session. The router's timer
# reads the port budgets and input drive of both corners in one session, and
# on the first routed 2.1 layout read some ready ends' hold 3.7 ps under the
# sign-off's.
if { [env_var_exists_and_non_empty PBUF_ECO_SIGNOFF_TIMING] } {
  set signoff_slack [dict create]
  foreach { corner file kind } {slow SS setup slow SS hold fast FF hold} {
    set path $::env(PBUF_ECO_SIGNOFF_TIMING)/$file/sta.tsv
    if { ![file readable $path] } {
      utl::error FLW 771 "No sign-off timing report $path."
    }
    set stream [open $path]
    set rows 0
    while { [gets $stream line] >= 0 } {
      set fields [split $line "\t"]
      if { [lindex $fields 0] != "slack" || [lindex $fields 2] != $kind } {
        continue
      }
      set value [expr { [lindex $fields 4] * 1000.0 }]
      set key [list [expr { $kind == "setup" ? "setup" : $corner }] [lindex $fields 5]]
      if { ![dict exists $signoff_slack $key] || $value < [dict get $signoff_slack $key] } {
        dict set signoff_slack $key $value
      }
      incr rows
    }
    close $stream
    if { $rows == 0 } {
      utl::error FLW 772 "No $kind slack in $path."
    }
  }
  set offsets 0
  dict for {key value} $signoff_slack {
    lassign $key kind name
    if { $kind == "setup" } {
      continue
    }
    if { $value >= [dict get $::hold_target $kind] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    dict set ends [get_full_name $pin] 1
  }
  foreach name [dict keys $ends] {
    incr offsets [move_offsets $name $signoff_slack]
  }
  puts "Window ECO: $offsets slacks of [dict size $ends] ends moved to the sign-off's"

  # Take out the delay cells on the longest path of each end that the
  # sign-off reads under the setup slack of PBUF_SIGNOFF_ECO_SETUP_MISS. The
  # first round placed them on the flow's wires, where they cost less setup
  # than once routed. A cell whose end would then keep less hold than that
  # same slack at either corner goes back in.
  set setup_miss $::env(PBUF_SIGNOFF_ECO_SETUP_MISS)
  set taken_out 0
  dict for {key value} $signoff_slack {
    lassign $key kind name
    if { $kind != "setup" || $value >= $setup_miss } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set name [get_full_name $pin]
    move_offsets $name $signoff_slack
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    foreach point_pin [path_pins $path] {
      if { ![regexp {^(window_[^/]+)/Y$} $point_pin -> cell_name] } {
        continue
      }
      set cell [$block findInst $cell_name]
      if { $cell == "NULL" } {
        continue
      }
      set master [[$cell getMaster] getName]
      set box [$cell getBBox]
      set input_net [[$cell findITerm A] getNet]
      set loads [take_out_cell $cell]
      set hold [expr { min([hold_slack $name fast], [hold_slack $name slow]) }]
      if { $hold < $setup_miss } {
        insert_buffer -load_pins [lmap load $loads { sta::db_to_sta_pin $load }] -buffer_cell $master \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
          -buffer_name "kept_$taken_out" -net_name "kept_${taken_out}_net"
        dict set touched [$input_net getName] 1
        dict set touched [[[lindex $loads 0] getNet] getName] 1
        puts [format "Setup ECO: %s kept on the path to %s, whose hold would fall to %.1f ps" $cell_name $name $hold]
        break
      }
      dict set touched [$input_net getName] 1
      dict set ends $name 1
      incr taken_out
      puts [format "Setup ECO: %s taken out of the path to %s, sign-off setup %.1f ps, hold then %.1f ps" \
        $cell_name $name $value $hold]
    }
  }
  puts "Setup ECO: $taken_out delay cells taken out"
}
puts "Window ECO: [dict size $ends] hold ends under target"
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
      -slack_max [dict get $::hold_target $corner]] {
    puts [format "Window ECO: %s %.1f ps %s -> %s" $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Lengthen each end's short path one delay cell at a time, while setup
# through the same pin keeps its floor. Each cell starts as the fastest
# kind and is slowed a kind at a time until the end meets its targets.
proc hold_margin { endpoint } {
  set worst 0
  set worst_corner ""
  foreach corner {fast slow} {
    set margin [expr { [hold_slack $endpoint $corner] - [dict get $::hold_target $corner] }]
    if { $margin < $worst } {
      set worst $margin
      set worst_corner $corner
    }
  }
  list $worst $worst_corner
}

set inserted 0
set missed {}
foreach endpoint [dict keys $ends] {
  set cell_failed 0
  for { set step 0 } { $step < 6 } { incr step } {
    lassign [hold_margin $endpoint] worst_margin worst_corner
    if { $worst_corner == "" } {
      break
    }
    set pin [split_pin $endpoint $worst_corner]
    if { $pin == "" } {
      lappend missed "$endpoint: no load pin on its short path"
      break
    }
    set before [setup_slack_through $pin $endpoint]
    set short_before [expr { min([hold_slack $endpoint fast], [hold_slack $endpoint slow]) }]
    set sta_pin [get_pins $pin]
    set iterm [sta::sta_to_db_pin $sta_pin]
    set box [[$iterm getInst] getBBox]

    # Slow the gate of the pin by its threshold flavour, where it drives one
    # pin alone and the end is short by little. A flavour step costs about
    # six times at SS what it gains at FF, and a delay cell about twice, but
    # the cell is the coarser step.
    set gate [$iterm getInst]
    if { [[$gate getMaster] isSequential] } {
      # At the register's own pin, slow the gate that drives it
      set driver [[$iterm getNet] getFirstOutput]
      set gate [expr { $driver == "NULL" ? $gate : [$driver getInst] }]
    }
    set gate_output [lindex [lmap term [$gate getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0]
    set swapped 0
    set gate_before [setup_slack_to $endpoint]
    if { (-$worst_margin <= $swap_limit || $cell_failed) && $gate_output != "" && [$gate_output getNet] != "NULL"
         && [llength [[$gate_output getNet] getITerms]] == 2 } {
      foreach { faster slower } {_SL _L _L _R} {
        set master [[$gate getMaster] getName]
        if { ![string match "*_ASAP7_75t$faster" $master] } {
          continue
        }
        set candidate [regsub "_ASAP7_75t$faster\$" $master "_ASAP7_75t$slower"]
        if { [$db findMaster $candidate] == "NULL" || [$gate isDoNotTouch] } {
          break
        }
        replace_cell [$gate getName] $candidate
        set slowed [setup_slack_to $endpoint]
        if { $slowed < $setup_floor } {
          replace_cell [$gate getName] $master
          break
        }
        $gate setPlacementStatus PLACED
        puts [format "Window ECO: %s from %s to %s for %s, setup %.1f -> %.1f ps" \
          [$gate getName] $master $candidate $endpoint $gate_before $slowed]
        set gate_before $slowed
        incr swapped
        if { [lindex [hold_margin $endpoint] 1] == "" } {
          break
        }
      }
    }
    if { $swapped > 0 } {
      continue
    }
    if { $cell_failed } {
      lappend missed $cell_missed
      break
    }
    insert_buffer -load_pins $sta_pin -buffer_cell [lindex $delay_cells 0] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name "window_$inserted" -net_name "window_${inserted}_net"
    set buffer [[$iterm getNet] getFirstOutput]
    if { $buffer == "NULL" } {
      error "ECO: no delay cell drives $pin after the insertion"
    }
    set buffer [$buffer getInst]
    set after [cell_setup $pin $endpoint $buffer]
    set short [expr { min([hold_slack $endpoint fast], [hold_slack $endpoint slow]) }]
    if { $after < $setup_floor && $after >= $rescue_floor && $short_before < 0 && $short > $short_before } {
      # Keep the cell where the end would otherwise miss hold outright,
      # while setup keeps the lower floor of a rescue
      puts [format "Window ECO: %s (%s) at %s rescues hold %.1f -> %.1f ps, setup through it %.1f -> %.1f ps" \
        [$buffer getName] [lindex $delay_cells 0] $pin $short_before $short $before $after]
      incr inserted
      dict set touched [[$iterm getNet] getName] 1
      dict set touched [[[$buffer findITerm A] getNet] getName] 1
      break
    }
    if { $after < $setup_floor } {
      # Take the cell out again: setup through this pin has no room
      take_out_cell $buffer

      # Try the gate's flavour instead, a smaller step, before the end is missed
      set cell_failed 1
      set cell_missed [format "%s: hold %.1f ps short at %s, setup through %s would fall from %.1f to %.1f ps" \
        $endpoint [expr { -$worst_margin }] $worst_corner $pin $before $after]
      continue
    }
    set kind [lindex $delay_cells 0]
    foreach slower [lrange $delay_cells 1 end] {
      if { [lindex [hold_margin $endpoint] 1] == "" } {
        break
      }
      replace_cell [$buffer getName] $slower
      set slowed [cell_setup $pin $endpoint $buffer]
      if { $slowed < $setup_floor } {
        replace_cell [$buffer getName] $kind
        break
      }
      set kind $slower
      set after $slowed
    }
    puts [format "Window ECO: %s (%s) at %s, %s hold %.1f ps short of target, setup through it %.1f -> %.1f ps" \
      [$buffer getName] $kind $pin $worst_corner [expr { -$worst_margin }] $before $after]
    incr inserted
    dict set touched [[$iterm getNet] getName] 1
    dict set touched [[[$buffer findITerm A] getNet] getName] 1
  }
}
puts "Window ECO: $inserted delay cells inserted"
foreach line $missed {
  puts "Window ECO: missed $line"
}

# Power, on the sign-off's wires only: a logic cell whose every path keeps
# setup at or above PBUF_SIGNOFF_ECO_VT_MARGIN after the change takes the
# next higher threshold flavour (SLVT to LVT, LVT to RVT), which draws less
# leakage and internal power and only lengthens its paths. The flavours share
# one layout, so no wire changes. Registers, clock gates and the clock
# network keep their flavour, since the tree and its insertion delay are
# signed off as built. A path under the margin keeps every cell, and no
# change may take slack from it through the load of the cell's inputs.
proc clock_cell { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 1
    }
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { [llength $pin] > 0 && [llength [get_property $pin clocks]] > 0 } {
        return 1
      }
    }
  }
  return 0
}

proc output_setup_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { [llength $pin] == 0 } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The output pins that drive a cell's inputs. A higher flavour changes the
# load on them, and so the slack of their other paths.
proc fanin_drivers { inst } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if { [llength $pin] > 0 } {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc pins_slack { pins } {
  lmap pin $pins { get_property $pin slack_max }
}

proc ends_hold_worst { names } {
  set worst 1e9
  foreach name $names {
    foreach corner {fast slow} {
      set slack [hold_slack $name $corner]
      if { $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

if { [env_var_exists_and_non_empty PBUF_ECO_SPEF_SLOW] && [env_var_exists_and_non_empty PBUF_SIGNOFF_ECO_VT_MARGIN] } {
  set vt_margin $::env(PBUF_SIGNOFF_ECO_VT_MARGIN)
  set hold_before [ends_hold_worst [dict keys $ends]]
  set next_flavour {SL L L R}
  set swaps [dict create SL 0 L 0]
  set kept 0
  foreach pass {1 2} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour] } {
        continue
      }
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP)} $base] || [$inst isDoNotTouch]
           || [string match spare_* [$inst getName]] || [clock_cell $inst] } {
        continue
      }
      # A cell that this mode leaves untimed, such as a delay cell on a
      # scan path, keeps its flavour
      set slack [output_setup_slack $inst]
      if { $slack < $vt_margin || $slack > 1e6 } {
        continue
      }
      lappend candidates [list $slack [$inst getName] $base $flavour]
    }
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack name base flavour
      set inst [$block findInst $name]
      set higher ${base}_ASAP7_75t_[dict get $next_flavour $flavour]
      if { [$db findMaster $higher] == "NULL" } {
        continue
      }
      set drivers [fanin_drivers $inst]
      set drivers_before [pins_slack $drivers]
      replace_cell $name $higher
      # A driver under the margin may lose nothing, and one above it may
      # not fall under it
      set worse 0
      foreach before $drivers_before after [pins_slack $drivers] {
        if { $after < $before - 0.01 && $after < $vt_margin } {
          set worse 1
        }
      }
      if { $worse || [output_setup_slack $inst] < $vt_margin } {
        replace_cell $name ${base}_ASAP7_75t_$flavour
        incr kept
        continue
      }
      dict incr swaps $flavour
    }
    puts [format "Power ECO: pass %d, %d candidates" $pass [llength $candidates]]
  }
  set hold_after [ends_hold_worst [dict keys $ends]]
  puts [format "Power ECO: %d cells from SLVT to LVT, %d from LVT to RVT, %d kept at the margin of %.1f ps" \
    [dict get $swaps SL] [dict get $swaps L] $kept $vt_margin]
  puts [format "Power ECO: worst hold of the ECO's ends %.2f ps before, %.2f ps after" \
    $hold_before $hold_after]
  report_worst_slack -max
  report_worst_slack -min
}

# Place the new cells around the locked ones, and route what changed
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PBUF_ROUTE_TCL)
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database and its views. Extraction drops the router's patches,
# so they are written before it.
write_db $::env(RESULTS_DIR)/$eco_output.odb
write_def $::env(RESULTS_DIR)/$eco_output.def
write_verilog $::env(RESULTS_DIR)/$eco_output.v

# Extract the wires, then report slack and slew on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_output.spef
read_spef $::env(RESULTS_DIR)/$eco_output.spef
report_worst_slack -max
report_worst_slack -min
report_tns
unset_case_analysis [get_ports {scan_clk scan_en scan_mode}]
set remaining [sta::max_slew_violation_count]
puts "ECO: $remaining pins over the slew limit after the ECO"
if { $remaining > 0 } {
  report_check_types -max_slew -violators
  error "ECO: slew violations remain"
}
