# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_x0 [ord::dbu_to_microns [$die xMin]]
set ::die_x1 [ord::dbu_to_microns [$die xMax]]
set ::die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Spread pins evenly over a stretch of one edge, in list order (south to north, west to east)
proc place_pin_row { pins edge from to } {
  set step [expr { ($to - $from) / [llength $pins] }]
  set position [expr { $from + $step / 2 }]
  foreach pin $pins {
    switch $edge {
      west { place_pin -pin_name $pin -layer M4 -location [list $::die_x0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer M4 -location [list $::die_x1 $position] -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer M5 -location [list $position $::die_y1] -force_to_die_boundary }
    }
    set position [expr { $position + $step }]
  }
}

proc bus { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Lanes on the west edge, each in its band with clock and reset at the middle, lane 0 at the south
set band [expr { $core_height / 8 }]
for { set lane 0 } { $lane < 8 } { incr lane } {
  set pins [concat [bus rx${lane}_data 0 31] \
    [list "rx_rst_n\[$lane\]" "rx_clk\[$lane\]" rx${lane}_ctrl] \
    [bus rx${lane}_data 32 63]]
  set south [expr { $core_y0 + $lane * $band }]
  place_pin_row $pins west $south [expr { $south + $band }]
}

# Channels on the east edge, each beside its slice, slice 0 at the south
set band [expr { $core_height / 4 }]
for { set slice 0 } { $slice < 4 } { incr slice } {
  set pins [concat [bus ch${slice}_data 0 127] \
    [list ch${slice}_valid ch${slice}_ready ch${slice}_tag] \
    [bus ch${slice}_data 128 255]]
  set south [expr { $core_y0 + $slice * $band }]
  place_pin_row $pins east $south [expr { $south + $band }]
}

# AHB, scan, core clock and reset, and fill status on the north edge, west to east
set ahb [concat [list hclk hresetn hsel hready hwrite] [bus htrans 0 1] [bus hsize 0 2] \
  [bus hburst 0 2] [bus hprot 0 3] [bus haddr 0 31] [bus hwdata 0 31] [bus hrdata 0 31] \
  [list hreadyout hresp]]
place_pin_row $ahb north [expr { $core_x0 + 0.02 * $core_width }] [expr { $core_x0 + 0.40 * $core_width }]

set scan [list scan_clk scan_mode scan_en]
for { set chain 0 } { $chain < 17 } { incr chain } {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $scan north [expr { $core_x0 + 0.41 * $core_width }] [expr { $core_x0 + 0.48 * $core_width }]

place_pin_row [list core_clk core_rst_n] north \
  [expr { $core_x0 + 0.495 * $core_width }] [expr { $core_x0 + 0.505 * $core_width }]

set fill {}
for { set slice 0 } { $slice < 4 } { incr slice } {
  set fill [concat $fill [bus fill$slice 0 7]]
}
place_pin_row $fill north [expr { $core_x0 + 0.70 * $core_width }] [expr { $core_x0 + 0.98 * $core_width }]

# Stop on any port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 710 "Ports without a place: [lrange $unplaced 0 9] ([llength $unplaced] in all)."
}
