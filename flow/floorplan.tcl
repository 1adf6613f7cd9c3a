# Outline and rows

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Add up the macros
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
  }
}

# Size the core at 53% from the frozen cell area, 1.5 times as tall as wide
set cell_area $::env(PBUF_CELL_AREA)
set utilization 0.53
set aspect 1.5
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set sites [expr { round(sqrt($core_area / $aspect) / $site_width) }]
set rows [expr { round(sqrt($core_area / $aspect) * $aspect / $row_height) }]
set core_width [expr { $sites * $site_width }]
set core_height [expr { $rows * $row_height }]

# The margin is a whole number of rows and sites, so rows and tracks start on the die grid
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%d sites, %d rows)" \
  $cell_area $macro_area $core_width $core_height $sites $rows]

# Make the outline and rows
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site $::env(PLACE_SITE)

# Remake the tracks, which the new outline cleared
source $::env(MAKE_TRACKS)
