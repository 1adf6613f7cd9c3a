# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set core_height [expr { $core_y1 - $core_y0 }]

# Region widths across the core, west to east
set keepout 2.0
set lane_strip 20.0
set output_strip $::env(PBUF_OUTPUT_STRIP)
set min_row 14.0

# Find the macros by master, numbered by their lane or slice
set buffers [dict create]
set slices [dict create]
set tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if { ![regexp {lane\D*(\d+)} $name -> lane] } {
        utl::error FLW 701 "Register file $name has no lane number in its name."
      }
      dict set buffers $lane $inst
    }
    fakeram7_256x256 {
      if { ![regexp {slice\D*(\d+)} $name -> slice] } {
        utl::error FLW 702 "Slice memory $name has no slice number in its name."
      }
      dict set slices $slice $inst
    }
    fakeram7_256x32 {
      lappend tables $inst
    }
  }
}
if { [dict size $buffers] != 8 || [dict size $slices] != 4 || [llength $tables] != 1 } {
  utl::error FLW 703 "Expected 8 lane buffers, 4 slice memories and 1 queue table, found\
    [dict size $buffers], [dict size $slices] and [llength $tables]."
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place the lane buffers in one column, each centred in its lane band, lane 0 at the south
set band [expr { $core_height / 8 }]
set column_x [expr { $core_x0 + $lane_strip }]
dict for {lane inst} $buffers {
  lassign [macro_size $inst] width height
  set y [expr { $core_y0 + ($lane + 0.5) * $band - $height / 2 }]
  place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
}
set column_east [expr { $column_x + $width }]

# Place the slice memories in back-to-back pairs, slices 0 and 1 at the south and 2 and 3 at the north
lassign [macro_size [dict get $slices 0]] slice_width slice_height
set pair_east [expr { $core_x1 - $output_strip - $keepout }]
set pair_west [expr { $pair_east - 2 * $slice_width }]
set south_y [expr { $core_y0 + $keepout }]
set north_y [expr { $core_y1 - $keepout - $slice_height }]
place_macro -macro_name [[dict get $slices 0] getName] -location [list $pair_west $south_y] -orientation R0
place_macro -macro_name [[dict get $slices 1] getName] -location [list [expr { $pair_west + $slice_width }] $south_y] -orientation MY
place_macro -macro_name [[dict get $slices 2] getName] -location [list $pair_west $north_y] -orientation R0
place_macro -macro_name [[dict get $slices 3] getName] -location [list [expr { $pair_west + $slice_width }] $north_y] -orientation MY

# Place the queue table at mid-height just west of the slice pairs, pins facing the dispatcher
set table [lindex $tables 0]
lassign [macro_size $table] table_width table_height
set table_x [expr { $pair_west - 2 * $keepout - $table_width }]
set table_y [expr { $core_y0 + ($core_height - $table_height) / 2 }]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation R0

# Hold every row region to the tap rule
set regions [list \
  "lane strip" [expr { $lane_strip - $keepout }] \
  "middle region" [expr { $pair_west - $column_east - 2 * $keepout }] \
  "logic west of the queue table" [expr { $table_x - $column_east - 2 * $keepout }] \
  "output strip" [expr { $output_strip }]]
foreach {region width} $regions {
  puts [format "Row region %s: %.2f um" $region $width]
  if { $width < $min_row } {
    utl::error FLW 704 "The $region leaves [format %.2f $width] um of rows, under $min_row um."
  }
}

foreach inst [concat [dict values $buffers] [dict values $slices] $tables] {
  $inst setPlacementStatus LOCKED
}
