proc timing_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# a register's clock arrival: the late one while the tree is built, and midway between early and late on the routed
# database, as the routed check counts it
proc pin_arrival {pin} {
  if {[info exists ::clock_arrival] && $::clock_arrival eq "midway"} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  get_property $pin arrival_max_rise
}

proc clock_loads {net} {
  set sinks {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[regexp {lgcp} $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_s?df} $master]} {
      lappend sinks [pin_arrival [timing_pin $iterm]]
    }
  }
  list $sinks $nets
}

proc clock_range {net} {
  lassign [clock_loads $net] sinks nets
  foreach child $nets {
    lassign [clock_range $child] low high
    if {$low ne ""} {
      lappend sinks $low $high
    }
  }
  if {[llength $sinks] == 0} {
    return {}
  }
  list [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]
}

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a small delay buffer goes in ahead of the branch's driver, and stays where the branch's latest register is still within
# the tree's latest, else the branches below are tried
proc delay_branches {net floor latest} {
  lassign [clock_range $net] low high
  if {$low eq "" || $low >= $floor} {
    return {}
  }
  set driver [branch_driver $net]
  if {$driver ne "" && [$net getName] ne "clk"} {
    set location [$driver getLocation]
    set delay [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [timing_pin [$driver findITerm A]] \
      -location [list [expr {double([lindex $location 0]) / $::micron}] [expr {double([lindex $location 1]) / $::micron}]] \
      -buffer_name clock_delay_ -net_name clock_delay_]
    lassign [clock_range $net] low high
    if {$high <= $latest} {
      return [list $delay]
    }
    # remove_buffers strips every buffer when its argument matches nothing
    set name [get_full_name $delay]
    if {[llength [get_cells -quiet $name]] != 1} {
      error "delay buffer $name not found"
    }
    remove_buffers $name
  }
  set added {}
  foreach child [lindex [clock_loads $net] 1] {
    lappend added {*}[delay_branches $child $floor $latest]
  }

  # early registers on a net whose other loads are late, such as a clock gate's branch, get a delay buffer of their own
  set early {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      set pin [timing_pin $iterm]
      if {[get_property $pin arrival_max_rise] < $floor} {
        lappend early $pin
      }
    }
  }
  if {[llength $early] > 0 && [llength $early] < [llength [lindex [clock_loads $net] 0]] + [llength [lindex [clock_loads $net] 1]]} {
    set xs [lmap pin $early {lindex [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 0}]
    set ys [lmap pin $early {lindex [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] 1}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $::micron}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $::micron}]]
    set delay [insert_buffer -buffer_cell [expr {[llength $early] > 4 ? "sg13g2_buf_4" : "sg13g2_buf_2"}] -load_pins $early \
      -location $location -buffer_name clock_delay_ -net_name clock_delay_]
    set high [tcl::mathfunc::max {*}[lmap pin $early {get_property $pin arrival_max_rise}]]
    if {$high <= $latest} {
      lappend added $delay
    } else {
      set name [get_full_name $delay]
      if {[llength [get_cells -quiet $name]] != 1} {
        error "delay buffer $name not found"
      }
      remove_buffers $name
    }
  }
  return $added
}

# then a branch that is still early gets a smaller driver, kept only where its registers stay within the tree's latest
# and their clock slew within 0.19 ns at the slow corner, which left 124 ps at the typical one against sign-off's 150 ps
proc slow_branches {net floor latest} {
  lassign [clock_range $net] low high
  if {$low eq "" || $low >= $floor} {
    return 0
  }
  set changed 0
  set driver [branch_driver $net]
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  if {$driver ne "" && [$net getName] ne "clk"} {
    set cell [[$driver getMaster] getName]
    set index [lsearch $sizes $cell]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      set instance [get_cells [$driver getName]]
      replace_cell $instance [lindex $sizes [expr {$index + 1}]]
      lassign [clock_range $net] low high
      set slew [get_property [get_pins -of_objects $instance -filter "direction == output"] slew_max_rise]
      if {$high <= $latest && $slew <= 0.19} {
        incr changed
      } else {
        replace_cell $instance $cell
      }
    }
  }
  foreach child [lindex [clock_loads $net] 1] {
    incr changed [slow_branches $child $floor $latest]
  }
  return $changed
}

proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [get_cells [[$iterm getInst] getName]]
    }
  }
  foreach child [lindex [clock_loads $net] 1] {
    lappend buffers {*}[tree_buffers $child]
  }
  return $buffers
}

# core clock registers brought within a window below the latest, by delay buffers as high in the tree as each branch's
# spread allows and by smaller drivers; parasitics is -placement or -global_routing
proc balance_clock_tree {parasitics window} {
  set block [ord::get_db_block]
  set ::micron [$block getDbUnitsPerMicron]
  set root [[$block findBTerm clk] getNet]

  # the tree builder marks its buffers dont_touch, which both edits need lifted
  set buffers [tree_buffers $root]
  unset_dont_touch $buffers

  estimate_parasitics $parasitics
  lassign [clock_range $root] earliest latest
  set floor [expr {$latest - $window}]
  puts [format "Clock tree: registers %.3f to %.3f ns before the early branches are delayed" $earliest $latest]

  # late branches first take larger drivers, so that the early ones are delayed to an earlier latest; a round that
  # leaves the latest register where it was is taken back
  set hastened 0
  for {set round 1} {$round <= 4} {incr round} {
    set cells [lmap buffer $buffers {list $buffer [get_property $buffer ref_name]}]
    set changes [trim_branches $root $root -1e9 [expr {$latest - $window}]]
    lassign [clock_range $root] new_earliest new_latest
    if {[llength $changes] == 0 || $new_latest > $latest - 0.005} {
      foreach cell $cells {
        lassign $cell buffer master
        if {[get_property $buffer ref_name] ne $master} {
          replace_cell $buffer $master
        }
      }
      break
    }
    incr hastened [llength $changes]
    set earliest $new_earliest
    set latest $new_latest
    set floor [expr {$latest - $window}]
  }
  puts [format "Clock tree: %d larger drivers on late branches leave the registers at %.3f to %.3f ns" $hastened $earliest $latest]

  # resizing speeds the siblings of a branch up, so the two alternate
  set delays {}
  set resized 0
  for {set round 1} {$round <= 8} {incr round} {
    set added [delay_branches $root $floor $latest]
    lappend delays {*}$added
    estimate_parasitics $parasitics
    set changed [slow_branches $root $floor $latest]
    incr resized $changed
    estimate_parasitics $parasitics
    if {[llength $added] == 0 && $changed == 0} {
      break
    }
  }

  set_dont_touch [concat $buffers $delays]
  lassign [clock_range $root] earliest latest
  puts [format "Clock tree: %d delay buffers and %d smaller drivers leave the registers at %.3f to %.3f ns" \
    [llength $delays] $resized $earliest $latest]
}

# the largest clock slew at a register of a branch
proc clock_slew {net} {
  set slews {0.0}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend slews [get_property [timing_pin $iterm] slew_max_rise]
    }
  }
  foreach child [lindex [clock_loads $net] 1] {
    lappend slews [clock_slew $child]
  }
  tcl::mathfunc::max {*}$slews
}

# a branch whose registers all come before the floor gets a driver one size smaller, and one whose
# registers all come after the ceiling one size larger; a change stays where its branch moves toward the others, the
# tree's earliest and latest registers move no further apart, and a smaller driver keeps its registers' clock slew within
# 0.19 ns at the slow corner; returns the drivers changed, as {instance cell} pairs
proc trim_branches {root net floor ceiling} {
  lassign [clock_range $net] low high
  if {$low eq ""} {
    return {}
  }
  set changes {}
  set driver [branch_driver $net]
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
  set step 0
  if {$low < $floor && $high < $ceiling} {
    set step 1
  } elseif {$high > $ceiling && $low > $floor} {
    set step -1
  }
  if {$step != 0 && $driver ne "" && [$net getName] ne "clk"} {
    set cell [[$driver getMaster] getName]
    set index [expr {[lsearch $sizes $cell] + $step}]
    if {[lsearch $sizes $cell] >= 0 && $index >= 0 && $index < [llength $sizes]} {
      lassign [clock_range $root] earliest latest
      set instance [get_cells [$driver getName]]
      replace_cell $instance [lindex $sizes $index]
      lassign [clock_range $net] new_low new_high
      lassign [clock_range $root] new_earliest new_latest
      set kept [expr {$new_earliest >= $earliest - 1e-4 && $new_latest <= $latest + 1e-4}]
      if {$step > 0} {
        set kept [expr {$kept && $new_low > $low + 1e-4 && [clock_slew $net] <= 0.19}]
      } else {
        set kept [expr {$kept && $new_high < $high - 1e-4}]
      }
      if {$kept} {
        lappend changes [list [$driver getName] [lindex $sizes $index]]
      } else {
        replace_cell $instance $cell
      }
    }
  }
  foreach child [lindex [clock_loads $net] 1] {
    lappend changes {*}[trim_branches $root $child $floor $ceiling]
  }
  return $changes
}

# core clock registers brought within a target spread on the routed database, with its extracted parasitics read;
# only drivers change, so the timer's wires stay those of the routes; returns the changes, the tree left as it was
proc plan_clock_trim {target} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set buffers [tree_buffers $root]
  set cells [lmap buffer $buffers {list [get_full_name $buffer] [get_property $buffer ref_name]}]
  unset_dont_touch $buffers
  set planned [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    lassign [clock_range $root] earliest latest
    if {$latest - $earliest <= $target} {
      break
    }
    set changes [trim_branches $root $root [expr {$latest - $target}] [expr {$earliest + $target}]]
    foreach change $changes {
      dict set planned {*}$change
    }
    lassign [clock_range $root] earliest latest
    puts [format "Clock trim: round %d changes %d drivers, registers %.4f to %.4f ns" $round [llength $changes] $earliest $latest]
    if {[llength $changes] == 0} {
      break
    }
  }
  # back to the routed tree, so that the changes are made where the router follows them
  foreach cell $cells {
    lassign $cell name master
    if {[get_property [get_cells $name] ref_name] ne $master} {
      replace_cell [get_cells $name] $master
    }
  }
  set_dont_touch $buffers
  set result {}
  dict for {name master} $planned {
    set original [lindex [lsearch -inline -index 0 $cells $name] 1]
    if {$master ne $original} {
      lappend result [list $name $original $master]
    }
  }
  return $result
}

# the ungated nets of the core tree with their driver's output arrival, as {net arrival x y}
proc free_tree_nets {net arrival x y} {
  set nets [list [list $net $arrival $x $y]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      set location [$inst getLocation]
      lappend nets {*}[free_tree_nets [$output getNet] [get_property [timing_pin $output] arrival_max_rise] \
        [expr {double([lindex $location 0]) / $::micron}] [expr {double([lindex $location 1]) / $::micron}]]
    }
  }
  return $nets
}

# each memory's clock pin hung from the net of the core tree that brings it closest to a lead ahead of the registers'
# mean, through a buffer of its own beside the pin, of the size that comes closest; the nets tried are those whose driver is within reach of the lead
# and nearest the memory, and the memory's former leaf buffer goes when it has no load left; parasitics is -placement
# or -global_routing
proc lead_memory_clocks {parasitics lead tolerance} {
  set block [ord::get_db_block]
  set ::micron [$block getDbUnitsPerMicron]
  set root [[$block findBTerm clk] getNet]
  estimate_parasitics $parasitics
  set times [lmap pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    get_property $pin arrival_max_rise
  }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set target [expr {$mean - $lead}]
  set pin_location [[$block findBTerm clk] getBBox]
  set nets [free_tree_nets $root 0.0 [expr {double([$pin_location xMin]) / $::micron}] [expr {double([$pin_location yMin]) / $::micron}]]
  puts [format "Memory clocks: registers' mean %.3f ns, memory clocks aimed at %.3f ns" $mean $target]

  set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set buffers {}
  foreach inst $memories {
    set clock [$inst findITerm A_CLK]
    set pin [timing_pin $clock]
    set box [$clock getBBox]
    set x [expr {double([$box xCenter]) / $::micron}]
    set y [expr {double([$box yCenter]) / $::micron}]
    set before [get_property $pin arrival_max_rise]

    # the former leaf net, emptied of the memory
    set old [$clock getNet]
    $clock disconnect
    set old_driver [branch_driver $old]
    set loads [llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads == 0 && $old_driver ne ""} {
      set nets [lsearch -all -inline -not -index 0 $nets $old]
      $old_driver setDoNotTouch 0
      $old setDoNotTouch 0
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old
    }

    # the buffer beside the pin, off the memory's edge
    set outline [$inst getBBox]
    set side [expr {$y - [$outline yMin] < [$outline yMax] - $y ? -5.0 : 5.0}]
    set spot [list $x [expr {($side < 0 ? double([$outline yMin]) : double([$outline yMax])) / $::micron + $side}]]

    # nets whose driver arrives between 0.8 and 0.05 ns ahead of the target, nearest first
    set candidates {}
    foreach entry $nets {
      lassign $entry net arrival net_x net_y
      if {$arrival < $target - 0.8 || $arrival > $target - 0.05} {
        continue
      }
      lappend candidates [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 39]
    if {[llength $candidates] == 0} {
      error "no net of the core tree can lead [$inst getName]"
    }

    set best ""
    foreach candidate $candidates {
      set net [lindex $candidate 0]
      foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_2} {
        $clock connect $net
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $spot \
          -buffer_name memory_clock_ -net_name memory_clock_]
        estimate_parasitics $parasitics
        set arrival [get_property $pin arrival_max_rise]
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
          set best [list $net $miss $cell]
        }
        remove_buffers [get_full_name $buffer]
        $clock disconnect
        if {$miss <= $tolerance} {
          break
        }
      }
      if {[lindex $best 1] <= $tolerance} {
        break
      }
    }
    lassign $best net miss cell
    $clock connect $net
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $spot \
      -buffer_name memory_clock_ -net_name memory_clock_]
    set_dont_touch $buffer
    lappend buffers $buffer
    estimate_parasitics $parasitics
    set arrival [get_property $pin arrival_max_rise]
    puts [format "Memory clocks: %s from %s through %s, %.3f ns before, %.3f ns now, %+.3f ns from the registers' mean" \
      [$inst getName] [$net getName] $cell $before $arrival [expr {$arrival - $mean}]]
    if {abs($arrival - $target) > 0.1} {
      error [format "%s is clocked %.3f ns off its lead" [$inst getName] [expr {$arrival - $target}]]
    }
  }
  return $buffers
}

# each memory's clock buffer sized, or swapped for a delay cell, to the cell that brings the memory closest to a lead
# ahead of the registers' mean, midway between early and late arrival; returns the changes as {instance from to}
proc plan_memory_leads {lead} {
  set block [ord::get_db_block]
  set times [lmap pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    pin_arrival $pin
  }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1}
  set changes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [timing_pin [$inst findITerm A_CLK]]
    set driver [branch_driver [[$inst findITerm A_CLK] getNet]]
    if {$driver eq "" || ![string match memory_clock_* [$driver getName]]} {
      error "[$inst getName] is not clocked through a memory clock buffer"
    }
    set buffer [get_cells [$driver getName]]
    set original [get_property $buffer ref_name]
    set best ""
    foreach cell $cells {
      replace_cell $buffer $cell
      set miss [expr {abs($mean - [pin_arrival $pin] - $lead)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    replace_cell $buffer [lindex $best 0]
    puts [format "Memory clocks: %s %.3f ns ahead of the registers' mean through %s, %s before" \
      [$inst getName] [expr {$mean - [pin_arrival $pin]}] [lindex $best 0] $original]
    if {[lindex $best 0] ne $original} {
      lappend changes [list [$driver getName] $original [lindex $best 0]]
    }
  }
  return $changes
}
