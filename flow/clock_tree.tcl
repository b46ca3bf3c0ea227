set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc mean_latency {clock} {
  set times [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    get_property $pin arrival_max_rise
  }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# loads {pin x y} split in halves across their longer spread until at most 8 remain together
proc split_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}

# small gated clocks
# the tree builder can leave a clock gate that drives ten registers or fewer without a buffer, so each such leaf gets its own
set leaf_count 0
foreach inst [$block getInsts] {
  if {![string match "sg13g2_*lgcp_*" [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(sg13g2_s?df|sg13g2_dl|RM_IHPSG13)} [[[$iterm getInst] getMaster] getName]]} {
      set location [[$iterm getInst] getLocation]
      lappend sinks [list [timing_pin $iterm] [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  foreach group [split_loads $sinks] {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap sink $group {lindex $sink 0}] \
      -buffer_name clock_leaf_ -net_name clock_leaf_]
    set_dont_touch $buffer
    incr leaf_count
  }
}
puts "Clock tree: $leaf_count leaf buffers added behind clock gates"

# early branches of the core tree
# the tree builder leaves registers beside the macros up to 0.2 ns ahead of those behind the clock gates
source $::env(CLOCK_BALANCE_TCL)
balance_clock_tree -placement $::env(CLOCK_BALANCE_WINDOW)

# memory clocks ahead of the registers
# the memories give read data up to 5.57 ns after their clock at the slow corner, and the wrappers register it
lead_memory_clocks -placement $::env(MEMORY_CLOCK_LEAD) 0.03

# control clock insertion
# in shift mode the tester clocks both domains together, and the crossings' hold then depends on the two trees' latencies,
# so the short control tree is delayed at its root to within 0.12 ns ahead of the core tree's insertion, by the largest
# delay cells first and smaller ones where a large one would pass it
estimate_parasitics -placement
set core_latency [mean_latency clk]
set gap [expr {$core_latency - [mean_latency ctrl_clk]}]
set delay_count 0
while {$gap > 0.12 && $delay_count < 12} {
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_ports ctrl_clk]] \
    -buffer_name control_clock_delay_ -net_name control_clock_delay_]
  incr delay_count

  # a cell that passes the core clock is swapped for smaller ones, since the port's own buffer can't be removed again
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
    replace_cell $delay $cell
    estimate_parasitics -placement
    set closer [expr {$core_latency - [mean_latency ctrl_clk]}]
    if {$closer >= 0.0} {
      break
    }
  }
  set_dont_touch $delay
  set gap $closer
  if {$gap < 0.0} {
    error [format "the control clock passes the core clock by %.3f ns with its smallest delay cell" [expr {-$gap}]]
  }
}
if {$gap > 0.12} {
  error [format "the control clock is still %.3f ns ahead of the core clock after %d delay cells" $gap $delay_count]
}
puts [format "Clock tree: %d delay cells at the control clock's root leave it %.3f ns ahead of the core clock" $delay_count $gap]

# core reset tree
# placement's repair strings the synchronized reset to about 7,300 RESET_B pins as slew buffers up to 27 deep, so those buffers
# are taken out and the loads are split by place into a tree of their own, 8 loads a buffer
set root ""
foreach inst [$block getInsts] {
  if {[string match "u_lane*" [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    set root $inst
    set pin [$inst findITerm RESET_B]
    break
  }
}
if {$root eq ""} {
  error "no lane register has a reset pin"
}
while {1} {
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "the lanes' reset has no driver"
  }
  set root $driver
  if {![is_buffer $root]} {
    break
  }
  set pin [$root findITerm A]
}

set buffers {}
set loads {}
set nets {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend nets [$iterm getNet]
  }
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    } else {
      set location [$inst getLocation]
      lappend loads [list [timing_pin $iterm] [expr {double([lindex $location 0]) / $micron}] [expr {double([lindex $location 1]) / $micron}]]
    }
  }
}
if {[llength $loads] < 1000} {
  error "the reset from [$root getName] reaches only [llength $loads] loads"
}
set load_count [llength $loads]
set removed_count [llength $buffers]

# an empty list would have remove_buffers strip every buffer of the design
if {$removed_count > 0} {
  remove_buffers {*}$buffers
}

set level 0
set reset_count 0
set tree {}
while {[llength $loads] > 1} {
  set cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
  set next {}
  foreach group [split_loads $loads] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
      -buffer_name reset_tree_${level}_ -net_name reset_tree_${level}_]
    lappend next [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
    lappend tree $buffer
    incr reset_count
  }
  set loads $next
  incr level
}

# the repairs that follow rebuilt the tree into chains again, so its cells and nets are kept as they are
set_dont_touch $tree
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [lindex $tree end] -filter "direction == input"]]
puts "Reset tree: $load_count loads of [$root getName], $removed_count repair buffers replaced by $reset_count in $level levels"
detailed_placement

# constraints against the built tree
# the port budgets take a reference register once the tree stands, so the flow constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# setup and hold at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results of the stage
report_clock_skew
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format summary
}
report_check_types -recovery -removal
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
