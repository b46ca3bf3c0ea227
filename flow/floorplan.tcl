# synthesized area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline at the planned density
# cells and macros fill 46% of a core that is 3.5 times as wide as it is high, in whole rows and sites
set utilization 0.46
set aspect 3.5
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set needed_area [expr {($cell_area + $macro_area) / $utilization}]
set needed_height [expr {round(sqrt($needed_area / $aspect) / $row_height) * $row_height}]
set needed_width [expr {round($needed_area / $needed_height / $site_width) * $site_width}]

# fit in the fixed core
# the outline belongs to the frozen 1.0 RTL at 46%; a later synthesis may fill it up to the routed
# bound of 56% divided by the growth from synthesis to routing of release 1.0 (46.0% to 53.0%)
set max_filled 48.6
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set filled [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, fixed core %.2f x %.2f um at %.2f%% utilization, %.2f x %.2f um needed at 46%%" \
  $cell_area $macro_area $core_width $core_height $filled $needed_width $needed_height]
if {$filled > $max_filled} {
  error [format "cells and macros of %.0f um2 fill %.2f%% of the fixed core of %.2f x %.2f um, above the bound of %.1f%%" \
    [expr {$cell_area + $macro_area}] $filled $core_width $core_height $max_filled]
}
