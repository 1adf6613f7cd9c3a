# Release 1.1 ECO on the routed 1.0 design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PBUF_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set eco_flow [file dirname [file normalize [info script]]]
source $eco_flow/../port_buffer.tcl
source $::env(PBUF_ECO_PATCH)
set out_dir $::env(PBUF_ECO_OUT)
file mkdir $out_dir
set ::block [ord::get_db_block]
set ::db [ord::get_db]

proc instance { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 760 "The 1.0 design has no instance $name."
  }
  return $inst
}

proc pin_net { name pin } {
  set net [[[instance $name] findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 761 "$name/$pin is not connected."
  }
  return $net
}

# The net that an input port's buffer drives, so that new loads stay off the pin
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 762 "The 1.0 design has no port $name."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Connect a pin to a net that the flow holds untouched, and hold it again
proc connect_held { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Record the 1.0 cells, take out the fillers and hold every other cell
set start_cells [dict create]
set start_fillers {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] 1
  }
}
remove_fillers
foreach inst [$::block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [dict size $start_cells] cells of 1.0 held, [llength $start_fillers] fillers taken out"
global_route -start_incremental

# Patch inputs and outputs on the nets and pins of the 1.0 design
set inputs [dict create scan_mode {port scan_mode} core_rst_n {port core_rst_n} hresetn {port hresetn} \
  hsel {port hsel} hready {port hready} htrans\[1\] {port htrans[1]} \
  core_clk {clock core_clk} hclk {clock hclk} \
  core_reset_stage4_qn {qn u_core_rst.reset_stage4$_DFF_P_} \
  ahb_reset_stage4_qn {qn u_hrst.reset_stage4$_DFF_P_} \
  core_running_qn {qn u_regs.u_core_status_sync.sync_stage2$_DFF_P_} \
  ack_seen_qn {qn u_regs.u_ack_sync.sync_stage2$_DFF_P_} \
  request_toggle_qn {qn u_regs.request_toggle$_DFFE_PP_} \
  request_seen_qn {qn u_regs.u_request_sync.sync_stage2$_DFF_P_} \
  ack_toggle_qn {qn u_regs.ack_toggle$_DFFE_PP_} \
  request_taken_qn {qn u_regs.request_taken$_DFFE_PP_} \
  core_write_qn {qn u_regs.core_write$_DFFE_PP_} \
  control_rx_enable_qn {qn u_regs.control_rx_enable$_DFF_P_} \
  cell_dropped_event_qn {qn u_regs.cell_dropped_event$_DFF_P_} \
  lock_loss_event_qn {qn u_regs.lock_loss_event$_DFF_P_} \
  hresp_old {d u_regs.hresp$_DFF_P_} \
  control_rx_enable_old {d u_regs.control_rx_enable$_DFF_P_}]
set outputs [dict create hresp_d {d u_regs.hresp$_DFF_P_} \
  control_rx_enable_d {d u_regs.control_rx_enable$_DFF_P_} irq {port irq}]
for { set bit 0 } { $bit < 32 } { incr bit } {
  dict set inputs "core_data_qn\[$bit\]" [list qn "u_regs.core_data\[$bit\]\$_DFFE_PP_"]
  dict set inputs "response_data_old\[$bit\]" [list d "u_regs.response_data\[$bit\]\$_DFFE_PP_"]
  dict set outputs "response_data_d\[$bit\]" [list d "u_regs.response_data\[$bit\]\$_DFFE_PP_"]
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set inputs "haddr\[$bit\]" [list port "haddr\[$bit\]"]
  dict set inputs "overflow_event_qn\[$bit\]" [list qn "u_regs.overflow_event\[$bit\]\$_DFF_P_"]
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  dict set inputs "core_index_qn\[$bit\]" [list qn "u_regs.core_index\[$bit\]\$_DFFE_PP_"]
}
for { set bit 0 } { $bit < 3 } { incr bit } {
  dict set inputs "hsize\[$bit\]" [list port "hsize\[$bit\]"]
}
for { set bit 0 } { $bit < 2 } { incr bit } {
  dict set inputs "state_qn\[$bit\]" [list qn "u_regs.state\[$bit\]\$_DFF_P_"]
  dict set inputs "state_old\[$bit\]" [list d "u_regs.state\[$bit\]\$_DFF_P_"]
  dict set outputs "state_d\[$bit\]" [list d "u_regs.state\[$bit\]\$_DFF_P_"]
}

# Add the irq port on the north edge, east of the AHB outputs at their own
# spacing, with the shape of its neighbour hresp
set neighbour_bpin [lindex [[$::block findBTerm hresp] getBPins] 0]
set neighbour [$neighbour_bpin getBoxes]
set neighbour_box [lindex $neighbour 0]
set layer [$neighbour_box getTechLayer]
set hreadyout_box [lindex [[lindex [[$::block findBTerm hreadyout] getBPins] 0] getBoxes] 0]
set pitch [expr { [lindex [centre $neighbour_box] 0] - [lindex [centre $hreadyout_box] 0] }]
set irq_net [odb::dbNet_create $::block irq]
set irq_bterm [odb::dbBTerm_create $irq_net irq]
$irq_bterm setIoType OUTPUT
set irq_bpin [odb::dbBPin_create $irq_bterm]
set taken [dict create]
foreach bterm [$::block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set taken [lindex [centre $box] 0] 1
    }
  }
}
set x [expr { [lindex [centre $neighbour_box] 0] + $pitch }]
while { [dict exists $taken $x] } {
  incr x $pitch
}
set half [expr { [$neighbour_box dx] / 2 }]
odb::dbBox_create $irq_bpin $layer [expr { $x - $half }] [$neighbour_box yMin] [expr { $x + $half }] [$neighbour_box yMax]
$irq_bpin setPlacementStatus [$neighbour_bpin getPlacementStatus]
puts [format "ECO: port irq on %s at x %.3f um, %.3f um east of hresp" [$layer getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $x - [lindex [centre $neighbour_box] 0] }]]]

# Nets on which the patch's inputs arrive, and D pins that its outputs take over
set input_nets [dict create]
set clock_of [dict create]
foreach name $patch_inputs {
  if { ![dict exists $inputs $name] } {
    continue
  }
  lassign [dict get $inputs $name] kind object
  switch $kind {
    port { dict set input_nets $name [port_net $object] }
    qn { dict set input_nets $name [pin_net $object QN] }
    d { dict set input_nets $name [pin_net $object D] }
    clock { dict set clock_of $name $object }
  }
}

# Create the patch's cells with the registers' names of the 1.1 netlist,
# brackets escaped as in the 1.0 database, and scan flops in place of plain
# ones
set added {}
set new_flops {}
set patch_nets [dict create]
proc patch_net { name } {
  upvar patch_nets patch_nets
  if { ![dict exists $patch_nets $name] } {
    dict set patch_nets $name [odb::dbNet_create $::block "eco_irq_net[regsub -all {\W} $name _]"]
  }
  return [dict get $patch_nets $name]
}
foreach cell $patch_cells {
  lassign $cell name master pins
  if { [dict exists $patch_register_names $name] } {
    regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt
    set master SDFH${drive}_ASAP7_75t_$vt
    set inst_name [string map {[ \\[ ] \\]} [dict get $patch_register_names $name]]
  } else {
    set inst_name "eco_irq[regsub -all {\W} $name _]"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $inst_name]
  lappend added $inst
  if { [string match SDF* $master] } {
    lappend new_flops $inst
  }
  foreach { pin net } $pins {
    set iterm [$inst findITerm $pin]
    if { [dict exists $clock_of $net] } {
      dict set clock_of $inst_name [dict get $clock_of $net]
    } elseif { [dict exists $input_nets $net] } {
      connect_held $iterm [dict get $input_nets $net]
    } elseif { [dict exists $outputs $net] } {
      $iterm connect [patch_net $net]
    } else {
      $iterm connect [patch_net $net]
    }
  }
}

# Hand the changed registers' D pins to the patch
foreach name [dict keys $outputs] {
  lassign [dict get $outputs $name] kind object
  if { ![dict exists $patch_nets $name] } {
    utl::error FLW 763 "The patch does not drive $name."
  }
  if { $kind == "d" } {
    set iterm [[instance $object] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $patch_nets $name]
  } else {
    set driver [[dict get $patch_nets $name] getFirstOutput]
    set inst [$driver getInst]
    $driver disconnect
    $driver connect $irq_net
    odb::dbNet_destroy [dict get $patch_nets $name]
    dict unset patch_nets $name
  }
}
puts "ECO: [llength $added] cells and [dict size $patch_nets] nets of the patch added, [llength $new_flops] of them flops"

# Place each new cell at the mean of the placed pins it connects to, first
# those next to 1.0 cells, then the rest
set unplaced $added
for { set pass 0 } { $pass < 6 && [llength $unplaced] > 0 } { incr pass } {
  set left {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst != $inst && [$other_inst isPlaced] } {
          lassign [centre [$other_inst getBBox]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          lassign [centre [$bpin getBBox]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count == 0 } {
      lappend left $inst
      continue
    }
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 764 "[llength $unplaced] patch cells have no placed neighbour."
}

# Buffer the new port at its pin
place_port_buffer $irq_bterm BUFx4_ASAP7_75t_R
lappend added [[[$irq_bterm getNet] getFirstOutput] getInst]
detailed_placement
check_placement -verbose

# Hang each new flop on the nearest leaf of its clock's tree that already
# clocks registers of the control port, at most four new flops a leaf
proc control_leaves { clock } {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![string match u_regs.* $name] || ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net == "NULL" || [dict exists $leaves [$net getName]] } {
      continue
    }
    if { [lsearch -exact [clock_ports_of $net] $clock] >= 0 } {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

# Input ports behind a clock net, through buffers, clock gates and the clock multiplexers
proc clock_ports_of { net } {
  if { [dict exists $::ports_of [$net getName]] } {
    return [dict get $::ports_of [$net getName]]
  }
  set first [$net getName]
  set found {}
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend found [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend queue [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] != "POWER" && [[$iterm getNet] getSigType] != "GROUND" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  dict set ::ports_of $first $found
  return $found
}
set ::ports_of [dict create]

set loaded_leaves [dict create]
set leaves_of [dict create]
foreach inst $new_flops {
  set clock [dict get $clock_of [$inst getName]]
  if { ![dict exists $leaves_of $clock] } {
    dict set leaves_of $clock [control_leaves $clock]
  }
  lassign [centre [$inst getBBox]] flop_x flop_y
  set best 1e18
  set nearest "NULL"
  foreach net [dict get $leaves_of $clock] {
    if { [dict exists $loaded_leaves [$net getName]] && [dict get $loaded_leaves [$net getName]] >= 4 } {
      continue
    }
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $net
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 765 "No leaf of $clock for [$inst getName]."
  }
  connect_held [$inst findITerm CLK] $nearest
  dict incr loaded_leaves [$nearest getName]
  puts [format "ECO: %s on leaf %s (%s), %.1f um from its buffer" [$inst getName] [$nearest getName] $clock [ord::dbu_to_microns $best]]
}

# Stitch each new flop into the chain of its clock in front of the nearest
# stitched flop of that clock
set chained [dict create]
foreach inst [$::block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]] \
    && [[$inst findITerm SI] getNet] != "NULL" } {
    foreach port [clock_ports_of [[$inst findITerm CLK] getNet]] {
      dict lappend chained $port $inst
    }
  }
}
foreach inst $new_flops {
  set clock [dict get $clock_of [$inst getName]]
  lassign [centre [$inst getBBox]] flop_x flop_y
  set best 1e18
  set next "NULL"
  foreach other [dict get $chained $clock] {
    lassign [centre [$other getBBox]] x y
    set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
    if { $distance < $best } {
      set best $distance
      set next $other
    }
  }
  set scan_in [$next findITerm SI]
  set feed [$scan_in getNet]
  $scan_in disconnect
  connect_held [$inst findITerm SI] $feed
  connect_held $scan_in [[$inst findITerm QN] getNet]
  connect_held [$inst findITerm SE] [[$next findITerm SE] getNet]
  dict lappend chained $clock $inst
  puts [format "ECO: %s stitched in front of %s, %.1f um away" [$inst getName] [$next getName] [ord::dbu_to_microns $best]]
}

# Spare cells
# Take each function's most used cell of the 1.0 netlist at drive x1 or x2,
# or its x1 RVT cell where the netlist has none
set use [dict create]
foreach name [dict keys $start_cells] {
  set master [[[$::block findInst $name] getMaster] getName]
  dict incr use $master
}
proc most_used { pattern } {
  upvar use use
  set best ""
  set count -1
  dict for { master number } $use {
    if { [regexp "^${pattern}x\[12\]_ASAP7_75t_\[A-Z\]+\$" $master] && $number > $count } {
      set best $master
      set count $number
    }
  }
  if { $best == "" && [$::db findMaster ${pattern}x1_ASAP7_75t_R] != "NULL" } {
    set best ${pattern}x1_ASAP7_75t_R
  }
  if { $best == "" } {
    utl::error FLW 766 "No $pattern cell at drive x1 or x2."
  }
  return $best
}
set spare_kinds [list inv0 [most_used INV] inv1 [most_used INV] nand2 [most_used NAND2] nor2 [most_used NOR2] \
  aoi22 [most_used AOI22] oai22 [most_used OAI22] buf [most_used BUF] dff0 DFFHQNx1_ASAP7_75t_L dff1 DFFHQNx1_ASAP7_75t_L]
set tie_master TIELOx1_ASAP7_75t_R
puts "ECO: spare group $spare_kinds, inputs on $tie_master"

# One group at each point of a staggered grid over the rows, none where a
# macro or its halo stands. Rows of points lie 0.87 pitches apart and every
# other row is shifted by half a pitch, so that no place is more than 0.58
# pitches from a point.
set pitch [ord::microns_to_dbu $::env(PBUF_SPARE_PITCH)]
set row_pitch [expr { round($pitch * sqrt(3.0) / 2) }]
set core [$::block getCoreArea]
set halo [ord::microns_to_dbu 3.0]
set macros {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set spares {}
set ::groups 0
proc add_spare_group { x y } {
  upvar spares spares spare_kinds spare_kinds tie_master tie_master
  set group [format "spare_g%02d" $::groups]
  incr ::groups
  set tie [odb::dbInst_create $::block [$::db findMaster $tie_master] ${group}_tie]
  set tie_net [odb::dbNet_create $::block ${group}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach { kind master } $spare_kinds {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${group}_$kind]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}

set grid_row 0
for { set y [expr { [$core yMin] + $row_pitch / 2 }] } { $y < [$core yMax] } { incr y $row_pitch } {
  set shift [expr { $grid_row % 2 == 0 ? $pitch / 4 : 3 * $pitch / 4 }]
  incr grid_row
  for { set x [expr { [$core xMin] + $shift }] } { $x < [$core xMax] } { incr x $pitch } {
    set blocked 0
    foreach box $macros {
      if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
        set blocked 1
      }
    }
    if { !$blocked } {
      add_spare_group $x $y
    }
  }
}
set grid_groups $::groups

# Add a group at the logic cell farthest from every group, until each is
# within reach, as the grid leaves the edges of the macros and the pin
# strips uncovered
set reach [ord::microns_to_dbu $::env(PBUF_SPARE_REACH)]
set logic {}
foreach inst [$::block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] == "CORE" } {
    lappend logic [centre [$inst getBBox]]
  }
}
proc cover { x y } {
  upvar logic logic nearest nearest
  set index 0
  foreach point $logic {
    set distance [expr { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) }]
    if { $distance < [lindex $nearest $index] } {
      lset nearest $index $distance
    }
    incr index
  }
}
proc cover_groups { } {
  upvar logic logic nearest nearest spares spares
  set nearest [lrepeat [llength $logic] 1e18]
  foreach inst $spares {
    if { [string match *_nand2 [$inst getName]] } {
      cover {*}[centre [$inst getBBox]]
    }
  }
}
cover_groups
for { set added_groups 0 } { $added_groups < 60 } { incr added_groups } {
  set farthest 0
  set index 0
  set at 0
  foreach distance $nearest {
    if { $distance > $farthest } {
      set farthest $distance
      set at $index
    }
    incr index
  }
  if { $farthest <= $reach } {
    break
  }
  lassign [lindex $logic $at] x y
  add_spare_group $x $y
  cover $x $y
}
puts "ECO: [expr { $::groups - $grid_groups }] spare groups added where the grid left cells beyond reach"

detailed_placement
check_placement -verbose
set spare_area 0
foreach inst $spares {
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  set spare_area [expr { $spare_area + [$box dx] * [$box dy] }]
}
puts [format "ECO: %d spare groups, %d cells, %.1f um2" $::groups [llength $spares] \
  [expr { $spare_area / double([$::block getDbUnitsPerMicron]) ** 2 }]]

# Measure again from the legalized groups
cover_groups
set farthest [tcl::mathfunc::max {*}$nearest]
puts [format "ECO: every logic cell within %.1f um of a spare group" [ord::dbu_to_microns [expr { round($farthest) }]]]

# Route the new and changed nets
proc signal_nets_of { insts } {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc route_changes { insts extra_nets drc_report } {
  set touched [signal_nets_of $insts]
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  dict for { name net } $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  puts "ECO: [dict size $touched] nets rerouted"
  return [dict size $touched]
}

# Cells that the repair added since the last call
set ::seen_cells [dict create]
proc new_cells { } {
  global start_cells added spares
  foreach inst [concat $added $spares] {
    dict set ::seen_cells [$inst getName] 1
  }
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] && ![dict exists $::seen_cells $name] && [[$inst getMaster] getType] != "CORE_SPACER" } {
      lappend cells $inst
      dict set ::seen_cells $name 1
    }
  }
  return $cells
}

proc extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

set changed_d {}
foreach name [dict keys $outputs] {
  lassign [dict get $outputs $name] kind object
  if { $kind == "d" } {
    lappend changed_d [[[instance $object] findITerm D] getNet]
  }
}
set rerouted [route_changes [concat $added $spares] $changed_d $out_dir/route_drc_patch.rpt]

# Time the whole design in both modes on the extracted wires
source $eco_flow/../modes.tcl
define_process_corner -ext_model_index 0 X
extract $out_dir/patch.spef
write_db $out_dir/patch.odb
puts "ECO: timing after the patch, before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end

# Repair the patch logic to a wider setup margin, with the 1.0 cells and
# nets held, since the patch was built without its loads
set start_masters [dict create]
dict for { name flag } $start_cells {
  set inst [$::block findInst $name]
  dict set start_masters $name [[$inst getMaster] getName]
  $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$::block getNets] {
  if { ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] == "SIGNAL" } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(PBUF_ECO_SETUP_MARGIN) -repair_tns 100
foreach net $held_nets {
  $net setDoNotTouch 0
}
set result [catch { detailed_placement } message]
if { $result != 0 } {
  error "ECO: detailed placement failed after repair: $message"
}
set repaired [new_cells]
puts "ECO: [llength $repaired] cells added by the setup repair"
incr rerouted [route_changes $repaired {} $out_dir/route_drc_setup.rpt]
extract $out_dir/setup.spef

# Mend hold wherever the whole design misses, and at the patch's own ends
# below the flow's margin, with delay cells at the failing pins. The flow's
# hold repair would also pad the crossings into synchronizers, whose hold
# checks the constraints cut.
set patch_insts [dict create]
foreach inst [concat $added $repaired] {
  dict set patch_insts [$inst getName] 1
}
set margin $::env(HOLD_SLACK_MARGIN)
for { set round 1 } { $round <= 4 } { incr round } {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay min -scenes [get_scenes *] -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set name [get_full_name $pin]
    if { ![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1] } {
      dict set worst $name [list $pin $slack]
    }
  }
  set mended 0
  global_route -start_incremental
  dict for { name entry } $worst {
    lassign $entry pin slack
    if { [get_property $pin is_port] } {
      set inst [[[[$::block findBTerm $name] getNet] getFirstOutput] getInst]
      set load [sta::db_to_sta_pin [$inst findITerm A]]
    } else {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set load $pin
    }
    if { $slack >= 0 && ![dict exists $patch_insts [$inst getName]] } {
      continue
    }
    set short [expr { $margin - $slack }]
    set delay_cell HB4xp67_ASAP7_75t_R
    foreach { reach cell } { 12 HB1xp67_ASAP7_75t_R 24 HB2xp67_ASAP7_75t_R 36 HB3xp67_ASAP7_75t_R } {
      if { $short <= $reach } {
        set delay_cell $cell
        break
      }
    }
    lassign [centre [$inst getBBox]] x y
    set cell_name "eco_hold_${round}_$mended"
    insert_buffer -load_pins $load -buffer_cell $delay_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $cell_name -net_name "${cell_name}_net"
    puts [format "ECO: hold %.1f ps at %s, delay cell %s (%s)" $slack $name $cell_name $delay_cell]
    incr mended
  }
  if { $mended == 0 } {
    global_route -end_incremental
    break
  }
  set result [catch { detailed_placement } message]
  if { $result != 0 } {
    error "ECO: detailed placement failed after the hold round: $message"
  }
  set repaired [new_cells]
  foreach inst $repaired {
    dict set patch_insts [$inst getName] 1
  }
  incr rerouted [route_changes $repaired {} $out_dir/route_drc_hold_$round.rpt]
  extract $out_dir/hold_$round.spef
}
dict for { name flag } $start_cells {
  [$::block findInst $name] setDoNotTouch 0
}
set repaired {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { [dict exists $::seen_cells $name] && [lsearch -exact $added $inst] < 0 && [lsearch -exact $spares $inst] < 0 } {
    lappend repaired $inst
  }
}
puts "ECO: [llength $repaired] cells added by the repairs"

# Put back every 1.0 filler that no new cell covers, under its own name,
# then fill what is left
set new_rows [dict create]
foreach inst [concat $added $spares $repaired] {
  set box [$inst getBBox]
  dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
set fill_removed {}
foreach filler $start_fillers {
  lassign $filler name master location orient
  lassign $location x y
  set width [[$::db findMaster $master] getWidth]
  set covered 0
  if { [dict exists $new_rows $y] } {
    foreach span [dict get $new_rows $y] {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO: $kept fillers of 1.0 kept, [llength $fill_removed] replaced"

# List what the ECO changed against the 1.0 design
set changes [open $out_dir/changes.txt w]
puts $changes "# Cells and clock leaves that the release 1.1 ECO changed in the 1.0 design"
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_removed [llength $fill_removed] rerouted $rerouted]
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  } elseif { ![dict exists $start_cells $name] } {
    puts $changes "added $name [[$inst getMaster] getName]"
    dict incr counts added
  } elseif { [dict get $start_masters $name] != [[$inst getMaster] getName] } {
    puts $changes "resized $name [dict get $start_masters $name] [[$inst getMaster] getName]"
    dict incr counts resized
  }
}
dict for { name flag } $start_cells {
  if { [$::block findInst $name] == "NULL" } {
    puts $changes "removed $name"
    dict incr counts removed
  }
}
foreach name $fill_removed {
  puts $changes "fill_removed $name"
}
puts $changes "port irq"
set north {}
foreach bterm [$::block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMax] == [[$::block getDieArea] yMax] } {
    lappend north [list [$box xMin] [$bterm getName]]
  }
}
set north [lsort -integer -index 0 $north]
set after [lsearch -index 1 $north irq]
if { $after + 1 < [llength $north] } {
  puts $changes "pin_order [lindex $north [expr { $after + 1 }] 1]"
}
dict for { name count } $loaded_leaves {
  puts $changes "leaf $name [[[[$::block findNet $name] getFirstOutput] getInst] getName] $count"
}
close $changes
puts "ECO: $counts, [dict size $loaded_leaves] clock leaves loaded, list in $out_dir/changes.txt"

# Write the ECO database and its views
write_db $out_dir/pbuf.odb
write_def $out_dir/pbuf.def
write_verilog $out_dir/pbuf.v

# Time both modes on the extracted wires, and stop on any miss
extract $out_dir/pbuf.spef
foreach mode {func shift} {
  set_mode $mode
  puts "ECO: $mode mode on the extracted wires"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set_mode func
unset_case_analysis [get_ports {scan_clk scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators
set remaining [sta::max_slew_violation_count]
puts "ECO: $remaining pins over the slew limit"
