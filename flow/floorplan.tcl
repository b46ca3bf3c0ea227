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
# the outline is frozen, so a synthesis whose own outline comes out larger than it no longer fits at 46%
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set filled [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, fixed core %.2f x %.2f um at %.1f%% utilization, %.2f x %.2f um needed" \
  $cell_area $macro_area $core_width $core_height $filled $needed_width $needed_height]
if {$needed_width > $core_width + 0.001 || $needed_height > $core_height + 0.001} {
  error [format "cells and macros of %.0f um2 need a core of %.2f x %.2f um at 46%%, and the fixed core is %.2f x %.2f um" \
    [expr {$cell_area + $macro_area}] $needed_width $needed_height $core_width $core_height]
}
