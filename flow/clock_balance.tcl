proc timing_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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
      lappend sinks [get_property [timing_pin $iterm] arrival_max_rise]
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
