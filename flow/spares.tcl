set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# middle band
# from the top of the south strip to the foot of the north strip
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {[$box yMin] > $core_middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    error "macro [$inst getName] stands in the middle band"
  }
  incr macro_count
}
if {$macro_count == 0} {
  error "no macro strip found"
}
set band_left [$core xMin]
set band_right [$core xMax]
puts [format "Spares: middle band %.2f um to %.2f um high, %.2f um long" \
  [expr {double($band_bottom) / $micron}] [expr {double($band_top) / $micron}] [expr {double($band_right - $band_left) / $micron}]]

# clock port of a register, traced back through clock gates and buffers
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    set net [$source getNet]
  }
  lindex [$net getBTerms] 0
}

# units
# the standard cells named after each top-level unit, with their centroid, their rms distance from it and the clocks of their registers
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend members $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    set net [$clock getNet]
    if {![dict exists $ports [$net getName]]} {
      dict set ports [$net getName] [clock_port $net]
    }
    set port [[dict get $ports [$net getName]] getName]
    dict incr unit_clocks($unit) $port
    dict incr all_clocks $port
  }
}
if {![info exists members]} {
  error "no cell belongs to a unit u_*"
}

# the clock of most registers, overall and in a unit
proc main_clock {counts} {
  set best ""
  dict for {port count} $counts {
    if {$best eq "" || $count > $most} {
      set best $port
      set most $count
    }
  }
  return $best
}
set band_clock [main_clock $all_clocks]

# cluster sites
# one at each unit's centroid, and a grid of 20 columns by 3 rows over the band
set clusters {}
foreach unit [lsort -dictionary [dict keys $members]] {
  set points [dict get $members $unit]
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set spread [expr {sqrt([tcl::mathop::+ {*}[lmap point $points {
    expr {(double([lindex $point 0]) - $x) ** 2 + (double([lindex $point 1]) - $y) ** 2}
  }]] / $count) / $micron}]
  set x [expr {min(max($x, $band_left), $band_right)}]
  set y [expr {min(max($y, $band_bottom), $band_top)}]
  set clock $band_clock
  if {[info exists unit_clocks($unit)]} {
    set clock [main_clock $unit_clocks($unit)]
  }
  set name [string map {\\ ""} $unit]
  regsub {^u_} [string map {[ "" ] ""} $name] "" label
  lappend clusters [list $label $x $y $clock]
  lappend unit_lines [format "%-18s %5d cells, spread %6.1f um, cluster at %7.1f %6.1f um, clock %s" \
    $name $count $spread [expr {double($x) / $micron}] [expr {double($y) / $micron}] $clock]
}
set columns 20
set rows 3
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$band_left + round(($column + 0.5) * ($band_right - $band_left) / $columns)}]
    set y [expr {$band_bottom + round(($row + 0.5) * ($band_top - $band_bottom) / $rows)}]
    lappend clusters [list band_${row}_$column $x $y $band_clock]
  }
}

# cluster contents
# every input is tied low but the flop's clock, a tie cell feeds six pins at most, and outputs stay open
# the flop hangs on its cluster's clock root, where the timer sees it clocked and an ECO that takes it leaves the tree as it is
set mix {
  inv_0 sg13g2_inv_2 {A 0}
  inv_1 sg13g2_inv_2 {A 0}
  nand_0 sg13g2_nand2_2 {A 0 B 0}
  nand_1 sg13g2_nand2_2 {A 0 B 0}
  nor_0 sg13g2_nor2_2 {A 1 B 1}
  nor_1 sg13g2_nor2_2 {A 1 B 1}
  mux_0 sg13g2_mux2_1 {A0 1 A1 1 S 2}
  flop_0 sg13g2_dfrbp_1 {D 2 CLK clock RESET_B 2}
}
set tie_master [$db findMaster sg13g2_tielo]
foreach {name cell pins} $mix {
  if {[$db findMaster $cell] eq "NULL"} {
    error "no cell $cell for the spares"
  }
}

# spares
# dont_touch on a flop stops the tree builder, so the flops are left free
set spare_count {}
foreach cluster $clusters {
  lassign $cluster label x y clock
  set prefix spare_$label
  set ties {}
  for {set tie 0} {$tie < 3} {incr tie} {
    set cell [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    [$cell findITerm L_LO] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ties $net
  }
  foreach {name cell_name pins} $mix {
    set cell [odb::dbInst_create $block [$db findMaster $cell_name] ${prefix}_$name]
    foreach {pin tie} $pins {
      if {$tie eq "clock"} {
        [$cell findITerm $pin] connect [[$block findBTerm $clock] getNet]
      } else {
        [$cell findITerm $pin] connect [lindex $ties $tie]
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict incr spare_count $cell_name
    if {![string match "flop_*" $name]} {
      $cell setDoNotTouch 1
    }
  }
  foreach tie {0 1} {
    [$block findInst ${prefix}_tie_$tie] setDoNotTouch 1
    [lindex $ties $tie] setDoNotTouch 1
  }
}
global_connect

# counts
set total [tcl::mathop::+ {*}[dict values $spare_count]]
set lines [list "$total spare cells in [llength $clusters] clusters, with [expr {3 * [llength $clusters]}] sg13g2_tielo"]
dict for {cell count} $spare_count {
  lappend lines [format "%5d %s" $count $cell]
}
lappend lines "" "unit clusters" {*}$unit_lines
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [join $lines \n]
close $report
foreach line [lrange $lines 0 [dict size $spare_count]] {
  puts "Spares: $line"
}
